Microarchitecture
=================

This page fixes how the units of ``tmr_hub`` talk to each other, cycle by
cycle. Widths, channel numbers and beat formats are in ``rtl/hub_pkg.sv``,
and the unit ports are the ones that ``rtl/tmr_hub.sv`` connects.

Cycle convention
----------------

Cycle *n* is the time between clock edge *n* and edge *n+1*. A register
loaded at edge *n* shows its new value during cycle *n*. "Signal X in cycle
*n* causes Y in cycle *n+1*" means that Y is a register loaded from X.

Clock branches
--------------

``clk`` reaches the port registers of the core groups, the voter, the
ingress, the mode control and the registers block directly. Five root gates
(``clock_gate``) feed the three core groups, the tracker and the state
engine. The enable of a gate, computed in cycle *n*, decides whether edge
*n+1* reaches the gated unit. The mode control forms every enable:

================ ==================================================================
gate             enable in cycle *n*
================ ==================================================================
core group *i*   ``inbound_wake`` or the group's ``clock_request`` or reset active
tracker          the tracker's ``clock_request`` or reset active
state engine     the engine's ``clock_request`` or reset active
================ ==================================================================

A gated unit raises ``clock_request`` combinationally whenever it holds work
or sees an input event in the current cycle, so that the edge that takes
the event is passed. Every output of a gated unit that a free-running unit
reads must be idle (valid bits 0) whenever its gate can close. The test
enable of every gate is ``test_mode``.

Resets
------

``rst_n`` and ``presetn`` pass through ``sync_2ff`` and reach the units as
synchronous active-low resets (``hub_rst_n``, ``apb_rst_n``). In shift,
``test_mode`` holds both inactive. Every gate is open while the reset is
active. Control registers have a reset, and payload registers have none.
While the reset is active every ready and valid towards a core or the
interconnect is 0 and every ``x_core_rst_n`` is 0.

Inbound path
------------

The ingress registers the ``m_`` R, B and AC channels and ``sys_irq`` at the pins
and forms one ``bundle_t`` per cycle in its bundle register. ``m_rready``
and ``m_bready`` are 1 out of reset. ``m_acready`` is 1 when the snoop pool
has a free entry and the state engine does not hold snoops off
(``ac_hold``). In quiesce it is also 0 once the read and write table is
empty (``rw_empty``).

Bundle timing. The bundle register holds bundle *t* in cycle *t*. Every core
group writes it into its delay line at edge *t+1*. Core *i* sees the content
of bundle *t* at its port (``x_rvalid``, ``x_r*``, ``x_bvalid``, ``x_acvalid``,
``x_irq``, the five readies and ``x_halt_req``) during cycle
*t* + ``LINE_LATENCY`` + offset\ :sub:`i`. ``LINE_LATENCY`` is 6 and does not
depend on the offset.

``bundle_event`` is 1 in cycle *t* when bundle *t* carries an R, B or AC beat,
or its ``irq``, ``grant`` or ``halt`` field differs from bundle *t-1*.
``wake`` equals ``bundle_event`` and opens all three core-group gates for
edge *t+1*. A group keeps its clock for ``LINE_LATENCY`` + ``MAX_OFFSET`` + 2
cycles (40) after every event, whatever its own offset. When the clock
stops, every slot that any offset can read holds the current bundle, so an
offset raised later (``equalize_offsets``, or an OFFSET write while
``cores_run`` is 0) never reads a bundle from before the stop.
Grants do not change while a channel is idle, so idle bundles carry no event.

In quiesce, R and B beats are accepted and left out of the bundle, and AC
beats are accepted, given a snoop entry, and left out of the bundle.

``m_acready`` is a register. A snoop accepted at the pins in cycle *c* is an
``ac_event`` in cycle *c+2* and shows in the tracker's registered flags from
*c+3*, so up to three accepted snoops are not yet counted when the ingress
decides. The tracker therefore raises ``snoop_full`` with five of its eight
entries taken, and the pool can never overflow.

Events to other units, all in the cycle the bundle register holds the beat:
``r_last_event`` with ``r_last_id`` for an R beat with ``rlast``, ``b_event``
with ``b_id``, ``ac_event`` with ``ac_event_addr``. ``rack_owed_inc`` and
``wack_owed_inc`` pulse for every accepted R last and B beat, in or out of
the bundle.

