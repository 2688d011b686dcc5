Equivalence in two steps
========================

A first check of the placed netlist directly against the RTL reference, with the synthesis hints, ran for
12 minutes and ended NOT-EQUIVALENT, with 16,679 registers without a partner. A check of the synthesized
netlist against the placed one then showed registers of ``u_ar_fifo.g_wide.even_slot`` missing from the
placed netlist. Both placed netlists came from an earlier synthesis than the reference: the RTL of the skew
FIFO had changed in between, and the hand-run jobs mixed the two.

The ``equivalence`` target now builds both steps from one make graph, so they always share one synthesis run:
the RTL against the synthesized netlist with the stages and hints of that run, then the synthesized
netlist against the placed one with ``scan_en`` held at 0.

=================================== ============ ========== =====================
job                                 verdict      wall time  note
=================================== ============ ========== =====================
RTL against placed (mixed inputs)   NOT-EQUIV.   12 min     stale netlist
synthesized against placed (mixed)  NOT-EQUIV.   15 s       stale netlist
RTL against synthesized             EQUIVALENT   50 s       golden_x: dont_care
synthesized against placed          EQUIVALENT   9 s        scan_en = 0
=================================== ============ ========== =====================

The reference's findings name x values of the RTL (an index past an end, x constants and memory reads), so
the first step lets an x take any value, as the reference's notes ask. Both jobs hold the resets for four
clocks and compare registers as free, not paired by name. Glitches, crossings and the shift mode are not
covered by either job.
