TMR hub specification
=====================

The TMR hub sits between one cluster of three 64-bit cores and the SoC's
coherent interconnect. The three cores run the same program, each a fixed
number of cycles behind the first, and the hub makes them look like one
reliable ACE master. Every request, write beat and snoop response that
leaves the cluster is voted bitwise, two out of three, before it reaches
the interconnect, and everything that comes back is replayed to each core
at its own delay. A core that disagrees is dropped, the cluster runs on in
dual mode, and the dropped core is restored from the other two and rejoins
the vote.

The hub follows the auto-recovery delayed triple-core lockstep processor
(the reference paper, sections II and III) for the staggered core delays,
the hand-over of the lead role, the degraded dual mode and the recovery of
a core from architectural state at a pipeline flush. The paper's lead core
drove a single AHB bus and rolled memory back after its own errors. Here
the bus is coherent and nothing leaves the cluster unvoted, so no rollback
is needed.

The block is ``tmr_hub``, built flat in ASAP7 with 24 SRAM macros and about
73,000 standard cells. The ports and registers are given in the interface
page, and the cycle-level contract between the units in the
microarchitecture page.

Operation
---------

Replay in
~~~~~~~~~

The interconnect's R, B and AC beats, ``sys_irq``, the readies that the hub
grants on the five outbound channels and the halt command form one bundle
of 211 bits per cycle. The bundle is written once, in hub time, into a
delay line in each core group, and read back at that core's offset (0 to
32 cycles). So every core sees the same input sequence, cycle for cycle,
and a beat reaches all three lines whichever core asked for it. This only
works if the cores take every inbound beat in the cycle it is presented,
which is an integration rule: ``x_rready``, ``x_bready`` and ``x_acready``
stay at 1 whenever a core is out of reset.

Collect out and vote
~~~~~~~~~~~~~~~~~~~~

A core's AW, AR, W, CR and CD beats enter that core's skew buffer, one FIFO
per channel. Because the inputs are the same, beat *k* of a channel arrives
from core *i* exactly offset(*i*) cycles after the lead's, so each FIFO
releases its head at its arrival plus the latest offset minus its own. The
three copies then leave their three edges of the die in the same cycle.
The voter forms the bitwise majority and a disagreement flag per core in
one cycle. A silent core or one with an extra beat shows as a valid bit
that differs. RACK and WACK are voted the same way, as one-bit channels.

For example, with offsets 0/16/32 a write beat sent by core A in cycle 100
is held 32 cycles, B's copy (cycle 116) 16 cycles and C's (cycle 132) none,
and all three are released in cycle 134. The voted beat is at ``m_wdata`` in
cycle 136.

Egress and credits
~~~~~~~~~~~~~~~~~~

When the interconnect holds a ready low, a stall is sent to the three edges
with equal latency, and a three-entry skid behind the vote takes the beats
already released. Channels stall independently, so a snoop response never
waits behind a write. The hub grants a channel's ready to the cores only
while fewer than 48 grants are outstanding. Each grant is returned once, at
the vote slot of the latest configured offset: at once when the majority
shows no beat, otherwise when the voted beat leaves the skew buffers.

Tracker
~~~~~~~

Every voted AR and AW takes an entry in a table of ``TRACKER_ENTRIES``
(24), reserved before the beat enters its ``m_`` output register. The entry is
freed when the last R beat or the B beat enters the inbound bundle. Snoops
take entries from a separate pool of eight, held from AC acceptance until
the voted CR, or the last CD beat when the CR promised data. ``m_acready``
depends on the snoop pool alone. An entry older than the programmed window
times out.

Modes
~~~~~

The hub starts in triple mode. A disagreement drops the flagged core and
logs it, and the hub enters dual mode, where a beat is issued only if both
copies agree. If the dropped core was the lead, the lead role moves to the
surviving core with the smaller offset. The lead is reported in STATUS and
changes no counter, because the tracker allocates at the vote and credits
return at the latest slot. A second disagreement, or a timeout in dual mode,
quiesces the ``m_`` port: no new AR or AW, snoops taken only while a read
or write is open, open W bursts completed with strobes 0 from the failed
beat on, promised CD bursts finished, open snoops answered with CR error,
owed RACKs and WACKs driven, R and B accepted and discarded. Then
``sys_reset_req`` is asserted.

Resynchronization
~~~~~~~~~~~~~~~~~

