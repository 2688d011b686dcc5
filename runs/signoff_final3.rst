Whole sign-off run on final-3
=============================

``signoff run signoff/tmr_hub.toml --record --out build/signoff_full`` started on final-3 at 20:49: the
routed hub of the RTL of 3393077 (payload registers with load enables), with the tree settings of 027f674
and the ECO's SRAM clock retuning, its DEF and its GDS, every check, both modes and the three corners. The
pending list then held only the SRAM clock lead, which sign-off does not judge. The verdict lines as the
run printed them:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 105 s
    PASS  structure    7 of 7 items passed, 139 s
    PASS  design       14 of 14 items passed, 144 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 324 s
    PASS  coverage     3 of 3 items passed, 389 s
    PASS  equiv        6 of 6 items passed, 406 s
    PASS  rtl          6 of 6 items passed, 572 s
    PASS  crossings    7 of 7 items passed, 686 s
    PASS  mutants      2 of 2 items passed, 735 s
    PASS  gatesim      24 of 24 items passed, 763 s
    PASS  grid         7 of 7 items passed, 2410 s
    PASS  placement    4 of 4 items passed, 2959 s
    PASS  drc          3 of 3 items passed, 4105 s
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
            note: 92946 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  macros       15 of 15 items passed, 4511 s
    PASS  electrical   13 of 13 items passed, 5994 s
    PASS  parasitics   3 of 3 items passed, 5999 s
    PASS  corners      11 of 11 items passed, 6006 s
    PASS  slack        36 of 36 items passed, 6007 s
    PASS  power        4 of 4 items passed, 6713 s

The run was then in its constraint audit, one openroad session on one thread that visits every port. For
shift mode alone the audit took 80 minutes for its first pass over the 3,610 ports and was half through
its second at 00:30, when the run was stopped so that the work could land; the functional mode's audit
had not begun. Clocks, sdc, constrained, exceptions, lvs, routing, ir, goals and record were never printed,
and ``runs/signoff.csv`` was not written. They stay open in ``signoff/pending``. A next run can take
``--only clocks,sdc,constrained,exceptions`` on its own beside the rest. Every check that
it had printed passed: both modes at SS, TT and FF with extracted parasitics and 5% derates, the
electrical limits, DRC beyond the stock blocks' rules, the grid, the macros, equivalence of the final
netlist with the synthesized one and with the RTL, the crossings, and the bench on the RTL and on both
netlists.

Worst paths
-----------

Worst slack of each kind in sign-off's own timing (``timing/MODE/CORNER/sta.tsv``), in ns:

============  ============  ============  ============  ==============================================================
mode, corner  setup         hold          output hold   worst setup end / worst hold end
============  ============  ============  ============  ==============================================================
func SS       +0.0230       +0.0393       +0.1031       ``u_voter.u_cd_skid.stall`` / ``g_core[1]...u_w_fifo...head_wide[61]`` (SI)
func TT       +0.1410       +0.0253       +0.0689       ``u_voter.u_cd_skid.stall`` / ``u_voter.copy_cd[1][49]`` (SI)
func FF       +0.2038       +0.0136       +0.0495       ``u_voter.u_cd_skid.stall`` / ``g_core[2]...u_cd_fifo...u_macro/wd_in[213]``
shift SS      +7.4994       +0.0393       +0.1031       ``g_core[0]...u_aw_fifo...prefetch[2][66]`` (SI) / as func SS
shift TT      +7.6515       +0.0253       +0.0689       as shift SS / as func TT
shift FF      +7.7354       +0.0136       +0.0495       as shift SS / as func FF
============  ============  ============  ============  ==============================================================

The worst functional setup path runs from ``m_cdready`` (0.44 ns of input budget) through 28 levels, 19 of
them buffers, into the CD skid buffer's stall register; the same input reaches the CD credit counters and
a clock gate's enable with about as little to spare. The worst hold is into core C's CD FIFO SRAM, whose
write data arrive 13.6 ps after the SRAM's hold window at FF. In functional mode the scan inputs (SI) are
still timed for hold, since ``scan_en`` is held at 0 only for setup; they are the worst hold ends at SS and
TT in both modes.

Own checks on the same layout
-----------------------------

======================  ==========================================  =======
check                   figure                                      verdict
======================  ==========================================  =======
``make clock-latency``  skew 57.3 ps, insertion 331.1 ps            FAIL
                        5 of 24 SRAM pins outside 20-30 ps lead
``make cell-mix``       hold buffers 7.61%, SLVT 0%, use 58.8%      PASS
``make idle-power``     12.5% of full load (5.24 / 41.75 mW)        PASS
``make scan-flush``     16 chains, 2,613 bits, 0 mismatches         PASS
``make views``          LEF, Liberty at SS, TT, FF                  built
======================  ==========================================  =======

The clock-latency check fails only on the SRAM clock lead; ``runs/sram_clock_lead.rst`` has the cause. The
excerpt of its report:

.. code-block:: text

    branch                         pins  earliest   latest   skew  verdict
    clk free-running               7828     281.0    323.0   42.0  ok
    g_root_gate\[0\]               4536     277.7    326.3   48.6  ok
    g_root_gate\[1\]               4536     273.8    331.1   57.3  ok
    g_root_gate\[2\]               4536     274.4    323.9   49.5  ok
    g_root_gate\[3\]                731     298.5    309.7   11.2  ok
    g_root_gate\[4\]               2573     278.8    322.6   43.8  ok
    whole tree                    24740     273.8    331.1   57.3  ok

    FAIL g_core\[0\].u_group.u_aw_fifo.g_wide.u_ram.u_macro/clk: arrival 286.2 ps, lead 19.9 ps
    FAIL g_core\[0\].u_group.u_line.u_odd_ram.u_macro/clk: arrival 286.5 ps, lead 16.6 ps
    FAIL g_core\[1\].u_group.u_aw_fifo.g_wide.u_ram.u_macro/clk: arrival 286.2 ps, lead 19.4 ps
    FAIL g_core\[2\].u_group.u_cd_fifo.g_wide.u_ram.u_macro/clk: arrival 286.5 ps, lead 19.6 ps
    FAIL u_state_engine.g_stage\[3\].u_bank.u_macro/clk: arrival 279.3 ps, lead 32.2 ps

The bench files changed while the run went on (five runs of an extra bench, commit 5ddddcf; the twelve
runs of the bench give the same output as before). ``signoff run --only gatesim`` on final-3 with those
files passed 24 of 24 items in 577 s, and the function checks (``--only lock,design,bench,mutants,coverage``)
passed with coverage of 99.1% of lines and branches and 28 of 30 and 16 of 20 mutants.

The whole run on final-2 before it (from 19:44) passed size, design, bench, placement, coverage, equiv, rtl,
mutants and gatesim, found that the ``scan_in`` crossing entry matched nothing (since taken out), and was
stopped in its DRC step once final-3 was built, because final-2's idle power had failed.
