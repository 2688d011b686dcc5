Whole sign-off run on mend-5
============================

``make signoff`` ran from a fresh clone of bc1b1b9 with an empty build folder, on the pinned 8 threads,
from 01:44:59 to 03:17:59. It rebuilt mend-5, the release 1.2 layout, from the RTL to the GDS in about
four minutes, to the DEF of the layout run mend-5 byte for byte (md5 5530c604266a3cec378d52f926c61a8a;
``function_faults.rst``), wrote and checked the hand-off views (``VIEWS CHECK PASS``, the manifest naming
bc1b1b9 with a clean tree and layout mend-5), ran ``signoff run signoff/tmr_hub.toml --record -j 8 --out
build/signoff_full`` from about 01:50 to 03:16:47, and then the project's own checks and their bad
inputs. The pending list was empty. For about 25 minutes of it the machine also ran ``signoff run
--only mutants -j 4`` on the RTL of 1c795c6, and for a few minutes the views and clock reports of the
same layout in another build folder. bc1b1b9 holds the RTL of 93766c3. The verdict lines as the run
printed them:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  crossings    7 of 7 items passed, 172 s
    PASS  lvs          7 of 7 items passed, 439 s
    PASS  equiv        6 of 6 items passed, 1642 s
    PASS  parasitics   3 of 3 items passed, 1862 s
    PASS  electrical   13 of 13 items passed, 1862 s
    PASS  slack        36 of 36 items passed, 1866 s
    PASS  corners      11 of 11 items passed, 1866 s
    PASS  bench        16 of 16 items passed, 2418 s
    PASS  rtl          6 of 6 items passed, 2494 s
    PASS  power        4 of 4 items passed, 2561 s
    PASS  coverage     3 of 3 items passed, 2604 s
    PASS  routing      6 of 6 items passed, 2671 s
    PASS  gatesim      24 of 24 items passed, 2675 s
    PASS  macros       15 of 15 items passed, 2708 s
    PASS  ir           2 of 2 items passed, 2767 s
    PASS  drc          3 of 3 items passed, 3329 s
    PASS  mutants      2 of 2 items passed, 3529 s
    PASS  exceptions   3 of 3 items passed, 5209 s
    PASS  clocks       16 of 16 items passed, 5209 s
    PASS  constrained  19 of 19 items passed, 5209 s
    PASS  sdc          21 of 21 items passed, 5211 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmr_hub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is the record that this run wrote, committed as the command wrote it (8d0eb6d).
Against the record of power-5 it moved the cell area from 16,750 to 16,623 um2, the workload power from
163.68 to 163.58 mW, the worst setup from +23.1 to +21.4 ps, the worst hold from +6.1 to +8.1 ps, the
synthesized cells from 72,853 to 73,072, the timed endpoints from 113,925 to 113,961 and the idle window
of the bench from 1,905 to 9,025 ns to 1,908 to 9,028 ns. The other bench figures, the areas of die and
core and the exceptions are unchanged.

Timing
------

Worst slack of each kind, in ns, as the slack check gave it:

============  ========  ========  =============  ===============================================================
mode, corner  setup     hold      output setup   worst setup end / worst hold end
============  ========  ========  =============  ===============================================================
func SS       +0.0214   +0.0319   +0.0948        ``m_cdready`` to ``u_voter.cd_owed[4]`` /
                                                 ``c_st_rsp_rdata[9]`` to core C's ``state_rsp_rdata[9]``
func TT       +0.1419   +0.0212   +0.2011        as func SS / as func SS
func FF       +0.2086   +0.0081   +0.2588        as func SS / ``c_wdata[60]`` to core C's ``w_beat[77]``
shift SS      +7.5528   +0.0319   +7.5528        ``u_state_engine.response_first[21]`` to ``scan_out[14]`` /
                                                 as func SS
shift TT      +7.6696   +0.0212   +7.6696        as shift SS / as func SS
shift FF      +7.7360   +0.0081   +7.7360        as shift SS / as func FF
============  ========  ========  =============  ===============================================================

Against power-5 (``signoff_power5.rst``) the worst setup moved from +23.1 to +21.4 ps and the worst hold
from +6.1 to +8.1 ps. The worst setup is now the ``m_cdready`` input into the count of owed CD beats,
whose next values are prepared from its register (f9b6bc3), and the worst hold a core C input port at FF.
The outputs kept +94.8 ps of setup at SS (worst ``m_arid[4]``) and +56.3 ps of hold at FF (worst
``apb_prdata[7]``). Electrical checks (13 items) found no pin over its slew or capacitance limit at any
corner; the worst slew was 257 ps at SS against 320 ps.

Clocks and constraints
----------------------

