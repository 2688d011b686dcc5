Design review
=============

The plan was reviewed twice before the units were built, each time by
reading it against the requirements and working concrete cases through it.
Each finding below has a failing case, a severity, the change made to the
plan and the testbench run or flow run that covers it. Runs are named as in
``design.json`` (``test=...``). Every run named here passes on the current
design; the README gives the commit.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Idle cluster with the core-group gates closed. A snoop, an irq edge
       or read data arrives, but the delay lines are behind gates that open
       only on a core-side valid, so no core sees it and the tracker times
       out. With offsets 0/16/32 the gates also opened 16 cycles apart, so
       one line missed a snoop and a healthy core was dropped.
     - serious
     - All three core-group gates open together in the cycle before an
       inbound event is written, and a gate closes only after its offset
       plus the line latency with empty FIFOs. Idle bundles hold their
       grants, so they carry no event. Gates are open during reset.
     - ``test=wake``, ``test=idle``, ``test=resets``
   * - DR-2
     - Offsets 0/1/2, or a two-cycle ``m_wready`` drop at 0/16/32. A copy
       whose wait is shorter than the SRAM round trip reaches its FIFO head
       late, its valid differs at the vote and a healthy core is dropped.
     - serious
     - Each SRAM-backed FIFO keeps its newest and next beats in flops, a
       beat enters the SRAM only with five beats ahead of it, and the head
       prefetches four.
     - ``test=small_offsets`` (0/0/0, 0/1/2, 0/2/4 with one- to ten-cycle
       stalls on every ``m_`` channel)
   * - DR-3
     - The read and write table fills with reads of lines that another
       cluster holds, and a full table held ``m_acready`` low. The
       interconnect must snoop this cluster before it can finish, so
       neither side moves.
     - serious
     - Snoops have their own pool of entries, and ``m_acready`` depends on
       that pool alone.
     - ``test=table_full``, the message model
   * - DR-4
     - Entries held until the last core's RACK or WACK live 56 to 66
       cycles, so 24 entries give about 79% of the target rate.
     - serious
     - Entries are freed when the last R or B enters the inbound bundle.
       RACK and WACK are voted as one-bit outbound channels.
     - ``test=workload`` (read and write beats per 1,000 cycles)
   * - DR-5
     - The credit rule counted grants in flight plus the lead FIFO's
       contents, which already include them. At offset 32 that caps grants
       near 0.66 beats a cycle.
     - serious
     - One counter of outstanding grants per channel, granted while below
       48.
     - ``test=workload``, the grant bound checked at every core port
   * - DR-6
     - During resync a snoop to set 10 arrives while set 9 is read. Set 10
       is read a cycle later and is still valid, but the cores invalidate
       the line some cycles after. The set is never copied again.
     - serious
     - A snoop is open from AC acceptance until both majority CRs are
       voted. A set read while a snoop to it is open is marked for
       re-copy. The final pass starts only with no snoop open and empty
       skew buffers, and inbound readies are 1 whenever a core is out of
       reset.
     - ``test=resync_snoops``, the state-engine pipeline model
   * - DR-7
     - A second disagreement stops all egress with two snoops accepted and
       half a write-back sent. After the cluster reset a new CR is taken as
       the old snoop's answer and new W beats complete the old burst.
     - serious
     - On a second disagreement the hub quiesces the ``m_`` port before it
       asserts ``sys_reset_req``. ``rst_n`` in mid-traffic is allowed only
       with a reset of the interconnect port.
     - ``test=second_fault``, ``test=resets``
   * - DR-8
     - 5,128 flop-to-SRAM inputs need 63 ps of hold at FF, and SRAM clock
       pins balanced only within the 80 ps skew add about 45 ps, which
       costs about four hold buffers an input and 13% of cell area.
     - serious
     - SRAM clock pins are clocked 20 to 30 ps ahead of their write
       registers at every corner, which leaves at most two hold buffers an
       input.
     - Latency report and hold-buffer area on the routed layout. On
       final-6 the hold buffers are 8.82% of cell area, but the premise
       did not hold: FIFO SRAMs inside the window need up to four buffers
       on one bit, and core C's delay-line pair, at 18.3 and 18.6 ps,
       needs none and keeps 31.9 ps of hold at FF. The window is withdrawn
       as a pass criterion and kept as an aim of 25 ps. Hold and setup at
       the SRAM pins are judged by sign-off, the buffers by the 10%
       target, and each pin's insertion, skew and a positive lead by
       ``make clock-latency``.
   * - DR-9
     - Core B's north-west SRAM is about 375 um of trunk from the south
       clock pin. Repeated RVT buffers at SS give about 376 ps, over the
       350 ps insertion limit.
     - moderate
     - LVT clock buffers and gates, trunks on M5 to M7 with a non-default
       rule, and core B's SRAMs turned so their clock pins face south.
     - ``make clock-latency`` on the routed layout. The LVT tree reached
       360.7 ps on final-5, so final-6 has an SLVT tree and root gates, at
       301.7 ps (``runs/clock_insertion.rst``).

