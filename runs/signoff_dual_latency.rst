Whole sign-off run with the vote latency counted in dual mode
==============================================================

``make signoff`` ran from a fresh clone of 6b35d3c, on the pinned 8 threads, from 06:39:37 to 07:54:25.
6b35d3c holds the RTL of 93766c3 and the layout scripts of bc1b1b9, so its layout is mend-5, the layout of
release 1.2. The build folder was a copy of the one that the whole run on bc1b1b9 had built
(``signoff_mend5.rst``): make compared every layout stage's inputs by content and found them unchanged,
so it rebuilt no stage, wrote the GDS from the unchanged DEF (md5 5530c604266a3cec378d52f926c61a8a) and
wrote and checked the hand-off views (``VIEWS CHECK PASS``, the manifest naming 6b35d3c with a clean tree
and layout mend-5). ``signoff run signoff/tmr_hub.toml --record -j 8 --out build/signoff_full`` then ran
until 07:53:26, and after it the project's own checks and their bad inputs. Nothing else ran on the
machine. The pending list held one row, ``tmr_hub:goals:bench_max_vote_latency_cycles``.

What changed against the whole run on bc1b1b9 is the bench and the configuration: the model gives each
dual-mode beat its later voting copy, every run prints ``FIGURE vote_latency_cycles``, the extra bench has
the run ``dual_latency``, and the configuration adds a goal of at most 5 on
``bench_max_vote_latency_cycles``, the largest figure over the bench's twelve runs. The verdict lines as
the run printed them:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  grid         7 of 7 items passed, 97 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  crossings    7 of 7 items passed, 202 s
    PASS  lvs          7 of 7 items passed, 390 s
    PASS  parasitics   3 of 3 items passed, 929 s
    PASS  electrical   13 of 13 items passed, 929 s
    PASS  slack        36 of 36 items passed, 932 s
    PASS  corners      11 of 11 items passed, 932 s
    PASS  power        4 of 4 items passed, 2433 s
    PASS  macros       15 of 15 items passed, 2456 s
    PASS  rtl          6 of 6 items passed, 2464 s
    PASS  ir           2 of 2 items passed, 2799 s
    PASS  bench        16 of 16 items passed, 2812 s
    PASS  coverage     3 of 3 items passed, 2999 s
    PASS  gatesim      24 of 24 items passed, 3252 s
    PASS  routing      6 of 6 items passed, 3442 s
    PASS  drc          3 of 3 items passed, 3917 s
    PASS  mutants      2 of 2 items passed, 4094 s
    PASS  exceptions   3 of 3 items passed, 4382 s
    PASS  clocks       16 of 16 items passed, 4382 s
    PASS  constrained  19 of 19 items passed, 4382 s
    PASS  sdc          21 of 21 items passed, 4384 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tmr_hub (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal line as the run printed it, its reason cut short here:

.. code-block:: text

    OPEN  goals        5 of 6 items passed, 0 s
            fail bench_max_vote_latency_cycles: 21 (at most 5) [open: dual mode without the core of the
            largest configured offset: ...]

The 21 cycles come from ``test=faults``: offsets 0/16/32, core C dropped, a W beat released together with
its AW. ``bench_vote_latency_cycles``, the workload's figure in triple mode, is 4, as before. The bench
passed in all twelve runs and in the gate-level runs, mutants caught 27 of 30 in the whole design and 16 of
20 in the control logic with the extra bench of 24 runs, and coverage reached 99.342% of lines (1,359 of
1,368) and 99.382% of branches (643 of 647). ``runs/signoff.csv`` as this run wrote it equals the record
of the bc1b1b9 run in all 22 figures: setup +21.4 ps at SS (``m_cdready`` into ``u_voter.cd_owed[4]``),
hold +8.1 ps at FF (``c_wdata[60]`` into core C's ``w_beat[77]``), 163.58 mW in the workload run,
drop 1.725% VDD and 2.402% VSS. Every own check passed (clock latency, scan flush, cell mix with 7.20%
hold buffers and 1.12% SLVT cells, idle power at 10.7% of full load) and refused its bad input.

The largest vote latency of each run, from the later voting copy with held cycles left out, printed by
the simulator's runs of the same bench and model (the tree of 6b35d3c):

==================================================  ========  ==============================================
runs                                                cycles    where
==================================================  ========  ==============================================
``workload`` and 27 others                          4 or 5    triple mode, or dual mode with the core of
                                                              the largest offset voting
``apb_resets``                                      --        votes no beat and prints no figure
``faults``                                          21        0/16/32, core C dropped
``second_fault``, ``quiesce_reset``,                20        0/16/32, core C dropped before the second
``quiesce_bursts``, ``quiesce_snoops``,                       fault
``quiesce_held_read``
``dual_latency``                                    36        20, 14, 36 and 4 at 0/16/32 (C dropped),
                                                              8/30/20 (B), 0/0/32 (C) and 0/16/32 (A)
==================================================  ========  ==============================================