With resynchronization enabled, dual mode starts a resync at once. The
halt command enters the bundle, so both majority cores halt at the same
instruction boundary, and the dropped core is reset and comes up halted.
Once the transaction table is empty and every acknowledgement is voted,
snoops are held off, the delay lines drain, and the two majority cores are
set to the larger of their two offsets, so snoops and state reads reach both
in the same cycle. Snoops are accepted again, and the state engine copies
2,240 state beats: 64 of architectural registers, 128 of L1 tags and states
and 2,048 of L1 data. Each beat is read from both majority cores, compared,
staged in four 128x64 SRAMs and written into the dropped core. Sets that a
snoop touched after or while they were read are copied again in a final
pass with snoops held off. The offsets are then restored, and the release
is replayed, so the three cores restart at the same instruction with their
configured stagger.

Clocks, modes and resets
------------------------

=========== ========= ================================================= ==================
clock       port      period                                            domain
=========== ========= ================================================= ==================
``clk``     ``clk``   889 ps (1.125 GHz) at SS, 0.63 V, 100 C            all but the APB slave
``pclk``    ``pclk``  10 ns, asynchronous to ``clk``                    APB slave
=========== ========= ================================================= ==================

In functional mode (``func``) ``test_mode`` and ``scan_en`` are 0. In scan
shift (``shift``) both are 1 and both clocks run at 10 ns. Timing is checked
at the kit's SS, TT and FF corners with 27 ps setup and 8 ps hold
uncertainty, 5% derates on cells and nets, and 10% on the SRAMs, whose
timing view is typical only.

``rst_n`` and ``presetn`` are asynchronous at the pins. Each passes a
two-flop synchronizer and reaches the logic as a synchronous reset, because
no ASAP7 scan flop has an asynchronous reset. ``test_mode`` holds the
synchronized resets inactive during shift. The only crossings between
``clk`` and ``pclk`` are the APB request and acknowledge levels, each
through a two-flop synchronizer, with the request and response data held
stable while the level is up.

Sizes and margins
-----------------

Delay line. The line must hold the 32-cycle offset, the line latency and
the pairing of two bundles a word: 32 + 6 + 2 = 40 bundles, against 128 in
two 64x256 SRAMs (two 256-bit bundle slots a word).

Skew FIFOs. A grant given at hub time *t* returns at the vote slot of the
latest offset, 6 (line) + 32 (offset) + 2 (port register and head) = 40
cycles later, plus up to two cycles of voter pipeline for a voted beat. At
one grant a cycle about 42 grants are outstanding, below the 48 that the
FIFOs hold, so one beat a cycle is sustained at the largest offset
(18 GB/s at 16 bytes and 1.125 GHz).

Vote latency. The latest copy of a beat passes the port register, the FIFO
head, the transport register at the voter and the ``m_`` output register: four
cycles, one under the five allowed. A W beat released in the same cycle as
its burst's AW waits one cycle more, because W never goes ahead of its AW
at the ``m_`` port, and so does a CD beat released with its CR. In dual
mode without the core of the largest offset, a beat still waits for that
offset's slot and misses the five cycles (Interface, What the cores see).
About 1,360 bits (AW 83, AR 83, W 145,
CR 5, CD 129, RACK and WACK, with valids, from three cores) meet at the
voter.

Tracker. A read holds its entry from issue until its last R beat enters the
bundle, about the interconnect's latency plus the burst, and a write until
its B. In the workload run, with one four-beat read and one four-beat
write every four cycles, at most 23 reads and writes are open. With 16 or
20 entries the voted AR and AW beats wait for an entry and the vote latency
reaches 27 and 11 cycles, so ``TRACKER_ENTRIES`` stays at 24 although a
smaller table would bring the cell count nearer the first estimate of
50,000.

Cell count. The first estimate of 50,000 cells was made before the RTL.
The planned size is that of the frozen netlist: 72,845 cells, 24,795 of
them flops, 1,541 clock gates and the 24 SRAMs, against the limit of
100,000. The core groups hold two thirds of the flops
(``flow/count_cells.py`` on the synthesized netlist).

===================  ======
unit                 flops
===================  ======
core group A          5,501
core group B          5,501
core group C          5,501
voter                 3,461
state engine          2,569
tracker                 731
registers block         712
ingress                 664
APB slave               123
mode control             28
reset synchronizers       4
total                24,795
===================  ======