Credits and grants
------------------

The ingress keeps one counter of outstanding grants for each of AW, AR, W,
CR and CD. A grant is the channel's bit in ``bundle.grant``; it counts once
for every cycle in which it is 1. The counter falls by one in each of these
cases, and a grant is given in the next bundle only while the counter is
below ``FIFO_DEPTH`` (48):

* ``credit_return[ch]`` from the voter (a voted beat taken from the skew
  buffers);
* the empty-slot return: in cycle *t* + ``LINE_LATENCY`` + ``SLOT_DELAY`` +
  ``latest_offset``, bundle *t* had the grant, and the majority of the voting
  cores (both in dual mode) show ``slot_beat[ch]`` = 0.

The ingress keeps the grant bits of the last ``LINE_LATENCY`` + ``SLOT_DELAY``
+ ``MAX_OFFSET`` + 1 bundles in a shift register on the free-running clock,
so empty slots are returned also while the core groups are gated. AR and AW
are not granted while the tracker reports ``rw_full``. Each grant is returned
exactly once, and a lead handover changes no counter. A change of
``latest_offset`` would move the tap, so the ingress stops granting for 41
cycles, until every grant of the old alignment has returned, and then moves
the tap. This happens only while the cores are held in reset.

Core group
----------

Port registers on ``clk`` take every core output (``core_out_t``) and drive
every core input (``core_in_t``). The delay line is two ``sram_64x256`` with
two bundles a word. The skew buffer has one FIFO for each outbound channel.
AW, AR, W data and CD data each use one ``sram_64x256`` with two beats a
word. W strobes and last, CR, and CD last sit in 48-entry flop arrays on
the same pointers. RACK and WACK have a schedule and no payload.

Release schedule. A beat is taken at core *i*'s port in cycle *c*
(valid and the replayed ready both 1) and is in the port register in cycle
*c+1*. With ``wait`` = ``latest_offset`` - ``offset``, the group shows
``slot_beat[ch]`` = 1 in cycle *c* + 2 + ``wait``, whether the channel is
stalled or not. The beat is released in ``released`` (valid bit and
payload, from a register) in the first cycle *n* >= *c* + 2 + ``wait`` in
which all older beats of the channel are released and ``stall[ch]`` was 0
in cycle *n-1*. Healthy cores therefore release the copies of a beat in the
same cycle. A beat with a wait shorter than the SRAM round trip never
waits for the SRAM: the newest and the next beats of each FIFO are kept in
flops, a beat enters the SRAM only with at least five beats ahead of it,
and the head prefetches up to four.

Inbound checks. ``ready_fault`` is 1 for one cycle when the group presented
an R, B or AC beat and the core's matching ready was 0, while the core was
out of reset.

Readies and valids towards the core, and ``x_st_req_valid``, are 0 while
``core_reset_n`` is 0. ``x_irq`` and ``x_halt_req`` are not masked, so a core
leaving reset during a resync already sees its halt request.

``flush`` empties every FIFO and schedule and drops beats from the port,
while the delay line runs on. ``empty`` is 1 when every FIFO, schedule and
the port register's valid bits are empty. ``halted``, ``state_req_ready``,
``state_rsp_valid`` and ``state_rsp_rdata`` are the port's values one cycle
later, and ``state_req`` reaches the port one cycle after the engine drives
it. ``x_core_rst_n`` is ``core_reset_n`` one cycle later.

Voter and egress
----------------

The voter registers the three ``released`` copies in its transport
registers (cycle *n+1*), votes in one cycle, and loads the ``m_`` output
registers (cycle *n+2*). The latest copy of a beat therefore reaches the
``m_`` port four cycles after it was at its core port. A slot is released
at ``latest_offset`` in every mode, so in dual mode with the dropped core at
the largest offset a beat reaches the ``m_`` port 4 + ``latest_offset`` minus
the larger voting offset cycles after the later voting copy (20 cycles at
offsets 0/16/32 with core C dropped), which misses the requirement's five
cycles.

