Whole sign-off run on final-5
=============================

``signoff run signoff/tmr_hub.toml --record -j 8 --out build/signoff_full`` started at 07:29 on final-5,
built by ``make gds`` from d4171a8: the RTL of 3393077, the flow of e82f216 and the power grid of grid-4
(``runs/power_grid.rst``). The pending list held the two own rows of d4171a8 (clock insertion and SRAM clock
lead). Its first 21 minutes shared the machine with the whole run on final-4, which was then stopped
(``runs/signoff_final4.rst``), and its first 50 minutes with a CI run of d4171a8. The run ended at 10:13 with SIGNOFF FAIL: every check
that it judged passed, and the constraint audit, which clocks, sdc, constrained and exceptions share, was
stopped by its time-out. The verdict lines as the run printed them:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 81 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  structure    7 of 7 items passed, 154 s
    PASS  placement    4 of 4 items passed, 183 s
    PASS  crossings    7 of 7 items passed, 1408 s
    PASS  grid         7 of 7 items passed, 1417 s
    PASS  equiv        6 of 6 items passed, 1430 s
    PASS  lvs          7 of 7 items passed, 1450 s
    PASS  bench        16 of 16 items passed, 1518 s
    PASS  parasitics   3 of 3 items passed, 1923 s
    PASS  electrical   13 of 13 items passed, 1923 s
    PASS  corners      11 of 11 items passed, 1931 s
    PASS  slack        36 of 36 items passed, 1932 s
    PASS  coverage     3 of 3 items passed, 2198 s
    PASS  power        4 of 4 items passed, 3454 s
    PASS  rtl          6 of 6 items passed, 3687 s
    PASS  ir           2 of 2 items passed, 3958 s
    PASS  macros       15 of 15 items passed, 4258 s
    PASS  gatesim      24 of 24 items passed, 4387 s
    PASS  routing      6 of 6 items passed, 4501 s
    PASS  drc          3 of 3 items passed, 5661 s
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
            note: 129995 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5812 s
    ERROR sdc          0 of 1 items passed, 9822 s
            error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 9822 s
    ERROR clocks       0 of 1 items passed, 9822 s
    ERROR constrained  0 of 1 items passed, 9822 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tmr_hub (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is the record that this run wrote; it is committed as the command wrote it.

Constraint audit
----------------

Each mode's audit runs in one timer session on one thread and traces the paths of every port twice,
before and after the exceptions. Both sessions started at about 08:10. When the time-out came at 10:10,
func mode had passed all 3,579 ports once and 2,076 a second time, and shift mode 3,595 and 2,682. At the
rate of its last 20 minutes, func mode needed about 35 minutes more. The configuration set patience 2 and
the run reported 3; 8274be8 raises it to 6. The four checks stand as not judged in ``signoff/pending``.
The early run in CI judges sdc, constrained and exceptions on the placed layout of the same flow, and
passes them (21, 19 and 3 items).

Timing
------

Worst slack of each kind, in ns, as the slack check gave it:

============  ========  ========  =============  ==============================================================
mode, corner  setup     hold      output setup   worst setup end / worst hold end
============  ========  ========  =============  ==============================================================
func SS       +0.0203   +0.0379   +0.1002        ``m_cdready`` to ``clockgate$_374/ENA`` / ``u_voter.copy_aw[0][61]`` (SI)
func TT       +0.1306   +0.0261   +0.2037        as func SS / as func SS
func FF       +0.1975   +0.0117   +0.2600        as func SS / ``g_core[0]...u_ar_fifo...u_macro/wd_in[184]``
shift SS      +7.5143   +0.0379   +7.5889        ``scan_in[7]`` to ``g_core[0]...u_aw_fifo...prefetch[0][65]`` (SI) / as func SS
shift TT      +7.6634   +0.0261   +7.7079        as shift SS / as func TT
shift FF      +7.7372   +0.0117   +7.7667        ``rst_n`` to ``u_clk_reset_sync.stage1`` / as func FF
============  ========  ========  =============  ==============================================================

Electrical checks found no pin over its slew (worst 0.251 ns against 0.32) or capacitance (worst 13.6 fF
against 23.04) at any corner.

Drop, power and the rest
------------------------

* ir: 1.69% on VDD (11.8 mV at ``clkbuf_leaf_107_clk``, 46.494 183.87) and 2.42% on VSS (17.0 mV at
  core B's W SRAM, 108.525 265.272), against 2.5%, with the feed points of d4171a8. final-4 read 8.73% and
  8.45%.
* power: 164.2 mW in the workload run at TT in func mode, with the SRAMs at the stated 4 mW and 2 mW; 100%
  of 415,517 pins annotated.
* routing: 0 opens of 109,004 signal nets, 0 shorts, 0 violations, nothing above M7 (signals) or M9.
* drc: the GDS holds every wire, via, pin and cell of the database; 258 rules ran on 180 of 900 windows.
  The markers in rules that stock blocks break rose from 92,946 in 14 rules (final-4) to 129,995 in 13.
* mutants: 28 of 30 caught (93.3%, bar 85%), 16 of 20 in control logic (80%, bar 70%).
* coverage: 99.1% of lines (1,319 of 1,331) and 99.1% of branches (631 of 637); 97.1% and 97.3% by the
  design's own bench alone.
* goals: write and read beats 1000 per 1,000 cycles, vote latency 4 cycles, resynchronization 2,422 cycles.
