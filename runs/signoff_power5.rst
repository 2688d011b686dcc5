Whole sign-off run on power-5
=============================

``make signoff`` ran from a fresh clone of 7fb80e4 with an empty build folder, on the pinned 8 threads,
from 13:26:17 to 14:46:43. It rebuilt power-5, the release 1.1 layout, from the RTL to the GDS in about
four minutes (the flow's final report gave the same worst slacks as the layout run power-5 in
``power_recovery.rst``: setup +9.2 ps at SS, hold +15.0 ps at FF), wrote and checked the hand-off views
(``VIEWS CHECK PASS``, the manifest naming 7fb80e4 with a clean tree and layout power-5), ran ``signoff
run signoff/tmr_hub.toml --record -j 8 --out build/signoff_full`` from 13:30:45 to 14:45:41, and then the
project's own checks and their bad inputs. The pending list was empty. In its first 17 minutes it shared
the machine with one CI run of 7fb80e4 at the lowest priority. 7fb80e4 holds the RTL of ca65b15, the flow
of 01bfacc and the constraints and sign-off configuration of release 1.0. The verdict lines as the run
printed them:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 33 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  lvs          7 of 7 items passed, 529 s
    PASS  equiv        6 of 6 items passed, 609 s
    PASS  crossings    7 of 7 items passed, 656 s
    PASS  rtl          6 of 6 items passed, 786 s
    PASS  coverage     3 of 3 items passed, 788 s
    PASS  bench        16 of 16 items passed, 890 s
    PASS  parasitics   3 of 3 items passed, 904 s
    PASS  electrical   13 of 13 items passed, 904 s
    PASS  slack        36 of 36 items passed, 906 s
    PASS  corners      11 of 11 items passed, 906 s
    PASS  power        4 of 4 items passed, 1112 s
    PASS  ir           2 of 2 items passed, 1301 s
    PASS  macros       15 of 15 items passed, 1488 s
    PASS  routing      6 of 6 items passed, 1689 s
    PASS  gatesim      24 of 24 items passed, 1763 s
    PASS  drc          3 of 3 items passed, 2112 s
    PASS  mutants      2 of 2 items passed, 2283 s
    PASS  exceptions   3 of 3 items passed, 4493 s
    PASS  clocks       16 of 16 items passed, 4493 s
    PASS  constrained  19 of 19 items passed, 4493 s
    PASS  sdc          21 of 21 items passed, 4496 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmr_hub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is the record that this run wrote, committed as the command wrote it (26ccc4b).
Against the record of final-6 it moved the cell area from 16,801 to 16,750 um2, the workload power from
165.25 to 163.68 mW, the worst setup from +21.9 to +23.1 ps, the worst hold from +12.8 to +6.1 ps, the
synthesized cells from 72,845 to 72,853 and the timed endpoints from 113,897 to 113,925. The bench
figures, the areas of die and core and the exceptions are unchanged.

Timing
------

Worst slack of each kind, in ns, as the slack check gave it:

============  ========  ========  =============  ===============================================================
mode, corner  setup     hold      output setup   worst setup end / worst hold end
============  ========  ========  =============  ===============================================================
func SS       +0.0231   +0.0402   +0.1527        ``u_voter.copy_aw[2][28]`` to ``u_voter.disagree_id[3]`` /
                                                 ``u_voter.copy_ar[0][12]`` to ``u_voter.copy_ar[0][1]`` (SI)
func TT       +0.1399   +0.0261   +0.2380        ``m_awready`` to ``u_voter.burst_count[4]`` /
                                                 ``u_state_engine.open_seen[3]`` to ``open_before[3]`` (SI)
func FF       +0.1993   +0.0061   +0.2864        as func TT / core B's ``w_beat[86]`` to its W SRAM's
                                                 ``wd_in[197]``