Resynchronization budget. From the halt request: the halt reaching the
core with offset 32 and 16 cycles for it to halt (the testbench's core
model), about 57 cycles; the drain with the snoop settle and the line wait,
about 44; equalizing, 8; 2,240 beats at one a cycle; the final pass and
pipeline, about 11; the restore wait, 40; and the release reaching the
core with offset 32, 39. Without snoops that is 2,438 cycles at the most,
and the testbench measures 2,422 (offsets 0/16/32, core A dropped), against
the 2,500 allowed. Every set that a snoop marks adds 18 cycles, and a final
pass that copies any set about 20 more. Snoops still open when the final
pass begins add their wait, for which no figure is given.

Floorplan
---------

The core area follows from 53% starting utilization, counted as cells plus
macros over the core. The macros take 30,157 um2 (18 x 33.25 x 46.8 um,
4 x 16.72 x 21.6 um and 2 x 8.36 x 42.0 um), and the synthesized cells
about 12,000 um2, so the core is about 283 um square.

RTL freeze. The RTL is frozen with the commit that pins the outline in
the flow's settings. From then on an RTL change needs a reason from a
report, a review or a failing test, and is recorded with it in ``runs/``.
Three such changes came after the freeze: load enables on the core groups'
payload registers, because the idle-power check read 22.2% of full load on
the first routed layout (``runs/idle_power.rst``); clock gates on the
registers block and the grant history for release 1.1's power
(``runs/power_recovery.rst``); and the mends of nine function faults seen at
the ports for release 1.2, each for a run that failed on release 1.1's RTL
(``runs/function_faults.rst``).
The frozen netlist has 12,269 um2 of cells, so at 53% the core is
282.906 x 282.960 um (1,048 rows of 5,239 sites) and the die, with its
5.4 um margin, 293.706 x 293.760 um, an aspect ratio of 1.0002.

Each core's six 64x256 SRAMs sit against its own edge next to its pins:
core A in two columns on the west, core C in two columns on the east, core
B in three pairs along the north, turned so their clock pins face south.
SRAMs stand in facing pairs whose pin edges share a datapath channel of at
least 20 um. Only R0, MX, MY and R180 are used, so the M4 pins stay
horizontal. The state engine and its four 128x64 SRAMs are in the centre,
the voter, ingress and clock root at the south centre beside the ``m_`` pins,
and the APB block with the two 256x32 log SRAMs in the south-west corner
beside the APB pins. Signals route on M1 to M7, and M8 and M9 carry power.

Each core edge carries 940 pins, on M4 on the west and east edges and on
M5 on the north edge (48 nm pitch on both). Core A's and core C's pins span
about 138 um of their edges, three tracks a pin, and core B's about 188 um,
four tracks a pin (the abstract of final-5).

Clock tree
----------

One tree runs from the ``clk`` pin on the south edge to every ``clk`` flop
and all 24 SRAM clock pins. Five clock gates sit at the root: one for each
core group, one for the state engine and one for the tracker. The port
registers, voter, ingress, mode control and registers block are on the
free-running branch. Port registers that carry payload load only with their
handshake or valid, so synthesis gives them clock gates too, and with no
traffic the free-running branch clocks little more than the valids, the
readies and the counters of the registers block. The core-group gates open together in the cycle before
an inbound event is written and whenever a port register holds a valid
beat, and a group's gate closes only after its offset plus the line latency
with its FIFOs empty. Every root gate is open during reset and in shift.
Payload registers elsewhere use gates that synthesis infers.

The tree's buffers and the five root gates are SLVT, and the trunks run on
M5 to M7 with a non-default rule. A 300 um trunk in RVT at SS alone takes
most of the 350 ps insertion budget, and the same tree in LVT reached
360.7 ps (``runs/clock_insertion.rst``). The tree is about 1% of the
cells, far inside the 25% allowed in SLVT.