* clocks: one tree in each mode over 24,834 clock pins; the clock slew at TT 36.2 ps (limit 60); the skew
  among the 3,562 port registers of ``clk`` at most 22.3 ps at SS, 16.4 ps at TT and 13.4 ps at FF against
  44.45 ps, and at most 2.4 ps among the 71 of ``pclk``. Sign-off's mean clock arrival at the ``clk`` port
  registers is 281.7 ps at SS, 220.2 at TT and 188.7 at FF (266.5, 208.3 and 178.5 on power-5), and at the
  ``pclk`` ones 73.9, 55.8 and 46.9 ps.
* sdc: 21 items in both modes at the three corners; the periods are the design's targets (0.889 and 10 ns).
* constrained: no input, output, clock pin or endpoint unconstrained in either mode, no loop cut unmarked,
  every path between the clocks timed or bounded; 113,961 endpoints timed.
* exceptions: 21 exceptions over 488 endpoints, each with its reason, each matching paths, none a blanket
  one.

Drop, power and the rest
------------------------

* ir: 1.73% on VDD (12.1 mV at a clock buffer of root gate 2, 198.72 112.05) and 2.40% on VSS (16.8 mV at
  core B's W SRAM, 108.525 265.272), against 2.5% (power-5: 1.67% and 2.40%).
* power: 163.6 mW in the workload run at TT in func mode, 133.1 mW of it the SRAMs at the stated 4 mW and
  2 mW, 9.8 mW clock and 3.2 mW leakage (power-5: 163.7, 133.0, 9.9 and 3.2 mW). It is an estimate, since
  it rests on the stated SRAM figures.
* routing: 0 opens of 107,492 signal nets, 0 shorts, 0 violations, nothing above M7 (signals) or M9;
  1.2629 m of wire and 1,122,245 vias.
* lvs: the GDS's metal and vias traced to the cells' pins; the kit has no LVS deck, so no device was
  extracted, and the SRAMs are black boxes taken as their LEF pins.
* drc: the GDS holds every wire, via, pin and cell of the database; 258 rules ran on 180 of 900 windows.
* equiv and rtl: the routed netlist equals the synthesized one (24,814 register next states, 1,553
  outputs, 5,152 SRAM inputs) and the synthesized one the RTL, with ``scan_en`` at 0.
* mutants: 26 of 30 caught (86.7%), 15 of 20 in control logic (75%); by the twelve runs alone 25 of 30
  and 15 of 20. The extra bench alone caught the tracker's age-table write address (``timeouts``); the
  twelve runs catch it since 1c795c6, in ``resets``. Survivors are listed in ``doc/verification.rst``,
  Known weaknesses.
* coverage: 99.3% of lines (1,359 of 1,368) and 99.4% of branches (643 of 647); 97.0% and 97.2% by the
  design's own bench alone.
* gatesim: the twelve runs pass on the synthesized and on the routed netlist from three random start
  states and from all ones.
* goals: write and read beats 1000 per 1,000 cycles, vote latency 4 cycles, resynchronization 2,422 cycles,
  die area 86,279 um2 against 86,280.

DRC markers by rule
-------------------

The deck wrote 135,313 markers in 14 rules that sign-off does not judge, because stock blocks break them
too. ``make drc-markers`` on this build counts them by rule:

================  =======  =============================
rule              markers  in grid via arrays
================  =======  =============================
V7.M8.AUX.2        46,461  46,461 (V7, M7 to M8 straps)
V5.M6.AUX.2        22,877  8 (V6 arrays, on M6)
V4.M5.AUX.2        22,831  none
M1.S.2             12,232  none
LIG.S.4-5          11,707  none
V2.M3.AUX.2         9,761  none
M4.S.5              3,664  none
LIG.LISD.S.7        2,216  none
V0.S.1              1,311  none
M5.S.5              1,193  none
V6.M7.AUX.2           909  909 (V6, M6 to M7 straps)
M4.S.3                 62  none
GATE.S.1               55  none
M4.S.4                 34  none
================  =======  =============================

The rules are those of power-5, with counts within about 10% of its own except GATE.S.1 (55 against 44)
and M4.S.4 (34 against 44). Where the GATE.S.1 markers of mend-5 lie was not traced.

Own checks
----------

After sign-off, ``make signoff`` ran the project's own checks on the same build; all passed, and the
make ended with exit 0:

=====================  ======  ===================================================================
check                  result  figures
=====================  ======  ===================================================================
clock latency          pass    insertion 307.1 ps (limit 350), skew 64.0 ps (limit 80), every branch
                               within both; every SRAM clock pin leads its writers, by 18.6 ps
                               (core C's CD SRAM) to 29.7 ps (a state engine SRAM)
scan flush             pass    2,614 bits through the 16 chains, 0 mismatches
cell mix               pass    hold buffers 7.20% of cell area (14,726 buffers), SLVT 1.12% of
                               cells (1,122 of 100,446), 58.8% utilization
idle power             pass    4.21 mW idle against 39.33 mW full load at TT, 10.7% (limit 15%),
                               idle within 4.70 mW and full load within 44.07 mW
bad inputs             pass    every own check and the views' check refused its bad input
=====================  ======  ===================================================================

The clock latency check's branches at SS, as it printed them:

.. code-block:: text

    branch                         pins  earliest   latest   skew  verdict
    clk free-running               7841     243.1    297.9   54.8  ok
    g_root_gate\[0\]               4536     251.7    295.7   44.0  ok
    g_root_gate\[1\]               4536     251.4    289.8   38.4  ok
    g_root_gate\[2\]               4536     248.9    307.1   58.2  ok
    g_root_gate\[3\]                733     263.7    269.9    6.2  ok
    g_root_gate\[4\]               2573     256.2    296.1   39.9  ok
    whole tree                    24755     243.1    307.1   64.0  ok

Its SRAM rows, arrival, writers and lead in ps, as it printed them:

.. code-block:: text

    SRAM clock pin                                                   branch                  arrival  writers   lead  to aim  verdict
    g_core\[0\].u_group.u_ar_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[0\]          255.1    280.3   25.2    +0.2  ok
    g_core\[0\].u_group.u_aw_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[0\]          254.4    282.7   28.3    +3.3  ok
    g_core\[0\].u_group.u_cd_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[0\]          256.1    280.5   24.4    -0.6  ok
    g_core\[0\].u_group.u_line.u_even_ram.u_macro/clk                g_root_gate\[0\]          252.6    275.5   22.9    -2.1  ok
    g_core\[0\].u_group.u_line.u_odd_ram.u_macro/clk                 g_root_gate\[0\]          251.7    275.5   23.8    -1.2  ok
    g_core\[0\].u_group.u_w_fifo.g_wide.u_ram.u_macro/clk            g_root_gate\[0\]          253.0    281.6   28.6    +3.6  ok
    g_core\[1\].u_group.u_ar_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[1\]          251.6    279.2   27.6    +2.6  ok
    g_core\[1\].u_group.u_aw_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[1\]          251.4    279.3   27.9    +2.9  ok
    g_core\[1\].u_group.u_cd_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[1\]          256.2    279.2   23.0    -2.0  ok
    g_core\[1\].u_group.u_line.u_even_ram.u_macro/clk                g_root_gate\[1\]          251.5    274.6   23.1    -1.9  ok
    g_core\[1\].u_group.u_line.u_odd_ram.u_macro/clk                 g_root_gate\[1\]          252.2    274.6   22.4    -2.6  ok
    g_core\[1\].u_group.u_w_fifo.g_wide.u_ram.u_macro/clk            g_root_gate\[1\]          254.5    278.2   23.7    -1.3  ok
    g_core\[2\].u_group.u_ar_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[2\]          252.0    279.6   27.6    +2.6  ok
    g_core\[2\].u_group.u_aw_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[2\]          261.7    286.7   25.0    +0.0  ok
    g_core\[2\].u_group.u_cd_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[2\]          253.6    272.2   18.6    -6.4  ok
    g_core\[2\].u_group.u_line.u_even_ram.u_macro/clk                g_root_gate\[2\]          250.8    276.4   25.6    +0.6  ok
    g_core\[2\].u_group.u_line.u_odd_ram.u_macro/clk                 g_root_gate\[2\]          249.5    276.4   26.9    +1.9  ok
    g_core\[2\].u_group.u_w_fifo.g_wide.u_ram.u_macro/clk            g_root_gate\[2\]          248.9    271.8   22.9    -2.1  ok
    u_csr.u_log_high.u_macro/clk                                     clk free-running          248.9    274.2   25.3    +0.3  ok
    u_csr.u_log_low.u_macro/clk                                      clk free-running          243.1    271.9   28.8    +3.8  ok
    u_state_engine.g_stage\[0\].u_bank.u_macro/clk                   g_root_gate\[4\]          263.2    285.5   22.3    -2.7  ok
    u_state_engine.g_stage\[1\].u_bank.u_macro/clk                   g_root_gate\[4\]          260.1    283.2   23.1    -1.9  ok
    u_state_engine.g_stage\[2\].u_bank.u_macro/clk                   g_root_gate\[4\]          256.2    285.9   29.7    +4.7  ok
    u_state_engine.g_stage\[3\].u_bank.u_macro/clk                   g_root_gate\[4\]          264.3    285.0   20.7    -4.3  ok