shift SS      +7.5487   +0.0402   +7.5395        ``b_awvalid`` to the enable of ``clockgate$_233`` / as func SS
shift TT      +7.6878   +0.0261   +7.6704        as shift SS / as func TT
shift FF      +7.7503   +0.0061   +7.7475        as func TT / as func FF
============  ========  ========  =============  ===============================================================

Against final-6 (``signoff_final6.rst``) the worst setup moved from +21.9 to +23.1 ps and the worst hold
from +12.8 to +6.1 ps. The worst setup is now a register-to-register path inside the voter, which carries
hold buffers. The worst hold is an input of core B's W SRAM at FF. The flow's final report gave that
corner +15.0 ps; sign-off times paths through the SRAMs with twice the cells' derate, since their timing
views are typical only, so such paths are estimates. The flow's own SRAM input check on power-5 (``make
sram-inputs``, ``power_recovery.rst``) gives the SRAM inputs at least 77.3 ps of setup at SS. Electrical
checks (13 items) found no pin over its slew or capacitance limit at any corner; the worst slew was 226 ps
at SS against 320 ps.

Clocks and constraints
----------------------

* clocks: one tree in each mode over 24,825 clock pins; the clock slew at TT 34.8 ps (limit 60); the skew
  among the 3,562 port registers of ``clk`` at most 21.4 ps at SS, 17.1 ps at TT and 15.5 ps at FF against
  44.45 ps, and at most 1.3 ps among the 71 of ``pclk``. Sign-off's mean clock arrival at the ``clk`` port
  registers is 266.5 ps at SS, 208.3 at TT and 178.5 at FF (284.7, 221.8 and 189.7 on final-6), and at the
  ``pclk`` ones 75.5, 56.7 and 47.4 ps.
* sdc: 21 items in both modes at the three corners; the periods are the design's targets (0.889 and 10 ns).
* constrained: no input, output, clock pin or endpoint unconstrained in either mode, no loop cut unmarked,
  every path between the clocks timed or bounded; ``presetn`` and ``rst_n`` are timed by
  ``set_max_delay`` alone; 113,925 endpoints timed.
* exceptions: 21 exceptions over 488 endpoints, each with its reason, each matching paths, none a blanket
  one.

The audit of each mode ran in one timer session on one thread from about 13:49, and both had ended by
14:45, about 57 minutes against about 140 on final-6 on the machine of that run.

Drop, power and the rest
------------------------

* ir: 1.67% on VDD (11.7 mV at core C's AW SRAM, 271.681 144.576) and 2.40% on VSS (16.8 mV at core B's W
  SRAM, 108.525 265.272), against 2.5%, with the feed points of d4171a8 (final-6: 1.72% and 2.42%).
* power: 163.7 mW in the workload run at TT in func mode, 133.0 mW of it the SRAMs at the stated 4 mW and
  2 mW, 9.9 mW clock and 3.2 mW leakage; 100% of 417,681 pins annotated (final-6: 165.2, 133.1, 10.4 and
  3.2 mW). It is an estimate, since it rests on the stated SRAM figures.
* routing: 0 opens of 109,982 signal nets, 0 shorts, 0 violations, nothing above M7 (signals) or M9;
  1.2205 m of wire and 1,112,706 vias.
* lvs: the GDS's metal and vias traced to the cells' pins; the kit has no LVS deck, so no device was
  extracted, and the SRAMs are black boxes taken as their LEF pins.
* drc: the GDS holds every wire, via, pin and cell of the database; 258 rules ran on 180 of 900 windows.
* equiv and rtl: the routed netlist equals the synthesized one (24,805 registers, 1,553 outputs, 5,152
  SRAM inputs) and the synthesized one the RTL, with ``scan_en`` at 0.
* mutants: 27 of 30 caught (90.0%, bar 85%), 16 of 20 in control logic (80%, bar 70%). The survivors are
  the six of final-6 and bit 3 of the grant history's fill count, which the release 1.1 RTL brought
  (``doc/verification.rst``, Known weaknesses).
