Integration
===========

``tmr_hub`` goes to the SoC as a hard macro. It is a flat ASAP7 block of
293.706 x 293.760 um with its 24 SRAMs inside, one supply pair and two
clocks, ``clk`` at 1.125 GHz and ``pclk`` at 100 MHz. Core A's port lies on
the west edge, core B's on the north edge and core C's on the east edge,
940 pins each. The ``m_`` port, the sideband, the APB slave, the clocks,
the resets and the test pins share the south edge.

Every figure on this page names the layout run that made it. The views
described here are those of mend-5, the layout of release 1.2: the RTL of
93766c3, which mends nine function faults seen at the ports
(``runs/function_faults.rst``), with the power grid of d4171a8, the SLVT
clock tree of clock-4 (``runs/clock_insertion.rst``) and the SRAM clock taps
of 01bfacc (``runs/power_recovery.rst``). The pins, their order and the
outline are release 1.0's, placed from ``flow/frozen_pins.txt``. Release
1.1's views are those of power-5, built from 26ccc4b, and release 1.0's
those of final-6, built from e64725b; their figures are in this page at
those commits. A later layout brings views of its own, and its figures are
then read again from its own runs.

Views
-----

``make views`` writes the views of the final layout into
``build/flow/views``. The timing models are made in three separate
tool runs, one for each corner, and each run loads the cell libraries of
its own corner only. With several corners loaded, the writer takes the
slow delays into the fast model, and the top level would not see its hold
misses.

================== ========================================================================================
view               contents and origin
================== ========================================================================================
GDS                The final DEF merged with the standard cells' layouts. The SRAMs have no layout in the
                   platform, so they stay empty cells under their own names (``fakeram7_64x256``,
                   ``fakeram7_128x64``, ``fakeram7_256x32``), and the SoC puts the macros' layouts in at the
                   top.
abstract (LEF)     The outline, 3,610 signal pins, the supply pins on M8 and M9, and blockages over the whole
                   outline on M1 to M7. Written by the router's abstract writer in the SS run.
timing models      Liberty at SS, TT and FF, written from the final database with its SPEF and the functional
                   constraints without their driving cells, since the top times its own drivers into the
                   pins. Each holds setup and hold arcs at the inputs, clock-to-output
                   arcs, and the minimum and maximum clock tree path of ``clk`` and ``pclk``.
netlist            The final netlist after the ECO, with the scan chains stitched. Tap, filler and decap cells
                   and the supply connections are left out.
SPEF               Parasitics extracted on the final layout by the ECO stage. One set of RC rules serves every
                   corner.
SDC                The constraints of both modes, ``func`` and ``shift``, as the block was signed off with
                   them.
pin order          Every signal pin by edge, in order along the edge, with its layer and position, as the
                   abstract has it.
manifest           The commit and the layout run that the views were made from, and the list of view files.
================== ========================================================================================

``make views`` ends with the views' own check (``make views-check``,
``scripts/check_views.py``). The abstract must have the die's size, block
M1 to M7 and carry the supplies on M8 and M9 only. Every signal pin must be
in each timing model and in the netlist with the same direction, on the
edge that Interface, "Pin placement", gives it, and in the pin order file.
Both clocks must have their arcs at all three corners, and the manifest
must name a clean commit. Each mode's constraints are also read back with
the netlist and the SPEF alone and must give the worst slacks of the
session that wrote them. Both checks refuse typed-in bad views
(``make views-check-fails``, ``views-readback-fails``).

The abstract blocks M1 to M7 over the whole outline. M8 and M9 hold only the
block's supply straps, which are its supply pins, and leave gaps of 1.0 um
between them, so the top should route no signals across the block.

