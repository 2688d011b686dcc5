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

=====================  =========  ===========  ============  =====  ========
branch                 registers  clock gates  tree buffers  idle   workload
=====================  =========  ===========  ============  =====  ========
``clk`` free-running   7,826      476          245           5.770  12.868
core group A gate      4,530      307          114           0.014  5.392
core group B gate      4,530      307          81            0.013  5.119
core group C gate      4,530      307          117           0.014  4.748
tracker gate           731        1            35            0.003  1.628
state engine gate      2,569      135          41            0.008  0.008
``pclk``               79         3            8             0.022  0.022
=====================  =========  ===========  ============  =====  ========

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

Results
-------

power-1 is the first layout of the new RTL, with the flow of release 1.0. power-2 is the same RTL with
the ECO's SRAM tap rule widened (next section), so only the ECO stage was run again. power-5 is the same RTL
with the clock tree stage's tap rule of the next section. All were built on the pinned 8 threads. The
figures are from ``make idle-power``, ``make power-breakdown``, ``make clock-latency`` and ``make
cell-mix`` on each layout. The slacks are the flow's own, from its final reports.

=================================  ===============  ===============  ===============  ===============
figure                             final-6 (1.0)    power-1          power-2          power-5
=================================  ===============  ===============  ===============  ===============
idle standard-cell power (TT)      5.89 mW          4.17 mW          4.17 mW          4.16 mW
full load (TT)                     44.07 mW         42.73 mW         42.52 mW         42.56 mW
idle share of full load            13.4%            9.8%             9.8%             9.8%
idle: registers                    1.88 mW          --               0.86 mW          0.86 mW
idle: clock tree buffers           3.60 mW          --               2.83 mW          2.82 mW
idle: clock gates                  0.36 mW          --               0.39 mW          0.39 mW
leakage, idle run                  0.102 mW         --               0.104 mW         0.105 mW
insertion delay at SS              301.7 ps         288.5 ps         288.5 ps         293.8 ps
skew at SS                         51.4 ps          58.8 ps          58.9 ps          60.0 ps
SRAM clock leads                   18.3 to 28.9 ps  -1.1 to 28.0 ps  -1.1 to 28.0 ps  11.2 to 28.6 ps
hold buffers                       8.82%            9.32%            7.83%            8.84%
SLVT cells                         1.14%            1.07%            1.11%            1.08%
setup, flow's final report (SS)    +11.9 ps         +20.7 ps         +20.8 ps         +9.2 ps
hold, flow's final report (FF)     +15.1 ps         +15.1 ps         +15.0 ps         +15.0 ps
=================================  ===============  ===============  ===============  ===============

Idle power fell by 1.72 mW, 29%, to below the 4.7 mW target, and full load fell by 1.55 mW. Registers
clocked in idle dropped from 1,379 to about 560, and the free-running branch's tree buffers from 245 to
213. The largest idle items left are the voter's tree buffers (1.05 mW), the voter's 241 inferred clock
gates (188 uW), the decoded wait of the core groups (136 uW) and the core-side port registers (79 uW).

Leakage at TT in the idle run, before and after (uW):

===========  ========  ========  ========  ================  ========  ========  ========
class        final-6   power-2   power-5   unit              final-6   power-2   power-5
===========  ========  ========  ========  ================  ========  ========  ========
RVT          16.3      15.2      15.5      core group A      20.3      19.1      19.0
LVT          18.3      24.9      25.5      core group B      18.5      20.2      20.3
SLVT         67.2      63.9      63.6      core group C      20.9      21.5      21.6
                                           voter             20.1      18.5      18.9
                                           state engine      9.5       10.2      10.3
                                           tracker           4.8       5.0       5.0
                                           registers block   2.9       4.7       4.7
                                           ingress           2.4       2.1       2.1
                                           others            5.5       2.7       2.8
===========  ========  ========  ========  ================  ========  ========  ========

The delay-line pair's tap
-------------------------