* coverage: 99.1% of lines (1,329 of 1,341) and 99.1% of branches (637 of 643); 97.1% and 97.4% by the
  design's own bench alone.
* gatesim: the twelve runs pass on the synthesized and on the routed netlist from three random start
  states and from all ones.
* goals: write and read beats 1000 per 1,000 cycles, vote latency 4 cycles, resynchronization 2,422 cycles,
  die area 86,279 um2 against 86,280.

DRC markers by rule
-------------------

The deck wrote 132,393 markers in 14 rules that sign-off does not judge, because stock blocks break them
too. ``make drc-markers`` on this build counts them by rule and finds those whose centre lies in one of
the power grid's via arrays from V6 up, on the via's own layers (795 arrays on V6, 1,489 on V7 and 5,101 on
V8, as on final-6):

================  =======  =============================
rule              markers  in grid via arrays
================  =======  =============================
V7.M8.AUX.2        46,049  46,049 (V7, M7 to M8 straps)
V4.M5.AUX.2        22,735  none
V5.M6.AUX.2        20,653  8 (V6 arrays, on M6)
M1.S.2             12,473  none
LIG.S.4-5          11,831  none
V2.M3.AUX.2         9,684  none
M4.S.5              3,539  none
LIG.LISD.S.7        2,038  none
V0.S.1              1,224  none
M5.S.5              1,076  none
V6.M7.AUX.2           933  933 (V6, M6 to M7 straps)
M4.S.3                 70  none
GATE.S.1               44  none
M4.S.4                 44  none
================  =======  =============================

Thirteen rules are those of final-6, with counts within about 10% of final-6's. GATE.S.1 is new on
power-5. Its 44 markers lie in four stacks of 11 in one row (y = 67.5 um) of core C's corner: three at a
one-site LVT filler between two mirrored ``INVx1`` cells (x = 220.36, 220.57 and 223.54 um), and one
where an ``AO332x1`` meets a ``DECAPx10`` (x = 255.84 um). Sign-off does not judge the rule, and its cause
in the cells' layouts was not traced further. As on final-6, every V7.M8.AUX.2 marker and every
V6.M7.AUX.2 marker is a cut of a via array between grid straps, and no marker lies in a width, spacing or
enclosure rule of M6 to M9 or V6 to V8.

Own checks
----------

After sign-off, ``make signoff`` ran the project's own checks on the same build; all passed, and the
make ended with exit 0:

=====================  ======  ===================================================================
check                  result  figures
=====================  ======  ===================================================================
clock latency          pass    insertion 293.8 ps (limit 350), skew 60.0 ps (limit 80), every branch
                               within both; every SRAM clock pin leads its writers, by 11.2 ps
                               (core C's AW SRAM) to 28.6 ps (core C's odd delay-line SRAM)
scan flush             pass    2,623 bits through the 16 chains, 0 mismatches
cell mix               pass    hold buffers 8.84% of cell area (18,517 buffers), SLVT 1.08% of
                               cells (1,112 of 102,941), 58.9% utilization
idle power             pass    4.16 mW idle against 42.56 mW full load at TT, 9.8% (limit 15%),
                               idle within 4.70 mW and full load within 44.07 mW
bad inputs             pass    every own check and the views' check refused its bad input
=====================  ======  ===================================================================

The clock latency check's branches at SS, as it printed them:

.. code-block:: text

    branch                         pins  earliest   latest   skew  verdict
    clk free-running               7834     234.2    277.2   43.0  ok
    g_root_gate\[0\]               4536     236.2    276.9   40.7  ok
    g_root_gate\[1\]               4536     236.7    280.8   44.1  ok
    g_root_gate\[2\]               4536     233.8    293.8   60.0  ok
    g_root_gate\[3\]                731     250.4    258.6    8.2  ok
    g_root_gate\[4\]               2573     241.9    281.4   39.5  ok
    whole tree                    24746     233.8    293.8   60.0  ok