The SRAM clock pins (25 fF each) get their own final buffers and are
clocked ahead of the registers that write them, aiming at 25 ps at SS (set
at the clock tree stage and tuned again in the ECO, on the routed tree).
The clock tree stage taps each buffer from a net of the SRAM's branch whose
driver lies within 120 um; where none of those comes within 8 ps of the
aim, nets that pass within 120 um are weighed too
(``runs/power_recovery.rst``, The delay-line pair's tap).
The lead is measured at SS, and it is smaller at TT and FF. It pays for
part of the SRAM's 50 ps input hold (63 ps with derate and uncertainty),
and each input's own path and the hold repair pay the rest, so the hold
buffers an input needs differ by SRAM.

The first plan held every SRAM pin to a window of 20 to 30 ps, on the
premise that such a lead bounds the hold buffers at two an input. The
routed final-6 layout did not bear that out (``runs/sram_clock_lead.rst``).
FIFO SRAMs with leads inside the window need up to four hold buffers on
one input bit, while core C's delay-line pair, at 18.3 and 18.6 ps, needs
none and keeps 31.9 ps of hold at FF. The window is therefore no pass
criterion. The lead is reported for every SRAM pin, and what it serves is
judged where it is decided: hold and setup at every SRAM pin by sign-off
at every corner, the hold buffers by the 10% target, and each SRAM pin's
insertion and skew by the latency check. The latency check also fails an
SRAM pin whose lead is 0 ps or less, because the tap design never clocks a
macro at or after its writers, so such a pin means a broken tap. On final-6
the leads range from 18.3 to 28.9 ps, the inputs keep at least 55.1 ps of
setup at SS and the read paths at least 416 ps (``make sram-inputs``).
On power-5, the release 1.1 layout, they range from 11.2 to 28.6 ps, and
the inputs keep at least 77.3 ps and the read paths at least 453.8 ps. On
mend-5, the release 1.2 layout, they range from 18.6 to 29.7 ps, and the
inputs keep at least 17.4 ps and the read paths at least 415.8 ps.
Skew is held to 80 ps and insertion to 350 ps at SS, per branch and per
macro. ``pclk`` has a small tree of its own.

Power and scan
--------------

Rails follow the rows on M1 and M2, M5 straps cover the SRAMs' M4 supply
pins, M6 and M7 straps stay sparse for routing, and M8 and M9 form the top
mesh. The block is fed at the SoC's bump sites, one each rail every 50 um.
Static drop is held to 2.5% per rail with 4 mW per 64x256 SRAM and 2 mW per
smaller one. Since the first drop analysis (8.7% with M8 and M9 straps of
1.6 um every 25 um), the mesh has straps of 1.8 um every 5.6 um on both
layers, and the two log SRAMs, furthest from a ground bump, have M7 straps
every 2.7 um over them; the supply pins are given in the interface's
Supply section.

Sixteen scan chains are stitched by location after placement, with the
``pclk`` flops on chains of their own and no chain ending on a
synchronizer's first stage. Hold buffers stay under 10% of cell area, SLVT
cells under 25% of cells, and idle standard-cell power (cores locked, no
traffic) under 15% of full load.

Power targets of release 1.1
----------------------------

Release 1.1 keeps the function, outline and pins of release 1.0 and lowers
the standard-cell power, idle first, because the spacecraft's budget counts
idle power and the hub spends most of its life locked and quiet. The
figures are at TT, from the testbench's ``idle`` and ``workload`` runs on
the final netlist (``make idle-power``), and they are estimates like every
power figure here.

=================================  ===========================  ===========================  ===========================
figure                             release 1.1 target           release 1.0 (final-6)        release 1.1 (power-5)
=================================  ===========================  ===========================  ===========================
idle standard-cell power           at most 4.7 mW               5.89 mW                      4.16 mW
full-load standard-cell power      at most 44.07 mW             44.07 mW                     42.56 mW
idle share of full load            at most 15%                  13.4%                        9.8%
leakage                            reported by class and unit   ``runs/power_recovery.rst``  ``runs/power_recovery.rst``
=================================  ===========================  ===========================  ===========================

The measured figures are those of each release run (``runs/release_1_0.rst``,
``runs/release_1_1.rst``).

Every target of release 1.0 still holds. These targets are the project's
own and sit in ``make idle-power``, not in the sign-off limits.

In the registers block the counters, log slots, log pointers and settings
change only on an event, a pending slot, a log read or a register request,
so they are clocked through a gate that opens only then. The ingress's
grant history is clocked only while a change of grant is still moving
through it, which it tracks with a count of the entries known to be equal.
Both gates are forced open in shift and during reset.

Verification
------------

The testbench has three core models that run one program from one seed,
an interconnect model with memory, snoops and a protocol checker, an APB
master, and error injection on any core's outputs or state reads. The
reference model in ``model/`` predicts every voted beat, the flags and the
mode sequence, and the testbench checks the ``m_`` port against it. Two Murphi
models check the protocol: a message model of voting, lead hand-over, dual
mode, resynchronization with snoops and quiesce, and a cycle model of the
state engine's pipeline with its re-copy map. The runs and what they check
are listed in the verification page.