Second review
-------------

The second review read the fixed plan again, and each case was turned into
a directed run on the design as built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-10
     - Offsets 0/16/32. Grants were returned when the lead showed no beat.
       When the lead is dropped, the next core returns grants that the
       lead already returned, the counter reads 10 with 26 outstanding, and
       a long W run with ``m_wready`` low puts 64 beats into 48-beat FIFOs.
     - serious
     - Each grant is returned once, at the vote slot of the latest
       configured offset: at once if the majority shows no beat, else when
       the voted beat leaves the skew buffers. Equalizing offsets during a
       resync never moves the latest offset.
     - ``test=handover``, the message model
   * - DR-11
     - A restored core starts with cold instruction cache, TLBs and
       predictors while the majority keeps them warm, so its first miss or
       different prediction is a new disagreement.
     - serious
     - Integration rule: before restarting, all three cores clear every
       uncopied state that affects timing. The core model does so.
     - ``test=resync`` (the restored core votes again)
   * - DR-12
     - With 24 entries and about 42 cycles from grant to issue, stopping
       grants on a full table still lets granted reads be voted and issued
       with no free entry.
     - serious
     - A voted AR or AW enters its output register only with an entry
       reserved; a full table stalls AR and AW at egress and stops their
       grants.
     - ``test=table_full``
   * - DR-13
     - A refill returns after the majority halted and its set was copied,
       so the restored core misses where the majority hits.
     - serious
     - A core reports halted only with its reads, writes and refills
       complete, and the copy and any offset change start only with an
       empty table and all RACKs and WACKs voted.
     - ``test=resync_refill`` (16 reads open at the halt request), the
       message model
   * - DR-14
     - Snoops were held off while the skew buffers drained, but an AR in
       the buffers waited for ``m_arready`` while the interconnect waited
       for this cluster's snoop acceptance.
     - serious
     - Snoops are accepted until the AR, AW and W buffers and the table
       are empty. Only then is ``m_acready`` lowered, and the hub waits for
       the open snoops' CR and CD beats alone.
     - ``test=resync_refill`` (read data held until this cluster answers a
       snoop during the drain), the message model
   * - DR-15
     - A quiesce after a CR that promised data left two CD beats unsent,
       and discarded R and B responses left RACK and WACK owed, so the
       interconnect kept lines blocked.
     - serious
     - While quiescing the hub finishes every CD burst whose CR promised
       data, sends no second CR for it, and drives every owed RACK and
       WACK.
     - ``test=second_fault`` (a CD burst cut by the quiesce, R and B
       arriving during it)

Changes after release 1.0
-------------------------

Release 1.1 changes the clocking of the registers block and the ingress to
lower idle power (``runs/power_recovery.rst``). The change was reviewed as
the plan was, by working cases through it, and each case is covered by a run
that was already in the testbench, which stays as it is for this release.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-16
     - Locked and idle, the registers block's counters, log slots, log
       pointers and settings and the ingress's 39-entry grant history are
       clocked every cycle while holding their values: on final-6 1,379
       flops of the free-running branch are clocked in the idle run, 384
       of them the disagreement counters and 195 the grant history, and
       idle power is 5.89 mW against release 1.1's 4.7 mW.
     - moderate
     - The registers block clocks them through a gate that opens for an
       event at its inputs, a pending or proposed log slot, a log read, a
       register request or reset. The grant history is clocked while a
       count of the entries known to equal the newest one is below 39, or
       the grant changes, or in reset. Both gates open in shift. Cases
       worked through: an event and a register write in one cycle, a log
       read with slots pending, a slot that stays pending while the log is
       full, a grant change while the tap moves to a new offset, reset in
       mid-traffic, and scan shift and capture.
     - ``test=faults``, ``test=second_fault`` and ``test=handover``
       (counters and log), ``test=resets`` (reset in mid-traffic),
       ``test=workload`` and ``test=small_offsets`` (grants and credits at
       every offset), ``test=idle``, the four-state reset check, the scan
       flush and the flow's equivalence checks