Its SRAM rows, arrival, writers and lead in ps, as it printed them:

.. code-block:: text

    SRAM clock pin                                                   branch                  arrival  writers   lead  to aim  verdict
    g_core\[0\].u_group.u_ar_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[0\]          238.2    261.7   23.5    -1.5  ok
    g_core\[0\].u_group.u_aw_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[0\]          239.6    266.2   26.6    +1.6  ok
    g_core\[0\].u_group.u_cd_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[0\]          241.2    262.4   21.2    -3.8  ok
    g_core\[0\].u_group.u_line.u_even_ram.u_macro/clk                g_root_gate\[0\]          237.5    261.3   23.8    -1.2  ok
    g_core\[0\].u_group.u_line.u_odd_ram.u_macro/clk                 g_root_gate\[0\]          237.6    261.3   23.7    -1.3  ok
    g_core\[0\].u_group.u_w_fifo.g_wide.u_ram.u_macro/clk            g_root_gate\[0\]          238.1    261.1   23.0    -2.0  ok
    g_core\[1\].u_group.u_ar_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[1\]          244.4    270.3   25.9    +0.9  ok
    g_core\[1\].u_group.u_aw_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[1\]          245.3    269.3   24.0    -1.0  ok
    g_core\[1\].u_group.u_cd_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[1\]          240.5    266.9   26.4    +1.4  ok
    g_core\[1\].u_group.u_line.u_even_ram.u_macro/clk                g_root_gate\[1\]          236.9    261.6   24.7    -0.3  ok
    g_core\[1\].u_group.u_line.u_odd_ram.u_macro/clk                 g_root_gate\[1\]          236.7    261.6   24.9    -0.1  ok
    g_core\[1\].u_group.u_w_fifo.g_wide.u_ram.u_macro/clk            g_root_gate\[1\]          240.9    267.8   26.9    +1.9  ok
    g_core\[2\].u_group.u_ar_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[2\]          247.8    271.4   23.6    -1.4  ok
    g_core\[2\].u_group.u_aw_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[2\]          264.4    275.6   11.2   -13.8  ok
    g_core\[2\].u_group.u_cd_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[2\]          243.8    263.7   19.9    -5.1  ok
    g_core\[2\].u_group.u_line.u_even_ram.u_macro/clk                g_root_gate\[2\]          234.6    262.4   27.8    +2.8  ok
    g_core\[2\].u_group.u_line.u_odd_ram.u_macro/clk                 g_root_gate\[2\]          233.8    262.4   28.6    +3.6  ok
    g_core\[2\].u_group.u_w_fifo.g_wide.u_ram.u_macro/clk            g_root_gate\[2\]          240.5    263.7   23.2    -1.8  ok
    u_csr.u_log_high.u_macro/clk                                     clk free-running          234.7    258.4   23.7    -1.3  ok
    u_csr.u_log_low.u_macro/clk                                      clk free-running          234.2    260.2   26.0    +1.0  ok
    u_state_engine.g_stage\[0\].u_bank.u_macro/clk                   g_root_gate\[4\]          245.0    269.5   24.5    -0.5  ok
    u_state_engine.g_stage\[1\].u_bank.u_macro/clk                   g_root_gate\[4\]          244.3    269.8   25.5    +0.5  ok
    u_state_engine.g_stage\[2\].u_bank.u_macro/clk                   g_root_gate\[4\]          243.2    268.9   25.7    +0.7  ok
    u_state_engine.g_stage\[3\].u_bank.u_macro/clk                   g_root_gate\[4\]          241.9    268.5   26.6    +1.6  ok

The release run of 1.1, ``make release`` from a fresh clone of 26ccc4b, rebuilt the same DEF byte for
byte and agreed with this record in all 22 figures (``release_1_1.rst``).
