Release run of 1.2
==================

``make release`` ran from a fresh clone of 8d0eb6d with an empty build folder, on the pinned 8 threads,
from 03:25:05 to 04:47:14. 8d0eb6d holds the RTL of 93766c3, the flow of bc1b1b9, the testbench of
1c795c6 (the twelve runs' ``resets`` with the timeouts run's losses) and the record of the whole run on
mend-5 (``signoff_mend5.rst``). It rebuilt mend-5 to the same DEF byte for byte (md5
5530c604266a3cec378d52f926c61a8a), wrote and checked the views, ran ``signoff run signoff/tmr_hub.toml
--release -j 8 --out build/signoff_release`` until 04:46:02, and then the own checks and their bad inputs.
For its last 45 minutes the machine also ran one CI run of 279859c at a lower priority. The verdict lines
as the run printed them:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  design       14 of 14 items passed, 112 s
    PASS  crossings    7 of 7 items passed, 158 s
    PASS  lvs          7 of 7 items passed, 402 s
    PASS  equiv        6 of 6 items passed, 632 s
    PASS  parasitics   3 of 3 items passed, 933 s
    PASS  electrical   13 of 13 items passed, 933 s
    PASS  slack        36 of 36 items passed, 936 s
    PASS  corners      11 of 11 items passed, 936 s
    PASS  rtl          6 of 6 items passed, 1294 s
    PASS  macros       15 of 15 items passed, 2050 s
    PASS  coverage     3 of 3 items passed, 2203 s
    PASS  bench        16 of 16 items passed, 2379 s
    PASS  power        4 of 4 items passed, 2674 s
    PASS  routing      6 of 6 items passed, 2765 s
    PASS  gatesim      24 of 24 items passed, 2877 s
    PASS  ir           2 of 2 items passed, 3004 s
    PASS  drc          3 of 3 items passed, 3553 s
    PASS  mutants      2 of 2 items passed, 3658 s
    PASS  clocks       16 of 16 items passed, 4595 s
    PASS  exceptions   3 of 3 items passed, 4595 s
    PASS  constrained  19 of 19 items passed, 4596 s
    PASS  sdc          21 of 21 items passed, 4598 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tmr_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 24 items with ``runs/signoff.csv`` and found every figure as the whole run
wrote it: setup +21.4 ps, hold +8.1 ps, 163.6 mW, cell area 16,623 um2, 73,072 synthesized cells, 113,961
timed endpoints and the bench figures among them.

A release judges the bench, mutants and coverage by the twelve runs of ``design.json`` alone. The
default draw caught 26 of 30 in the whole design (86.7%, bar 26) and 15 of 20 in control logic (75%, bar
14); the whole run on bc1b1b9, whose ``resets`` lacked the timeouts run's losses, had 25 of 30 by the
twelve runs. Coverage by the twelve runs was 97.00% of lines (1,327 of 1,368) and 97.22% of branches
(629 of 647). The survivors in that count are those of ``doc/verification.rst``, Known weaknesses, with
two that the extra bench catches since bf175f6 (``snoop_pool_timeouts`` and ``snoop_data``).

After sign-off the own checks passed on the same build, with the figures of the whole run: clock
insertion 307.1 ps and skew 64.0 ps at SS, SRAM leads 18.6 to 29.7 ps, the scan flush of 2,614 bits with
no mismatch, hold buffers 7.20% and SLVT 1.12%, utilization 58.8%, idle 4.21 mW against 39.33 mW full load
(10.7%). Every own check and the views' check refused its bad input, and the make ended with ``release
exit 0``.

Release 1.2 is signed off at 8d0eb6d.
