Clock tree and SRAM clock taps
==============================

One tree runs from the clk pin. The five root gates are fixed in one row 6 um north of the pin before global
placement, and the tree builder works with LVT buffers only (``BUFx4`` to ``BUFx24``, a ``BUFx24`` root),
clusters of 24 sinks, a 40 ps skew bound, no inverters and no gate copies. Nets whose loads are only tree
buffers and gates take the rule ``clock_trunk`` (twice the width and spacing on M5 to M7) and are routed on
M5 to M7. Clock wires are estimated as M5 (19 ohm/um) in place of the platform's 51 ohm/um.

The SRAM clock pins leave their nets while the tree is built. Afterwards ``flow/sram_clocks.tcl`` gives each
one a buffer at its pin and taps it from the branch of its root gate (or from the free-running part, for the
log SRAMs): for each tap net and buffer size it predicts the pin's arrival from the timer, aims at the mean
arrival of the registers that drive the SRAM's inputs less 25 ps, measures, and keeps the best of three
rounds. Taps that several SRAMs share change each other's load, so the measured lead still spreads.

The latency report of the final layout (``make clock-latency``, extracted parasitics, slow corner, mean of
early and late arrival):

.. code-block:: text

    branch                         pins  earliest   latest   skew  verdict
    clk free-running               7825     285.4    327.2   41.8  ok
    g_root_gate\[0\]               4536     278.1    327.0   48.9  ok
    g_root_gate\[1\]               4536     286.3    329.3   43.0  ok
    g_root_gate\[2\]               4536     270.5    334.4   63.9  ok
    g_root_gate\[3\]                731     290.1    302.0   11.9  ok
    g_root_gate\[4\]               2573     274.3    321.8   47.5  ok
    whole tree                    24737     270.5    334.4   63.9  ok

    SRAM clock pin                                                   branch                  arrival  writers   lead  verdict
    g_core\[0\].u_group.u_ar_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[0\]          283.8    309.8   26.0  ok
    g_core\[0\].u_group.u_aw_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[0\]          278.1    312.3   34.2  FAIL
    g_core\[0\].u_group.u_cd_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[0\]          282.6    310.6   28.0  ok
    g_core\[0\].u_group.u_line.u_even_ram.u_macro/clk                g_root_gate\[0\]          290.7    311.6   20.9  ok
    g_core\[0\].u_group.u_line.u_odd_ram.u_macro/clk                 g_root_gate\[0\]          290.5    311.6   21.1  ok
    g_core\[0\].u_group.u_w_fifo.g_wide.u_ram.u_macro/clk            g_root_gate\[0\]          282.0    311.9   29.9  ok
    g_core\[1\].u_group.u_ar_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[1\]          287.7    310.7   23.0  ok
    g_core\[1\].u_group.u_aw_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[1\]          292.6    311.7   19.1  FAIL
    g_core\[1\].u_group.u_cd_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[1\]          288.4    311.7   23.3  ok
    g_core\[1\].u_group.u_line.u_even_ram.u_macro/clk                g_root_gate\[1\]          297.9    311.0   13.1  FAIL
    g_core\[1\].u_group.u_line.u_odd_ram.u_macro/clk                 g_root_gate\[1\]          297.2    311.0   13.8  FAIL
    g_core\[1\].u_group.u_w_fifo.g_wide.u_ram.u_macro/clk            g_root_gate\[1\]          286.3    312.0   25.7  ok
    g_core\[2\].u_group.u_ar_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[2\]          290.4    310.2   19.8  FAIL
    g_core\[2\].u_group.u_aw_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[2\]          290.1    313.9   23.8  ok
    g_core\[2\].u_group.u_cd_fifo.g_wide.u_ram.u_macro/clk           g_root_gate\[2\]          270.5    302.7   32.2  FAIL
    g_core\[2\].u_group.u_line.u_even_ram.u_macro/clk                g_root_gate\[2\]          299.8    312.0   12.2  FAIL
    g_core\[2\].u_group.u_line.u_odd_ram.u_macro/clk                 g_root_gate\[2\]          299.5    312.0   12.5  FAIL
    g_core\[2\].u_group.u_w_fifo.g_wide.u_ram.u_macro/clk            g_root_gate\[2\]          275.5    304.2   28.7  ok
    u_csr.u_log_high.u_macro/clk                                     clk free-running          285.4    309.4   24.0  ok
    u_csr.u_log_low.u_macro/clk                                      clk free-running          286.1    312.5   26.4  ok
    u_state_engine.g_stage\[0\].u_bank.u_macro/clk                   g_root_gate\[4\]          274.3    304.5   30.2  FAIL
    u_state_engine.g_stage\[1\].u_bank.u_macro/clk                   g_root_gate\[4\]          276.2    307.4   31.2  FAIL
    u_state_engine.g_stage\[2\].u_bank.u_macro/clk                   g_root_gate\[4\]          286.2    309.5   23.3  ok
    u_state_engine.g_stage\[3\].u_bank.u_macro/clk                   g_root_gate\[4\]          279.5    307.7   28.2  ok

Skew and insertion delay meet 80 ps and 350 ps on every branch and over the whole tree (63.9 ps and 334.4 ps).
Ten of the 24 SRAM clock pins miss the planned lead of 20 to 30 ps: the delay-line SRAMs of cores B and C
lead by only 12 to 14 ps, and four SRAMs lead by 30 to 34 ps. The delay lines share one tap net per core
between their two SRAMs, and the tap search can only choose among the arrivals that the tree offers, about
30 ps apart at the leaves. Hold into every SRAM is met at both corners after repair, so the miss costs hold
buffers rather than a failure. The lead at the fast corner is not reported yet. A per-SRAM delay cell after
each tap buffer, or a tap search that takes one SRAM at a time with its neighbour's load in place, are the
next attempts.
