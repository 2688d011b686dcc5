Power recovery for release 1.1
==============================

Release 1.1 aims to take idle standard-cell power at TT from release 1.0's 5.89 mW to 4.7 mW or less, with
full load no higher than 44.07 mW (specification, Power targets of release 1.1). This record first finds
where release 1.0's power goes and then names the levers taken and what each gained.

Where release 1.0's power goes
------------------------------

The breakdown is ``make power-breakdown`` on final-6 (the layout of release 1.0): every instance's power at
TT from the activity of the ``idle`` and ``workload`` runs that ``make idle-power`` simulated on the final
netlist, with its group, clock branch, threshold voltage class and unit. A clock gate, tree buffer or
unnamed cell takes the unit of the first named cell that it drives.

.. code-block:: text

    idle: standard cells 5.894 mW, of which leakage 0.102 mW
    workload: standard cells 44.070 mW, of which leakage 0.085 mW

    group          idle cells  idle int  switch  leak   total  workload int  switch  leak   total
    register       24795       1.862     0.009   0.011  1.882  14.654        1.959   0.011  16.624
    clock_gate     1536        0.328     0.000   0.027  0.355  1.585         1.564   0.027  3.175
    root_gate      5           0.004     0.000   0.000  0.004  0.011         0.025   0.000  0.036
    clock_buffer   641         1.578     1.980   0.044  3.602  4.377         5.540   0.031  9.948
    combinational  75996       0.014     0.018   0.020  0.051  4.414         9.856   0.017  14.287

By clock branch (mW):

===================  =========  ===========  ============  =====  ========
branch               registers  clock gates  tree buffers  idle   workload
===================  =========  ===========  ============  =====  ========
``clk`` free-running 7,826      476          245           5.770  12.868
core group A gate    4,530      307          114           0.014  5.392
core group B gate    4,530      307          81            0.013  5.119
core group C gate    4,530      307          117           0.014  4.748
tracker gate         731        1            35            0.003  1.628
state engine gate    2,569      135          41            0.008  0.008
``pclk``             79         3            8             0.022  0.022
===================  =========  ===========  ============  =====  ========

By threshold voltage class:

=====  ======  ============  ==========  ==============
class  cells   leakage (uW)  idle (mW)   workload (mW)
=====  ======  ============  ==========  ==============
RVT    90,657  16.3          1.778       27.526
LVT    11,146  18.3          0.285       5.392
SLVT   1,170   67.2          3.832       11.152
=====  ======  ============  ==========  ==============

By unit, idle (mW), with leakage (uW): the registers block 1.660 (2.9), the voter 1.563 (20.1), the
ingress 0.784 (2.4), core groups A, B and C 0.535, 0.585 and 0.585 (20.3, 18.5 and 20.9), the APB slave
0.059, mode control 0.058, the state engine 0.048 (9.5) and the tracker 0.005 (4.8).

Idle power is almost all on the free-running branch (5.77 of 5.89 mW): the five root gates are closed,
and behind them the branches draw 52 uW in all. On that branch:

* The tree's buffers draw 3.60 mW, 3.25 mW of it in 231 SLVT BUFx12f leaf buffers, of which 174 toggle,
  at a median of 18 uW each. They drive the clock pins of the registers that no gate stops, the 476
  inferred clock gates and the two log SRAMs.
* 1,379 registers are clocked in every idle cycle. Nearly all hold their value, and together they draw
  1.88 mW. The largest sets are the registers block's 384 disagreement counters (528 uW), the ingress's
  195-bit grant history (268 uW), the core groups' 99 bits of decoded wait (136 uW), the core-side port
  registers (79 uW) and the registers block's vote, drop, resync and timeout counters, settings and log
  slots (about 250 uW). The counters and settings have load enables in the RTL, but synthesis put no
  gate on them.
* The 476 inferred clock gates on the branch draw 0.33 mW with every enable low, 165 uW of it in the
  voter's 241.

Leakage is 0.10 mW of the idle 5.89 mW, and 67 uW of it is in the 1,170 SLVT cells. The 3.18 mW of
leakage in sign-off's power report is the SRAMs' (3.09 mW).

Levers
------

Each lever is chosen by its share of the idle power above:

1. Registers that hold their value in idle are clocked through a gate (RTL). The registers block's
   counters, log slots, log pointers and settings change only for an event at its inputs, a pending or
   proposed slot, a log read or a register request. They go behind one gate that opens only then. The
   grant history changes only while a change of grant moves through it, so it goes behind a gate that
   a count of equal entries keeps open until the history is full of one value. This takes about 820
   registers, some 1.1 mW of register power, off the free-running branch. It also takes their clock pins
   off its leaf buffers, which should then need fewer leaves. The change and the cases worked through it
   are DR-16 in ``doc/design_review.rst``.
2. Leakage recovery (threshold voltage swaps) is not taken: all the standard-cell leakage together is
   0.10 mW, 2% of idle, and the SLVT cells, which hold two thirds of it, are the clock tree that holds
   insertion under 350 ps.
3. The free-running branch's leaf buffers (3.25 mW) are the next lever, if the first falls short: fewer
   or smaller leaves, or LVT leaves where insertion and skew allow.