On power-1 and power-2 the clock latency check failed on core C's delay-line pair: its SRAM clock pins
arrived 1.1 and 0.7 ps after the registers that write them (leads of -1.1 and -0.7 ps, against the
check's bar of more than 0 ps and the aim of 25 ps). The new tree clocks those registers about 21 ps
earlier than on final-6, while the pair's tap net stayed where it was. The ECO gave their tap buffer its
fastest size in every round, and the pair stayed 26 ps later than aimed. On power-1 the ECO moved taps
in its first round only, and that round's move on the pair's shared tap net went to another SRAM.
power-2 let a pin move in later rounds where no size or delay buffer at its own tap comes within twice
the tolerance, but no tree net within the ECO's reach of 30 um was early enough, so nothing moved.

The clock tree stage chose the pair's tap among the nets whose driver lies within 120 um of the pin, and
the earliest of those left it 23.5 ps late on placement estimates. An upper net of the same branch,
driven from farther away, passes close to the pair. Three attempts followed, each from the clock tree
stage or the ECO, on the pinned 8 threads:

=======  ===========================================  ==================  ============  ==========
run      change                                       delay-line leads    hold buffers  setup (SS)
=======  ===========================================  ==================  ============  ==========
power-3  clock tree stage: every net measured to its  27.3 and 25.8 ps    10.01%        +27.1 ps
         nearest pin, not its driver (e60a3bc)
power-4  ECO: a pin that no size or delay buffer      0.5 and -35.1 ps    --            +20.7 ps
         brings within twice the tolerance looks for
         a tap up to 120 um away (not kept)
power-5  clock tree stage: nets measured to their     27.8 and 28.6 ps    8.84%         +9.2 ps
         nearest pin are weighed only where the nets
         driven near the pin miss by more than twice
         the tolerance (01bfacc)
=======  ===========================================  ==================  ============  ==========

The setup figures are the flow's final reports. power-3 fixed the pair, but every SRAM then chose among
more nets, most took upper nets at the clock tree stage, and the hold repair at the routing stage and
in the ECO left 21,075 hold buffers, 10.01% of cell area against the target of 10%: most of the extra
buffers sit on scan inputs of the core groups' FIFO registers. power-4 kept power-2's clock tree and
let the ECO reach 120 um for a stuck pin. In its fifth round it moved the even SRAM of the pair to the
upper net, and the rerouting of the old tap net left the odd one 35 ps later than before, which no size
could recover; the change was not kept. power-5 chooses as power-2 did for every SRAM whose near nets
serve, and weighs the passing nets only where they do not. Only core C's SRAMs chose again (its AW and
delay-line SRAMs moved to the upper net, and the other three changed size); every other SRAM's tap and
size is power-2's, as the clock tree stage printed them. power-5 is the release 1.1 layout. Its SRAM
leads range from 11.2 ps (core C's AW SRAM) to 28.6 ps.

Sign-off's slack and electrical checks on power-2 (``signoff run ... --only slack,electrical``) passed:
setup +13.4 ps at SS (``m_awready`` into the voter's ``burst_count``), hold +8.9 ps at FF (a core B port
register into its W SRAM's write data), 36 of 36 slack items and 13 of 13 electrical items. Against
release 1.0 (+21.9 and +12.8 ps) both margins are thinner.

``make ci`` on the RTL of ed01bcb passed: the bench's twelve runs, coverage (97.1% of lines, 97.4% of
branches), mutants (27 of 30 and 16 of 20, with one new survivor listed in ``doc/verification.rst``),
the four-state reset checks and the flow's equivalence checks.

On power-5 the whole sign-off run with ``--record`` (``make signoff`` from a fresh clone of 7fb80e4,
``signoff_power5.rst``) and then the release run (``make release`` from a fresh clone of 26ccc4b,
``release_1_1.rst``) both printed SIGNOFF PASS, with every own check passing on each build: setup +23.1 ps
at SS (inside the voter), hold +6.1 ps at FF (an input of core B's W SRAM), drop 1.67% on VDD and 2.40% on
VSS, 163.7 mW in sign-off's workload, the scan flush with no mismatch, and idle 4.16 mW against a full load
of 42.56 mW. Hold at FF is thinner than release 1.0's +12.8 ps and still met.
