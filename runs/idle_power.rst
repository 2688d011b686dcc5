Idle power
==========

The requirement puts idle standard-cell power (cores locked, no traffic) at 15% of full load or less.
``make idle-power`` runs the testbench's ``workload`` and ``idle`` runs on the final netlist in the
simulator, writes SAIF of each run's steady window, and has the router report power at TT on the final
layout with its SPEF. Registers without reset start at random values, so that no net stays unknown in the
window; a second seed moved the figures by 0.01 mW.

First measurement
-----------------

On final-2 (RTL of 5ebbb51) idle power was 22.2% of full load:

.. code-block:: text

    run         cells mW     seq    comb   clock
    workload       44.77   18.84   13.83   12.10
    idle            9.95    5.55    0.06    4.34
    FAIL idle standard-cell power 22.2% of full load

All five root gates were closed in the idle run, and the flops behind them drew about 2 uW each. The rest
came from the free-running branch: 7,826 flops drew 5.5 mW of sequential power, of which about 1.3 mW per
core group came from the port payload registers (``aw_beat``, ``ar_beat``, ``w_beat``, ``cd_beat``,
``state_rsp_rdata`` and the R, B, AC and state-request payload towards the core). These loaded every
cycle, whether or not a beat was there, so they got no clock gate.

Fix
---

The payload registers now load only with their handshake (outbound) or valid (inbound), and synthesis
gives them gates (commit 3393077). Each is read only after such a cycle: the skew FIFOs take a beat in the
cycle after its handshake, and the state engine and the cores read payload only with its valid. All twelve
bench runs pass with the same figures, and sign-off's bench, mutants and coverage pass on the new RTL.

The new gates made the clock tree deeper. With the tree settings of before, the latest clock pin came to
381.7 ps at the tree stage and 355.5 ps at SS on the final layout (final-3a), over the 350 ps plan, and hold
buffers rose to 9.93% of cell area. Tree buffers from BUFx8 up and clusters of 32 (cts-3) brought the latest
pin to 354.1 ps at the tree stage and 331.1 ps on final-3, with hold buffers at 7.61%.

========  ============  ============  =======  ================  =============
run       idle (mW)     full (mW)     share    insertion (ps)    hold buffers
========  ============  ============  =======  ================  =============
final-2   9.95          44.77         22.2%    319.4             8.69%
final-3a  5.20          42.23         12.3%    355.5             9.93%
final-3   5.24          41.75         12.5%    331.1             7.61%
========  ============  ============  =======  ================  =============

The figures leave out glitches, since the simulation has no delays, and the full load is the bench's
sustained workload (one W and one R beat a cycle), not a worst case. With the SRAMs at the stated 4 mW and
2 mW the totals are estimates: 125.8 mW at full load and 89.2 mW idle on final-3, or 9.2 mW idle if only
the two free-running log SRAMs are charged.