Vote. In triple mode the beat is the bitwise majority, and a core is
flagged in ``disagree`` when its valid bit or payload differs from the
majority. In dual mode the beat is issued only when both voting copies agree
in valid bit and payload; otherwise both voting cores are flagged. A dropped
core's copy is never looked at. A core flagged in triple mode leaves the
vote in the next cycle, before the mode control has dropped it, so a core
whose stream has slipped is flagged once and not again on its next beat. ``disagree_channel`` and ``disagree_id`` give
the lowest-numbered disagreeing channel and its ID (AW and AR), else 0.
``disagree``, ``disagree_channel`` and ``disagree_id`` are registered and
show in cycle *n+2* for copies released in cycle *n*.
``credit_return[ch]`` pulses in cycle *n+2* for every voted beat of a
granted channel, also in quiesce. ``voted[ch]`` pulses in the cycle after
every ``m_`` handshake.

Order at the ``m_`` port. A W beat enters the ``m_`` W register only after the AW
of its burst has entered the ``m_`` AW register, and a CD beat only after the
CR that promised it. A W beat released together with its AW therefore
reaches the pin five cycles after its latest copy was at its core port, one
more than other beats and within the five allowed. The counts of open
bursts then never go negative, which the quiesce needs.

Egress stall. Each of AW, AR, W, CR and CD has a three-entry skid behind the
vote. ``stall[ch]`` is a register, sent to the three groups on equal wires.
A release reaches the vote two cycles after it leaves the groups, so the
beats released in the last two cycles arrive whatever the stall says.
``stall`` rises for the next cycle only when the skid's count, those beats
and one more would exceed three. The skid therefore never holds more than
three, and a W beat that waits one cycle for its AW holds the cores for one
cycle only. ``stall`` is 0 during reset and in quiesce. AR and
AW also stall when no tracker entry can be reserved. A voted AR or AW enters
its ``m_`` output register only with an entry reserved: ``ar_alloc`` (and
``aw_alloc``) pulses in the first cycle the beat is in the output register.
The tracker's flags count every allocation up to the previous cycle, so the
voter subtracts the pulses of the current cycle before it loads. AR and AW
each load in every cycle while two entries remain after the allocations in
flight. With one entry left, AR and AW take turns. ``m_*valid`` never
falls before its ready.

Acknowledgements. The voter counts RACKs and WACKs owed (``rack_owed_inc``,
``wack_owed_inc`` up, a voted ``m_rack`` or ``m_wack`` down).
``acks_settled`` is 1 when both counts are 0. ``egress_idle`` is 1 when the
AR, AW and W skids and output registers are empty and no W burst is open.