========== ====== ===================================================== ======================
edge       layer  ports                                                 span along the edge
========== ====== ===================================================== ======================
west       M4     core A (``a_``), 940 pins                             y = 70.0 to 207.9 um
north      M5     core B (``b_``), 940 pins                             x = 39.8 to 227.9 um
east       M4     core C (``c_``), 940 pins                             y = 70.0 to 207.6 um
south      M5     APB slave, ``pclk``, ``presetn``                      x = 42.1 to 102.0 um
south      M5     ``sys_``, ``m_``, ``clk``, ``rst_n``                  x = 102.1 to 197.3 um
south      M5     ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` x = 248.4 to 288.2 um
========== ====== ===================================================== ======================

Positions are from the die's lower left corner, as the abstract of mend-5
gives them.

The timing models leave out path exceptions that carry ``-through`` or
``-to``, so on the paths they cover (``scan_out`` in functional mode) a
model can be tighter than the block's constraints. The SRAMs' own Liberty is
typical only, and paths through them carry twice the cells' derate.

The SDC states every port delay against a register clock pin near the mean
clock arrival at the port registers, which it names with
``-reference_pin``. It serves flat timing of the netlist with its SPEF at
the top. Timing with the Liberty models needs no SDC of the block.

Clock
-----

One tree runs from the ``clk`` pin (south edge, x = 145.0 um) to every
``clk`` register and all 24 SRAM clock pins, and ``pclk`` has a small tree
of its own from its pin at x = 57.6 um. The ``clk`` pin loads the top's
tree with 5.7 fF at SS and 6.2 fF at FF (timing models of mend-5, ``make
model-clock``).

The top balances its flops that face the hub to the mean clock arrival at
the hub's port registers, because the port budgets count from there.

====== ================ ============= ===================== =====================
corner port registers,  port          every clock pin,      timing model, min and
       mean arrival     registers,    earliest to latest    max clock tree path,
       (ps)             farthest from (ps)                  rising, at a 20 ps
                        the mean (ps)                       slew (ps)
====== ================ ============= ===================== =====================
SS     281.7            22.3          243.1 to 307.1        227.2 and 302.5
TT     220.2            16.4          187.5 to 245.0        178.5 and 244.7
FF     188.7            13.4          158.5 to 214.5        152.5 and 215.5
====== ================ ============= ===================== =====================

The first two columns are from the whole sign-off run on mend-5
(``runs/signoff_mend5.rst``), which holds every port register within
44.45 ps (5% of the period) of the mean. The SS range of every clock pin is
the project's latency check on mend-5 (``make clock-latency``, mean of
early and late arrival), whose skew is 64.0 ps against 80 ps and whose
latest pin is at 307.1 ps against 350 ps. The TT and FF ranges come from
the same arrival script with the TT or FF cell libraries and the final
SPEF (``make clock-corners``), with a skew of 57.5 and 56.0 ps. The last
column is read from the timing models that ``make views`` writes of
mend-5 (``make model-clock``). The models index these tables by the slew
at the pin, and the top's timing reads them at its own slew. The full
latency report, per branch and per SRAM clock pin, is in
``runs/clock_latency_final6.rst`` for release 1.0, in
``runs/signoff_power5.rst`` for power-5 and in ``runs/signoff_mend5.rst``
for mend-5.

``pclk`` reaches its 71 port registers at a mean of 73.9 ps at SS, 55.8 ps at TT and 46.9 ps at FF (whole
sign-off run on mend-5).

The budgets below leave nothing for skew between the top's flops and the
mean arrival at the hub's port registers. A top flop whose clock arrives
some picoseconds after that mean loses them from its path into the hub and
gains them on its path from the hub, and an early flop does the opposite.
The minimum budgets are 0, so an early flop must also delay its data into
the hub, and a late one its capture of the hub's outputs, by its offset.
The skew among the hub's own port registers is already on the block's
side. The top may place its flops wherever its own timing with the models
allows, but every picosecond of offset from the mean comes out of the top's
share.

Port budgets
------------

========================= ================================ ========================
ports                     outside the hub, ``func``        outside the hub, ``shift``
========================= ================================ ========================
``a_``, ``b_``, ``c_``    360 ps of the 889 ps ``clk``     2 ns of the 10 ns cycle
                          cycle, in each direction
``m_``, ``sys_``          440 ps of the 889 ps cycle       2 ns of the 10 ns cycle
``apb_``                  5 ns of the 10 ns ``pclk``       2 ns of the 10 ns cycle
                          cycle
========================= ================================ ========================

Budgets count from the mean clock arrival at the port registers (Interface,
"Port timing"), not from the ``clk`` pin. The constraints take that
arrival from the layout's own tree for every corner, so a budget of 360 ps
means that an input must be stable 360 ps after the clock edge reaches the
port registers, and that an output is given to the top 360 ps before the
next such edge. The minimum delays are 0. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

``rst_n`` and ``presetn`` have no budget. Each is bounded to one period of
its synchronizer's clock and has no hold check. In functional mode
``scan_in`` is taken as static and ``scan_out`` is bounded to one ``clk``
period.

The block met its side in both modes at SS, TT and FF in the whole
sign-off run on mend-5. Its worst setup was +21.4 ps at SS, from the
``m_cdready`` input, and its worst hold +8.1 ps at FF, from a ``c_wdata``
input. From the output registers to the ports it kept at least +94.8 ps of
setup at SS and +56.3 ps of hold at FF. These margins are
the block's own and not a reserve for the top.

Resets and first access
-----------------------

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB slave. Both are
active low and asynchronous at the pins. Each passes a two-flop synchronizer
and acts as a synchronous reset, so the clocks must run during reset, and
``test_mode`` must be 0, since it holds both resets inactive. The ``clk``
domain is in reset two or three cycles after ``rst_n`` falls.

A cold start runs as follows:

1. With ``clk`` and ``pclk`` running and ``test_mode`` and ``scan_en`` at 0,
   ``rst_n`` and ``presetn`` are held low for at least three cycles of
   their own clock and then released.
2. The readies at the core and ``m_`` ports come up a few cycles after
   ``rst_n`` rises. The cores stay in reset (``x_core_rst_n`` at 0) until
   ``cores_run`` is set.
3. The first APB access may start right after ``presetn`` rises. An access
   that starts just after the ``clk`` domain leaves reset can still end
   with ``apb_pslverr`` and is then repeated. Reading ID (0x000, which
   returns 32'h544D_4831) is a good first access.
4. OFFSET and TIMEOUT are written if their reset values (offsets 0, 16 and
   32, a window of 4,096 cycles) do not suit. OFFSET can only be written
   while ``cores_run`` is 0.
5. CTRL ``cores_run`` is set. The three cores leave reset together, halted,
   and start their program each at its own offset. Only now may the cluster
   join the snoop domain.

After ``sys_reset_req`` the SoC resets the cluster and the hub together.
``presetn`` alone resets only the APB slave, and voting goes on. The exact
cycles of the first access after each reset, and what an access during a
reset returns, are given in Interface, "Where requests meet". The
registers are listed in Microarchitecture, "Registers".

Scan and test mode
------------------

=========== ============= =========== =================================================
mode        ``test_mode`` ``scan_en`` clocks
=========== ============= =========== =================================================
functional  0             0           ``clk`` at 889 ps, ``pclk`` at 10 ns, asynchronous
shift       1             1           both at 10 ns from the tester, in one phase
capture     1             0           from the tester, ``clk`` and ``pclk`` pulsed in
                                      separate capture cycles
=========== ============= =========== =================================================

The constraints have no capture mode of their own. The paths into the D
pins are timed in functional mode at 889 ps, except the crossings between
``clk`` and ``pclk``, which are not timed for hold in any mode. The
functional constraints cut hold between the two clocks, and the shift
constraints cut it from the flops that launch the crossings. A pattern that
pulses both clocks in one capture cycle can therefore capture the new value
on the far side of a crossing, for example in the ``clk`` flops fed from
the APB slave. To avoid this, capture pulses ``clk`` and ``pclk`` in
separate cycles.

``test_mode`` opens the five root clock gates and holds both synchronized
resets inactive. ``scan_en`` opens the 1,536 gates that synthesis inferred
and selects the scan input of every flop. The 24,810 flops form 16 chains,
each linked from a flop's QN to the next flop's SI. Chains 0 to 14 hold the
``clk`` flops, 1,648 or 1,649 each, and chain 15 the 79 ``pclk`` flops, so
``scan_in[15]`` and ``scan_out[15]`` count from ``pclk`` in shift. The
counts are from the floorplan and placement logs of mend-5. The SRAMs are
not on the chains, and the block holds no memory test logic.

Shift mode met setup and hold at SS, TT and FF in the whole sign-off run on
mend-5, and the scan flush on the routed netlist (``make
scan-flush``) shifts a pattern through every chain.

Supply
------

The supply pins are the straps of the top mesh on M9 and M8, which
Interface, "Supply", describes with the bump map. On M8 the pads of the
vias between the two layers belong to the pins too. The drop was judged
with one feed point for each bump, taken on the nearest M9 strap of its
rail and at most 2.6 um from the bump's centre:

====== ====== ============================================== ==============================
rail   points x (um)                                          y (um)
====== ====== ============================================== ==============================
VDD    36     10.2, 60.6, 111.0, 161.4, 211.8, 262.2         25, 75, 125, 175, 225, 275
VSS    30     29.8, 80.2, 130.6, 181.0, 231.4, 281.8         50, 100, 150, 200, 250
====== ====== ============================================== ==============================

The static drop of mend-5, judged in its whole sign-off run with those
points as ideal supplies and 163.6 mW in the block:

====== ======= ================ =========================================================
rail   limit   mend-5           worst point
====== ======= ================ =========================================================
VDD    2.5%    1.73% (12.1 mV)  a clock buffer of root gate 2 at (198.72, 112.05)
VSS    2.5%    2.40% (16.8 mV)  core B's W SRAM at (108.525, 265.272)
====== ======= ================ =========================================================

The 2.5% is counted from the bumps. Static drops add, so whatever the SoC
drops between its supply and these bumps (package, bumps and its own grid)
comes on top of the block's drop at every cell of the hub. The SoC's
budget for its own side at the hub's bumps is therefore its chip-level
limit less the block's 2.5%. For example, a chip that allows 5% a rail at
the cells leaves 2.5% to the SoC's side at these bumps. mend-5 leaves
0.77% of the block's share unused on VDD and only 0.10% on VSS, so the SoC
cannot borrow from it. At 163.6 mW and 0.7 V the block draws about
234 mA, or about 6.5 mA a VDD bump and 7.8 mA a VSS bump on average. A
different bump map, or SRAMs that draw more than their stated figures,
needs the drop judged again.

Power
-----

================================================ ========= =========== ==========================================
figure                                           idle      full load   run
================================================ ========= =========== ==========================================
standard cells, TT                               4.21 mW   39.33 mW    mend-5, ``make idle-power``
with every SRAM at its stated power              88.2 mW   123.3 mW    mend-5, ``make idle-power``, estimate
with the SRAMs' power scaled by clocked cycles    8.2 mW    111.2 mW    mend-5, ``make idle-power``, estimate
sign-off's workload, TT, ``func``                none      163.6 mW    whole sign-off run on mend-5,
                                                                       133.1 mW of it SRAMs, estimate
================================================ ========= =========== ==========================================

Idle is the cores locked with no traffic, and full load the bench's
sustained workload of one W and one R beat a cycle, not a worst case. The
runs have no cell delays, so glitch power is left out. Every figure that
includes the SRAMs rests on their stated power of 4 mW for a 64x256 macro
and 2 mW for a smaller one, or on their Liberty, and is an estimate. When
idle, only the two log SRAMs stay clocked.

Rules for the cores and the interconnect
----------------------------------------

The hub relies on rules that the cores and the SoC must keep. They are set
in Interface, "Integration rules for the cores" and "Integration rules for
the SoC". What the cores see at their ports is in "What the cores see", and
the outcome wherever two requests meet is in "Where requests meet". A core
that breaks one of its rules is flagged as faulty and dropped.

Open at hand-off
----------------

The vote latency in dual mode is a listed miss (``signoff/pending``). With
the core of the largest configured offset dropped, a voted beat reaches
``m_`` 4 + that offset less the larger voting offset cycles after the
voting cores' later copy, up to 36 cycles at offsets 0/0/32, against the
requirement's five (Interface, What the cores see). The vote latency of
release 1.2's records leaves dual mode out.

Release 1.2 is signed off: the release run on mend-5 (commit 8d0eb6d)
printed SIGNOFF PASS at the release bars, and every own check passed on the
same build (``runs/release_1_2.rst``). Its thinnest margins are hold at FF
from a ``c_wdata`` input (+8.1 ps), the VSS drop (2.40% against 2.5%) and
setup at SS from ``m_cdready`` (+21.4 ps). The SRAM clock pins lead their
writers by 18.6 to 29.7 ps at SS. Sign-off's DRC ran on 180 of the die's
900 windows and did not judge 135,313 markers in 14 rules that stock blocks
break too, 55 of them GATE.S.1 (``runs/signoff_mend5.rst``, DRC markers by
rule). In quiesce, ``m_acready`` and ``sys_reset_req`` follow the rules of
Interface, "Integration rules for the SoC", which changed with release 1.2.

Release 1.1 is signed off: the release run on power-5 (commit 26ccc4b)
printed SIGNOFF PASS at the release bars, and every own check passed on the
same build (``runs/release_1_1.rst``). Its thinnest margins are hold at FF
into an input of core B's W SRAM (+6.1 ps, an estimate, since the SRAMs'
timing views are typical only), the VSS drop (2.40% against 2.5%) and setup
at SS inside the voter (+23.1 ps). The SRAM clock pins lead their writers
by 11.2 to 28.6 ps at SS. Sign-off's DRC ran on 180 of the die's 900
windows and did not judge 132,393 markers in 14 rules that stock blocks
break too, among them 44 of GATE.S.1 in one row of power-5
(``runs/signoff_power5.rst``, DRC markers by rule).

Release 1.0 is signed off: the release run on final-6 (commit e64725b)
printed SIGNOFF PASS at the release bars, and every own check passed on the
same build. The SRAM clock pins lead their writers by 18.3 to 28.9 ps at
SS, against an aim of 25 ps; the lead is no pass criterion (specification,
Clock tree). Sign-off's DRC ran on 180 of the
die's 900 windows and did not judge 129,805 markers in 13 rules that stock
blocks break too. Its LVS traced metal and vias to the cells' pins, as the
kit has no LVS deck.
