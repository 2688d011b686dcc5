Release run of 1.1
==================

``make release`` ran from a fresh clone of 26ccc4b with an empty build folder, on the pinned 8 threads,
from 14:52:40 to 16:13:42 (1 hour 21 minutes). It rebuilt power-5 from the RTL to the GDS in four minutes
(the DEF came out the same, byte for byte, as the one of the whole run on 7fb80e4,
``signoff_power5.rst``), wrote and checked the hand-off views (``VIEWS CHECK PASS``, the manifest naming
26ccc4b with a clean tree and layout power-5), ran ``signoff run signoff/tmr_hub.toml --release -j 8
--out build/signoff_release`` from 14:57:19 to 16:12:34, and then the project's own checks and their bad
inputs. The pending list was empty. Only light jobs on one thread ran beside it: scripts reading the whole
run's reports, the DRC marker count of the whole run's build, and document checks.

26ccc4b differs from 7fb80e4 only in ``runs/signoff.csv``, the record that the whole run wrote. The RTL
is that of ca65b15, the flow that of 01bfacc, and the testbench, constraints and sign-off configuration
are those of release 1.0 (e64725b).

The verdict lines and notes as the run printed them:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  structure    7 of 7 items passed, 51 s
            note: unread inputs that are listed: 11
    PASS  design       14 of 14 items passed, 79 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 323 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  crossings    7 of 7 items passed, 363 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 399 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x256
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  coverage     3 of 3 items passed, 601 s
    PASS  parasitics   3 of 3 items passed, 627 s
    PASS  electrical   13 of 13 items passed, 628 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 632 s
            note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram7_64x256 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 632 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  bench        16 of 16 items passed, 853 s
    PASS  rtl          6 of 6 items passed, 856 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  macros       15 of 15 items passed, 1129 s
    PASS  power        4 of 4 items passed, 1421 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_64x256, fakeram7_256x32, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  gatesim      24 of 24 items passed, 1529 s
    PASS  ir           2 of 2 items passed, 1653 s
            note: static, with ideal supplies: VDD at the 36 points of power.sources; VSS at the 30 points of power.sources
    PASS  routing      6 of 6 items passed, 1794 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 2192 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x256
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
            note: 132393 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2291 s
            note: survivor 7 (all): rtl/hub_csr.sv:285: u_csr.candidate[3] stuck at 0 in 'choice[k] = 1'b0;', ...
            note: survivor 15 (all): rtl/hub_ingress.sv:170: u_ingress.history_fill[3] inverted in 'history_fill == FILL_WIDTH'(HISTORY_DEPTH)', ...
            note: survivor 27 (all): rtl/hub_skew_fifo.sv:179: '~(read_pending & (window_dist[k] == fetch_dist[0]))' stuck at 1, ...
            note: survivor 94 (control): rtl/hub_skew_fifo.sv:215: g_core[1].u_group.u_ar_fifo.g_wide.plan_ram[0] stuck at 0 in 'plan_ram[head_step]', ...
            note: survivor 101 (control): rtl/hub_tracker.sv:384: u_voter.cr_issued stuck at 0 in 'assign clock_request = !rst_n', ...
            note: survivor 104 (control): rtl/hub_csr.sv:222: bit 13 of the value after 'flag_count[...] <= flag_count[...] + 1'b1;' stuck at 0, ...
            note: survivor 106 (control): rtl/hub_csr.sv:124: u_csr.cycle_count[26] stuck at 0 (Yosys's $dff, pin Q, bit 26 of 32)
    PASS  exceptions   3 of 3 items passed, 4512 s
    PASS  clocks       16 of 16 items passed, 4513 s
    PASS  constrained  19 of 19 items passed, 4513 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 4515 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tmr_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant notes are shortened here where they run past the line; the log has them in full.

What the release bars changed
-----------------------------

A release run writes no record. Its ``record`` check compared 22 figures with ``runs/signoff.csv`` from
power-5's whole run, and every one agreed exactly: setup and hold slack, power (163.68 mW), wire length,
cell, core and die area, endpoints and exceptions, and the bench's figures. Mutants and coverage were
judged on the twelve runs of the design's own bench alone; the whole run had also counted the extra
bench. On the twelve runs they gave 27 of 30 mutants caught (90.0%, bar 85%) and 16 of 20 in control
logic (80%, bar 70%), with the same seven survivors as the whole run. Coverage was 97.09% of lines (1,302
of 1,341) and 97.36% of branches (626 of 643), bar 90%. Every other item of every check printed the same
text as in the whole run. The DRC notes are those of the whole run: 258 rules on 180 of the 900 windows,
and 132,393 markers in the 14 rules that stock blocks break too (by rule in ``signoff_power5.rst``). No
note says that any of the kit's rules were left out.

Worst paths
-----------

============  ==========  =========  =============  =========================================================
mode, corner  setup (ps)  hold (ps)  output setup   worst setup end / worst hold end
============  ==========  =========  =============  =========================================================
func SS       +23.1       +40.2      +152.7         ``u_voter.copy_aw[2][28]`` to ``u_voter.disagree_id[3]`` /
                                                    ``u_voter.copy_ar[0][12]`` to ``u_voter.copy_ar[0][1]`` (SI)
func TT       +139.9      +26.1      +238.0         ``m_awready`` to ``u_voter.burst_count[4]`` /
                                                    ``u_state_engine.open_seen[3]`` to ``open_before[3]`` (SI)
func FF       +199.3      +6.1       +286.4         as func TT / core B's ``w_beat[86]`` to its W SRAM's
                                                    ``wd_in[197]``
shift SS      +7,548.7    +40.2      +7,539.5       ``b_awvalid`` to the enable of ``clockgate$_233`` / as func SS
============  ==========  =========  =============  =========================================================

Shift at TT and FF has the same hold ends as func, and more than 7.6 ns of setup. The thinnest margins of
the release are hold at FF into an input of core B's W SRAM (+6.1 ps; sign-off gives paths through the
SRAMs twice the cells' derate, since their views are typical only), the VSS drop (2.40% against 2.5%) and
setup at SS on a path inside the voter (+23.1 ps).

Own checks
----------

===================  ======  ======================================================================
check                result  figures
===================  ======  ======================================================================
clock latency        pass    insertion 293.8 ps (limit 350), skew 60.0 ps (limit 80), every branch
                             within both; SRAM leads 11.2 to 28.6 ps, all above 0 ps (aim 25 ps)
scan flush           pass    2,623 bits through the 16 chains, 0 mismatches
cell mix             pass    hold buffers 8.84% of cell area, SLVT 1.08% of cells, 58.9% utilization
idle power           pass    4.16 mW idle against 42.56 mW full load at TT, 9.8% (limit 15%); idle
                             within the 4.7 mW target of release 1.1, full load within 44.07 mW
bad inputs           pass    every own check, the views' check and its readback refused its bad input
===================  ======  ======================================================================

The idle-power check also printed its estimates with the SRAMs: 126.56 mW at full load and 88.16 mW
idle with every SRAM at its stated power, and 118.56 and 8.16 mW with the SRAMs' power scaled by their
clocked cycles.

Release 1.1 is signed off: the release bars gave SIGNOFF PASS, every own check passed on the same build,
idle standard-cell power is 4.16 mW (target at most 4.7 mW) and full load 42.56 mW (target no higher than
release 1.0's 44.07 mW).

The README's figures against this run
-------------------------------------

Every figure of the README's table for release 1.1, beside this run's:

=================================  ======================================  ======================================
figure                             whole run on power-5 and its own        release run
                                   checks (``signoff_power5.rst``)
=================================  ======================================  ======================================
idle standard-cell power           4.16 mW                                 4.16 mW
full load                          42.56 mW                                42.56 mW
total power with SRAMs             163.7 mW (estimate)                     163.7 mW (estimate)
leakage in sign-off's workload     3.2 mW                                  3.2 mW
setup, worst                       +23.1 ps (func SS, inside the voter)    +23.1 ps, same path
hold, worst                        +6.1 ps (FF, SRAM write data)           +6.1 ps, same path
clock skew and insertion at SS     60.0 ps and 293.8 ps                    60.0 ps and 293.8 ps
SRAM clock lead                    11.2 to 28.6 ps                         11.2 to 28.6 ps
hold buffers and SLVT              8.84% and 1.08%                         8.84% and 1.08%
static IR drop                     1.67% VDD, 2.40% VSS                    1.67% VDD, 2.40% VSS
DRC and LVS                        pass, 132,393 markers in 14 rules       pass, 132,393 markers in 14 rules
port skew, clock slew              21.4 ps, 34.8 ps                        21.4 ps, 34.8 ps
write and read beats per 1,000     1000, 1000                              1000, 1000
vote latency                       4 cycles                                4 cycles
resynchronization                  2,422 cycles                            2,422 cycles
die area                           86,279 um2                              86,279 um2
mutants                            27 of 30, 16 of 20                      27 of 30, 16 of 20 (twelve runs)
coverage                           99.1% and 99.1%                         97.09% and 97.36% (twelve runs)
=================================  ======================================  ======================================

No figure differs beyond rounding but coverage, which the release counts on the twelve runs alone.
