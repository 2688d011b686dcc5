Release run of 1.0
==================

``make release`` ran from a fresh clone of e64725b with an empty build folder, on the pinned 8 threads,
from 00:31:17 to 03:52:08 (3 hours 21 minutes). It rebuilt final-6 from the RTL to the GDS in 12 minutes
(the DEF came out the same, byte for byte, as the one of the whole run on 17e35f7), wrote and checked the
hand-off views (``VIEWS CHECK PASS``, the manifest naming e64725b with a clean tree and layout final-6),
ran ``signoff run signoff/tmr_hub.toml --release -j 8 --out build/signoff_release`` from about 00:44 to
03:50, and then the project's own checks and their bad inputs. The pending list was empty. Light jobs on one thread ran beside it, none above about 2 GB: scripts
reading earlier runs' reports, a lint, and from 02:45 twelve testbench runs of a few seconds each on the
1.1 branch. At 03:53, after sign-off had ended, a layout of that branch started. It shared the machine with
the own checks of this run.

e64725b differs from 17e35f7 only in documents, records, report scripts and the own clock latency check,
whose SRAM lead is now an aim rather than a window (specification, Clock tree). The RTL, testbench,
constraints, flow and sign-off configuration are those of 17e35f7.

The verdict lines and notes as the run printed them:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 121 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  structure    7 of 7 items passed, 167 s
            note: unread inputs that are listed: 11
    PASS  placement    4 of 4 items passed, 168 s
    PASS  grid         7 of 7 items passed, 262 s
    PASS  crossings    7 of 7 items passed, 498 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 745 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 1477 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x256
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  rtl          6 of 6 items passed, 1919 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  macros       15 of 15 items passed, 2067 s
    PASS  coverage     3 of 3 items passed, 2150 s
    PASS  bench        16 of 16 items passed, 2401 s
    PASS  electrical   13 of 13 items passed, 2448 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 2454 s
    PASS  slack        36 of 36 items passed, 2464 s
            note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram7_64x256 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 2464 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  gatesim      24 of 24 items passed, 3471 s
    PASS  power        4 of 4 items passed, 3867 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_64x256, fakeram7_256x32, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 3983 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 4311 s
            note: static, with ideal supplies: VDD at the 36 points of power.sources; VSS at the 30 points of power.sources
    PASS  drc          3 of 3 items passed, 5462 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x256
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
            note: 129805 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5602 s
            note: survivor 7 (all): rtl/hub_csr.sv:258: u_csr.candidate[3] stuck at 0 in 'choice[k] = 1'b0;', ...
            note: survivor 27 (all): rtl/hub_skew_fifo.sv:179: '~(read_pending & (window_dist[k] == fetch_dist[0]))' stuck at 1, ...
            note: survivor 94 (control): rtl/hub_skew_fifo.sv:215: g_core[1].u_group.u_ar_fifo.g_wide.plan_ram[0] stuck at 0, ...
            note: survivor 101 (control): rtl/hub_tracker.sv:384: u_voter.cr_issued stuck at 0 in 'assign clock_request = !rst_n', ...
            note: survivor 104 (control): rtl/hub_csr.sv:192: bit 13 of the value after 'flag_count[...] <= flag_count[...] + 1'b1;' stuck at 0, ...
            note: survivor 106 (control): rtl/hub_csr.sv:123: u_csr.cycle_count[26] stuck at 0 (Yosys's $dff, pin Q, bit 26 of 32)
    PASS  exceptions   3 of 3 items passed, 11164 s
    PASS  clocks       16 of 16 items passed, 11166 s
    PASS  constrained  19 of 19 items passed, 11167 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 11172 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tmr_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant notes are shortened here where they run past the line; the log has them in full.

What the release bars changed
-----------------------------

A release run writes no record. Its ``record`` check compared 22 figures with ``runs/signoff.csv`` from
final-6's whole run, and every one agreed: setup and hold slack, power (165.25 mW), wire length, cell,
core and die area, endpoints and exceptions, and the bench's figures. Mutants and coverage were judged on
the twelve runs of the design's own bench alone. The whole run had also counted the extra bench. On the
twelve runs they gave 28 of 30 mutants caught (93.3%, bar 85%) and 16 of 20 in control logic (80%, bar
70%), with the same six survivors. Coverage was 97.07% of lines (1,292 of 1,331) and 97.33% of branches
(620 of 637), bar 90%. The DRC notes are those of the whole run: 258 rules on 180 of the 900 windows, and
129,805 markers in the 13 rules that stock blocks break too. No note says that any of the kit's rules
were left out.

Worst paths
-----------

============  ==========  =========  =============  =========================================================
mode, corner  setup (ps)  hold (ps)  output setup   worst setup end / worst hold end
============  ==========  =========  =============  =========================================================
func SS       +21.9       +38.8      +100.8         ``m_cdready`` to ``u_voter.u_cd_skid.m_valid`` /
                                                    ``g_core[1]...u_cd_fifo...head_wide[51]`` (SI)
func TT       +141.1      +24.7      +232.8         ``m_crready`` to ``u_voter.u_cr_skid.m_data[2]`` /
                                                    ``g_core[2]...u_w_fifo...count[4]`` (SI)
func FF       +203.9      +12.8      +282.2         as func TT / ``g_core[0]...u_ar_fifo...u_macro/wd_in[47]``
shift SS      +7,508.4    +38.8      +7,491.5       ``scan_in[7]`` to ``g_core[0]...u_aw_fifo...prefetch[0][65]`` (SI)
============  ==========  =========  =============  =========================================================

Shift at TT and FF has the same hold ends as func, and more than 7.6 ns of setup. The thinnest margins of
the release are the VSS drop (2.42% against 2.5%), hold at FF into an SRAM write-data pin (+12.8 ps) and
setup at SS on the ``m_cdready`` input path (+21.9 ps).

Own checks
----------

===================  ======  ======================================================================
check                result  figures
===================  ======  ======================================================================
clock latency        pass    insertion 301.7 ps (limit 350), skew 51.4 ps (limit 80), every branch
                             within both; SRAM leads 18.3 to 28.9 ps, all above 0 ps (aim 25 ps)
scan flush           pass    2,613 bits through the 16 chains, 0 mismatches
cell mix             pass    hold buffers 8.82% of cell area, SLVT 1.14% of cells, 59.0% utilization
idle power           pass    5.89 mW idle against 44.07 mW full load at TT, 13.4% (limit 15%)
bad inputs           pass    every own check, the views' check and its readback refused its bad input
===================  ======  ======================================================================

Release 1.0 is signed off: the release bars gave SIGNOFF PASS, and every own check passed on the same
build.

The README's targets against this run
-------------------------------------

Every figure of the README's targets table, beside this run's:

=================================  ======================================  ======================================
target                             README (whole run and own checks        release run
                                   on final-6)
=================================  ======================================  ======================================
setup, worst                       +21.9 ps (func SS, ``m_cdready``)       +21.9 ps, same path
hold, worst                        +12.8 ps (FF, SRAM write data)          +12.8 ps, same path
clock skew at SS                   51.4 ps                                 51.4 ps
insertion delay at SS              301.7 ps                                301.7 ps
SRAM clock lead                    18.3 to 28.9 ps                         18.3 to 28.9 ps
hold buffers                       8.82%                                   8.82%
SLVT cells                         1.14%                                   1.14%
idle share of full load            13.4% (5.89 / 44.07 mW)                 13.4% (5.89 / 44.07 mW)
total power with SRAMs             165.2 mW (estimate)                     165.2 mW (estimate)
static IR drop                     1.72% VDD, 2.42% VSS                    1.72% VDD, 2.42% VSS
DRC and LVS                        pass, 129,805 markers in 13 rules       pass, 129,805 markers in 13 rules
port skew, clock slew              21.7 ps, 31.6 ps                        21.7 ps, 31.6 ps
exceptions                         21                                      21
write and read beats per 1,000     1000, 1000                              1000, 1000
vote latency                       4 cycles                                4 cycles
resynchronization                  2,422 cycles                            2,422 cycles
cells                              72,845 synthesized, 102,973 placed      72,845 synthesized, 102,973 placed
utilization                        53.0% floorplan, 59.0% routed           59.0% routed
die area                           86,279 um2                              86,279 um2
mutants                            28 of 30, 16 of 20                      28 of 30, 16 of 20 (twelve runs)
coverage                           99.1% and 99.1% (97.07% and 97.33%      97.07% and 97.33% (twelve runs)
                                   by the twelve runs alone)
=================================  ======================================  ======================================

No figure differs beyond rounding, so the README keeps its figures and names this run beside the whole
run.
