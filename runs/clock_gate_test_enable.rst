Test enable of the inferred clock gates
=======================================

The first placement of the full RTL (place-1) showed the resizer adding 2,193 buffers behind tie cells.
Synthesis infers 1,332 clock gates (``ICGx2_ASAP7_75t_L``) for payload registers, and it ties the test
enable (SE) of each one low. One tie net then reached 1,355 pins, and in shift those gates would stay shut
whenever their functional enable is low, so no chain could pass the registers behind them.

The scan step now moves the SE pin of every inferred gate to ``scan_en``. The five root gates keep
``test_mode``, as the RTL wires them. The functional netlist is unchanged with ``scan_en`` at 0, which the
second equivalence step checks.

============================== ========= =========
figure                         place-1   place-2
============================== ========= =========
gates opened by scan_en        0         1,332
buffers behind tie cells       2,193     861
WNS (ps)                       -34.3     -8.6
TNS (ps)                       -149.5    -40.9
============================== ========= =========

The constraints also changed between the two runs (bounds on ``scan_out`` and the reset inputs), so the
change in slack is not due to the gates alone. After the change the synthesized tie net reaches only 34
data pins of constant registers that synthesis keeps by name, yet the resizer still reports 861 buffers
behind tie cells. Where they sit was not traced. The shift mode's timing through the opened gates is
not checked yet, because the chains are not stitched.
