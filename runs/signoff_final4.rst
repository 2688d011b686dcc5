Whole sign-off run on final-4
=============================

``signoff run signoff/tmr_hub.toml --record -j 8 --out build/signoff_full`` ran twice on final-4, and
both runs were stopped in their constraint audit. The first started at 03:35 on final-4 as built by ``make
gds`` from the tree of e82f216 (the RTL of 3393077, final-3's routed database and decap cells as fill,
``runs/decap_fill.rst``), with the bench of 34252e0 and a pending list that held only the SRAM clock lead
and the second mutant draw. The second started at 06:32 the same day on a new machine, on final-4 built
again from 4a07015 (the same flow, the six new runs of the extra bench, and a pending list with the drop
and the SRAM clock lead); its flow figures, cell counts and own-check figures were the first build's. It
was stopped at 07:50, 18 minutes into its audit, when the new grid's layout (final-5,
``runs/power_grid.rst``) took its place, to free the memory and cores that final-5's whole run needed.
The verdict lines as the first run printed them:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  structure    7 of 7 items passed, 149 s
    PASS  placement    4 of 4 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 612 s
    PASS  crossings    7 of 7 items passed, 794 s
    PASS  grid         7 of 7 items passed, 813 s
    PASS  lvs          7 of 7 items passed, 968 s
    PASS  bench        16 of 16 items passed, 1750 s
    PASS  parasitics   3 of 3 items passed, 1829 s
    PASS  electrical   13 of 13 items passed, 1829 s
    PASS  corners      11 of 11 items passed, 1839 s
    PASS  slack        36 of 36 items passed, 1840 s
    PASS  macros       15 of 15 items passed, 2188 s
    PASS  rtl          6 of 6 items passed, 2744 s
    PASS  coverage     3 of 3 items passed, 2868 s
    PASS  power        4 of 4 items passed, 3289 s
    PASS  gatesim      24 of 24 items passed, 3566 s
    PASS  routing      6 of 6 items passed, 3801 s
    FAIL  ir           0 of 2 items passed, 4103 s
            fail drop/VDD: 8.7289 % (at most 2.5), 61.1 mV at hold19113 (5.643, 67.77)
            fail drop/VSS: 8.447 % (at most 2.5), 59.1 mV at u_csr.u_log_high.u_macro (9.58, 26.208)
    PASS  drc          3 of 3 items passed, 5289 s
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
            note: 92946 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5402 s
    N/A   antenna, frozen, rebuilt

The second run printed the same verdicts up to its stop, with ``ir`` as OPEN under its pending row (8.7289%
and 8.447%, the same figures) and every other check that it reached passing: lock, size, design,
placement, structure, grid, equiv, crossings, lvs, bench (16 of 16, on the bench of 4a07015), coverage,
rtl, parasitics, electrical, corners, slack (36 of 36), routing, macros, gatesim (24 of 24) and power.

With the smaller database the timer sessions ran side by side, and each mode's constraint audit ran on one
thread, visiting every port twice, at about 0.6 ports a second under the load of the rest of the run.
Neither run printed clocks, sdc, constrained and exceptions, nor the checks that come last (goals, levels,
faults and the record). The early run in CI judges sdc, constrained and exceptions on the placed layout,
and passes them.

Timing is final-3's to the picosecond, since the netlist and the routing are the same:

============  ============  ============  ==============================================================
mode, corner  setup         hold          worst setup end / worst hold end
============  ============  ============  ==============================================================
func SS       +0.0230       +0.0393       ``u_voter.u_cd_skid.stall`` / ``g_core[1]...u_w_fifo...head_wide[61]`` (SI)
func TT       +0.1410       +0.0253       ``u_voter.u_cd_skid.stall`` / ``u_voter.copy_cd[1][49]`` (SI)
func FF       +0.2038       +0.0136       ``u_voter.u_cd_skid.stall`` / ``g_core[2]...u_cd_fifo...u_macro/wd_in[213]``
shift SS      +7.4994       +0.0393       ``g_core[0]...u_aw_fifo...prefetch[2][66]`` / as func SS
shift TT      +7.6515       +0.0253       as shift SS / as func TT
shift FF      +7.7354       +0.0136       as shift SS / as func FF
============  ============  ============  ==============================================================

Static drop
-----------

The drop check fails on both rails, at 8.7% and 8.4% against 2.5%, with the SRAMs at the stated 4 mW and
2 mW (164 mW in all). It was not run on a layout before final-3, whose run also read 8.74% and 8.46%.
``runs/power_grid.rst`` has the cause and the grids tried since.