Quiesce. From ``quiesce``, the voter issues no AR or AW and ignores the
cores' copies. It completes every open W burst with ``m_wstrb`` 0 (it knows
each burst's length from the AW it issued), finishes every CD burst whose
CR promised data (four beats, data 0), answers each snoop that has no CR
yet (``snoops_awaiting_cr``) with CR error (``crresp`` = 5'b00010) and no
data, and drives every owed ``m_rack`` and ``m_wack``. A vote that flags two
cores always quiesces, but ``quiesce`` arrives two cycles after it, so the
voter registers such a vote and stops issue from the next cycle
(``stop_issue``). From then the skids drop their beats. AR, AW and CR beats
waiting in a skid are discarded, and the snoop of a discarded CR gets CR
error. W and CD beats waiting there are replaced in their bursts by
strobe-0 and zero-data beats like every later beat, so a cut burst keeps
its length and its last bit. A beat already in an ``m_`` output register is
issued: an AW there has its burst filled with strobes 0, the R of an AR
there is accepted and discarded, and a CR with data there has its CD burst
completed with zero data. In quiesce the ingress still takes snoops while
a read or write is open, because the interconnect may hold a response
until this cluster has answered a snoop, and it stops once the table is
empty. It registers ``snoops_arriving``, which
is 1 while a snoop taken at the pins may not yet be counted in
``snoops_awaiting_cr``. ``quiesce_done`` is 1 when nothing is owed, no
snoop is arriving and every ``m_`` output register is empty.

Tracker
-------

A table of ``TRACKER_ENTRIES`` read and write entries is allocated by
``ar_alloc`` and ``aw_alloc`` and freed by ``r_last_event`` and
``b_event``, matched by ID and kind to the oldest such entry. A separate pool
of ``SNOOP_ENTRIES`` snoop entries is allocated by ``ac_event``, in order,
and freed when the snoop's CR is issued without data, or at its last CD
beat (``cr_issued`` with ``cr_with_data``, ``cd_last_issued``).
``snoop_open`` and ``snoop_set`` (address bits 12 to 6) give the state
engine every open snoop. ``rw_free_one`` to ``rw_free_four`` (one to four
entries free) are registered and count allocations up to the previous
cycle. ``rw_full`` is 1 when no entry is free.

Timeouts. Every entry ages while valid. A shared prescaler ticks every
ceil(``timeout_window``/8) cycles, and an entry times out after nine ticks,
so a timeout comes after the window and at most about an eighth of it
later. For a window of 8 or less, 0 included, the prescaler ticks every
cycle, so an entry then times out after nine cycles. A timeout raises
``timeout`` for one cycle with its kind (0 read, 1 write, 2 snoop) and ID
(0 for a snoop). The entry times out once and is kept until its own
response, CR or last CD beat frees it, because the interconnect still owes
that response. An entry whose response never comes stays taken until reset,
so the table has one entry fewer and a drain or ``sys_reset_req`` waits for
it. A new window applies at once: the prescaler is cut to the new period
when it holds more, and an entry already aging keeps the ticks it has seen
and times out after the rest at the new rate. The voter may send
a snoop's last CD beat before its CR, and the tracker keeps such early CD
beats for the next CR with data. A core that alone misses a beat is caught by the vote first,
so a timeout means that the majority or the interconnect is missing.

Modes
-----

=========== ================================ =====================================
mode        entered                          left
=========== ================================ =====================================
triple      reset, end of a resync           one voting core flagged
dual        one core flagged in triple       resync start, or any flag or timeout
resync      dual with resync enabled         ``resync_done``, or any flag
quiesce     a second flag, a flag on two     reset only
            cores at once, a timeout in
            dual or resync, a state mismatch
=========== ================================ =====================================

A flag is a voting core's bit in ``disagree`` or ``ready_fault``. In
triple mode a timeout sets ``sys_error`` (sticky until reset) and the mode
is kept. ``sys_reset_req`` follows ``quiesce_done`` and stays until reset.
The lead is the voting core with the smallest configured offset, the lowest
index first. The dropped core's group is flushed from the drop to
``resync_done``, and all three groups are flushed in quiesce. A flag in
triple mode goes to dual for one cycle and then to resync with
``resync_start`` when ``resync_enable`` is 1; dual mode also starts a resync
when ``resync_enable`` is set later. A timeout together with one flag in
triple mode sets ``sys_error`` and enters dual mode. A flag in the cycle of
``resync_done`` quiesces. ``sys_reset_req`` waits for ``quiesce_done`` and
for the read and write table to be empty, so the interconnect's last R and
B have arrived, those of timed-out transactions included. Cores stay in reset (``x_core_rst_n`` 0) until the
``cores_run`` setting is 1. The bundle's ``halt`` bit is 1 while
``cores_run`` is 0, so the three cores leave reset together but halted, and
the fall of ``halt`` reaches each core at its own offset: the cores start
their program staggered exactly as they will run.

Offsets. ``offset[i]`` is the configured offset, except while the state
engine sets ``equalize_offsets``: the two voting cores then both take the
larger of their two offsets. ``latest_offset`` is the largest configured
offset of all three cores, so equalizing never changes it and credits stay
aligned.

Resynchronization
-----------------

The state engine runs these phases, and any flag from the vote ends the
resync in quiesce. In quiesce, or after a state mismatch, the engine stops
for good: it sends no more requests, keeps the cores halted and clears
``ac_hold`` so that the voter can answer snoops. The dropped core is chosen
once, at ``resync_start``, and writes to it also wait for its ``halted``.
A tag beat counts as read in the cycle its request goes out, and a snoop
accepted in that cycle marks the set. The two voting cores may answer with
different latencies; an eight-beat queue lines the answers up. The length
of a resync, and what marked sets and open snoops add to it, is derived in
the specification, "Sizes and margins".

1. Halt. ``halt`` is set in the bundle. The dropped core is held in reset
   (``dropped_core_reset``) for ``LINE_LATENCY`` + ``MAX_OFFSET`` + 2 cycles,
   so it leaves reset already seeing ``x_halt_req``.
2. Drain. The engine waits until the dropped core's reset has ended and
   both voting cores are halted, the read and write table is empty,
   ``acks_settled`` and ``egress_idle``. By the end of that reset the halt
   has reached every core, so a halted report left from the last resync's
   release is not taken. Snoops are
   still accepted. Then it sets ``ac_hold`` and waits until the snoop pool
   is empty and both voting groups are ``empty``, then
   ``LINE_LATENCY`` + ``MAX_OFFSET`` + 2 more cycles.
3. Equalize. ``equalize_offsets`` is set, and after ``LINE_LATENCY`` + 2
   cycles ``ac_hold`` is cleared. Snoops now reach both voting cores in the
   same cycle.
4. Copy. For each state beat 0 to 2,239 the engine reads both voting cores,
   compares the two words (a difference is ``state_mismatch``), stages the
   word in the 256-beat FIFO of four ``sram_128x64``, and writes it to the
   dropped core. A set is marked in the 128-bit re-copy map when a snoop to
   it is accepted after its tag beat was read, or when its tag beat is read
   while a snoop to it is open.
5. Final pass. The engine sets ``ac_hold``, waits three cycles for snoops
   already accepted to show, then waits until no snoop is open and both
   voting groups are empty, and copies every marked set again (its tag beat
   and 16 data beats). Setting the hold first avoids a race with a snoop
   accepted while the engine checks.
6. Restore and release. ``equalize_offsets`` is cleared, and after
   ``LINE_LATENCY`` + ``MAX_OFFSET`` + 2 cycles ``halt`` is cleared in the
   bundle and ``resync_done`` pulses. The mode control returns to triple
   mode and stops the flush in that cycle, and ``ac_hold`` is cleared.

State beats: 0 to 63 architectural registers, 64 + *s* the tags and states
of set *s*, 192 + 16 *s* + *k* data beat *k* of set *s*.

State port rule. A request is taken in every cycle ``x_st_req_valid`` is 1,
and the hub sends one only if ``x_st_req_ready`` was 1 two cycles before,
because requests go to a core only while its registered ``state_req_ready``
is 1. The core must keep ``st_req_ready`` at 1 from when it reports halted
until ``x_halt_req`` falls, and it answers reads in order with
``st_rsp_valid``, with no backpressure.

Registers
---------

The APB slave turns each access into one request to the registers block
over a four-phase handshake. Unmapped addresses, writes to read-only
registers, writes with ``apb_pstrb`` other than 4'hF and every access while
the ``clk`` domain is in reset complete with ``apb_pslverr`` and read data 0.

=========== ======== ====== =========================================================
address     name     access fields
=========== ======== ====== =========================================================
0x000       ID       RO     32'h544D_4831
0x004       CTRL     RW     [0] cores_run (reset 0), [1] resync_enable (reset 1)
0x008       OFFSET   RW     [5:0] core A, [13:8] core B, [21:16] core C (reset 0, 16, 32)
0x00C       TIMEOUT  RW     [15:0] timeout window in cycles (reset 4096)
0x010       STATUS   RO     [1:0] mode, [6:4] vote mask, [9:8] lead, [12] sys_reset_req,
                            [13] sys_error
0x014       RESYNCS  RO     [15:0] completed resyncs
0x018       VOTES    RO     [31:0] voted beats: every handshake at the ``m_`` port on AW,
                            AR, W, CR and CD and every ``m_rack`` and ``m_wack`` pulse,
                            the quiesce's own beats included
0x020       FLAGS    RO     16-bit count at 0x020 + 4 (8 core + ch), core 0 A, 1 B,
                            2 C, ch 0 AW, 1 AR, 2 W, 3 CR, 4 CD, 5 RACK, 6 WACK,
                            7 inbound-ready faults
0x080       TIMEOUTS RO     [15:0] timeouts
0x100       LOGSTAT  RO     [8:0] entries held, [31:16] entries dropped
0x104       LOGLO    RO     low word of the oldest entry
0x108       LOGHI    RO     high word of the oldest entry; the read removes it
=========== ======== ====== =========================================================

Clearing ``cores_run`` resets the three cores at once. It may be cleared
only with no transaction, snoop or resynchronization open. Then OFFSET may
be written and ``cores_run`` set again. With a transaction, snoop or
resynchronization open the outcome is undefined. A core can then be flagged
for a disagreement that no core made, and an acknowledgement can be lost.

A write to OFFSET while ``cores_run`` is 1, or with an offset above 32,
completes with ``apb_pslverr`` and changes nothing. Unused bits of CTRL,
OFFSET and TIMEOUT are ignored on write. Unaligned addresses are unmapped.
Counters saturate. FLAGS counts every flag, voting core or not. Every core
flagged by the vote in a cycle counts once, on the lowest channel flagged in
that cycle, so a core flagged on several channels counts on the lowest of
them. An inbound-ready fault counts on channel 7 besides.

STATUS fields:

============= ====== =====================================================
field         bits   values
============= ====== =====================================================
mode          [1:0]  0 triple, 1 dual, 2 resync, 3 quiesce
vote mask     [6:4]  1 for a voting core: bit 4 core A, bit 5 B, bit 6 C
lead          [9:8]  0 core A, 1 core B, 2 core C
sys_reset_req [12]   the port's value
sys_error     [13]   the port's value
============= ====== =====================================================

In quiesce the vote mask keeps its last value, and so does the lead unless
OFFSET is written.

Log. The log holds 256 entries. Each kind of event (vote disagreement,
inbound-ready fault of a voting core, timeout, state mismatch) has one
slot, and one entry a cycle is written, oldest first, ties in that order.
An event whose slot is still full, and any event while the log is full, is
dropped and counted in LOGSTAT[31:16]. For example, all four kinds in two
consecutive cycles give four entries and four drops, because every slot is
still full when the second cycle's events arrive. A log read has priority
over writes.

======== ======= ==================================================================
word     bits    field
======== ======= ==================================================================
LOGHI    [31:0]  cycle count of the event
LOGLO    [31:29] channel, numbered as in FLAGS
LOGLO    [28:26] cores, bit 26 core A, bit 27 B, bit 28 C
LOGLO    [25:24] mode before the event, as in STATUS
LOGLO    [23:18] ID
LOGLO    [17:14] kind: 0 vote disagreement, 1 inbound-ready fault, 2 timeout,
                 3 state mismatch
LOGLO    [13:0]  0
======== ======= ==================================================================

A vote disagreement gives the flagged cores and the lowest flagged channel,
with the beat's ID on AW and AR and 0 on the other channels. An
inbound-ready fault is logged on channel 7 with the voting cores at fault
and ID 0. A timeout is logged on channel 1 (read), 0 (write) or 3 (snoop)
with the entry's ID (0 for a snoop) and no cores, and a state mismatch on
channel 0 with no cores and ID 0.

The cycle count is free running, 32 bits wide and wraps. It is 0 in the
cycle before ``m_rready`` rises after a reset of the ``clk`` domain. The
count of an entry names these cycles:

* vote disagreement: the cycle in which the slot's voted beat enters its
  ``m_`` output register. If that beat waits in the skid, or the vote
  issues none, it is the cycle in which it would have entered a free
  register.
* inbound-ready fault: the cycle after the R, B or AC beat was at the
  core's port with its ready at 0.
* timeout: the cycle before the timeout sets ``sys_error`` in triple mode
  or starts the quiesce in dual and resync mode.
* state mismatch: four cycles after the later of the two differing answers
  was at its ``x_st_rsp_valid``.

APB timing. A register access takes 5 or 6 ``pclk`` cycles from setup to
completion, and a refused access (partial strobes, or a ``clk`` reset seen
by the slave) 2. The ``clk`` side answers in 1 cycle, 3 for LOGLO and LOGHI,
and needs at most 8 ``clk`` cycles from request to acknowledge and 4 to drop
the acknowledge, both shorter than one ``pclk`` period at the specified
clocks. After a ``clk`` reset the ``clk`` side takes a request only once it
has seen it low, and answers a request still high 128 cycles after the
reset with an error, so nothing hangs.
