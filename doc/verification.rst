Verification
============

The testbench ``tmr_hub_tb`` drives the hub from the ports alone. Three core
models run one program from one seed (``+seed=N``, default 1) and react only
to what they see at their own port, so the three cores send the same
streams shifted by their offsets. An interconnect model answers reads and
writes from a memory after random latencies, sends snoops, can make a read's
data wait until this cluster has answered a snoop, can return B responses
out of order across IDs, stalls every ``m_`` ready for one to ten cycles, and
checks AXI and ACE at the ``m_`` port. An APB master reads and writes the
registers. A fault injector can flip a bit in, drop or add a beat on any
channel of any core, hold a core's inbound ready low, or corrupt a
state-port read.

Two checks watch every resync from the ports. The dropped core alone must
see ``x_core_rst_n`` low, for exactly ``LINE_LATENCY`` + ``MAX_OFFSET`` + 2
(40) cycles, and the other two cores must stay out of reset. ``m_acready``
may be 0 during a resync while the hub still owes a RACK or WACK only when
the interconnect has four or more snoops open, because the drain holds
snoops off only after every acknowledgement has been sent.

The reference model (``model/hub_ref_model.sv``) takes the three cores'
outbound streams, the offsets and the injected faults, and predicts every
voted beat at the ``m_`` port, the flags, the mode sequence, the counters and
the log. The testbench compares the ``m_`` port beat by beat with it. The
latest copy of a beat is taken at the slot of the largest configured
offset, which is where the hub releases it in every mode, also when that
core sent no copy or is dropped. Every run
ends with ``BENCH PASS`` only when every check passed, and a watchdog ends a
run that hangs with ``BENCH FAIL``.

Vote latency. The requirement's latency of a voted beat counts from its
latest voting copy at a core port, in dual mode the later of the two voting
cores' copies, to the cycle in which it enters its ``m_`` register. Left
out are the cycles in which its channel could not take it, counted from
the ports and from the beat's release slot on, the cycle in which the core
of the largest configured offset showed or would have shown its copy: the
``m_`` register held a beat with ready 0 or took an earlier beat of the
channel, fewer than two table entries were free for an AR or AW (an entry
counts from its AR or AW at ``m_`` to three cycles after its last R or its
B at ``m_``), or no burst was open at ``m_`` for a W or CD beat. A beat
held by the table is held by the table's size, which the requirements fix,
as one behind a low ``m_`` ready is held by the interconnect.

Two checks use this count. The release slot bound fails a run in which a
voted beat enters its ``m_`` register more than five or fewer than four
cycles after its release slot, the same cycles left out. In triple mode,
and in dual mode with the core of the largest offset voting, the release
slot is the latest copy, so there a beat over the requirement's five
cycles fails the run. In dual mode without that core a beat is released
that offset less the larger voting offset later (Interface, What the cores
see), which misses the requirement. The bench counts these beats without
failing the run: each run prints ``FIGURE vote_latency_cycles``, its
largest latency (the workload's over its whole run), and a note starting
``MISS`` with the number of beats over five cycles. Sign-off's goal on the
largest figure of the bench's runs judges them, and the miss is listed in
``signoff/pending``. Beats voted in a quiesce, or in order during a resync
(its halt, drain and copy), are neither bound nor counted.

Other checks at the ports in every run:

* Each core's ``x_irq`` equals ``sys_irq`` at the pins 8 + its offset cycles
  before. While an OFFSET write takes effect, or in a resync or quiesce
  where the voting pair's larger offset applies, either offset and its
  neighbours are accepted.
* ``x_halt_req`` is 1 at every core while ``cores_run`` is 0, from 48
  cycles after the CTRL write on.
* When ``x_halt_req`` falls at one core in a resync, it falls at every core
  in the same slot.
* Each core's halt and reset are judged against the model's mode at that
  core's own slot, so a resync that starts just after another is seen in
  the model's order.
* From the cycle ``sys_reset_req`` rises, nothing is open or owed at
  ``m_``: no valid, RACK or WACK, no snoop taken, every taken snoop
  answered, every W and CD burst whole and no read or write outstanding.
  The interconnect model then offers snoops for 16 more cycles and
  withdraws them.

Runs
----

The first twelve runs are the entries of ``design.json``'s bench, which
sign-off also runs on the synthesized and final netlists and takes the
workload's activity from. The sign-off command allows a bench twelve runs,
so the last 24 (``timeouts`` to ``dual_latency``) are an extra bench of
the same top in ``signoff/tmr_hub.toml``, which the mutant and coverage
checks count but gate-level simulation and a release do not. The times are
the simulator's wall time for one run on one thread, less the 0.48 s of a
run that ends after the build, on the development machine with sign-off's
function checks running beside it (RTL of 2e0f3e9).
Judged on the twelve runs alone, as a release judges them, the default
mutant draw catches 28 of 30 in the whole design and 16 of 20 in the
control logic, and coverage reaches 97.07% of lines (1,292 of 1,331) and
97.33% of branches (620 of 637), so the extra bench is not needed for
either bar (run ``signoff_release_function`` of the twelve runs with the
APB chains of ``small_offsets``, the extra bench left out of the
configuration). What the twelve runs leave uncovered is the APB
slave's answers to a request left by a short ``clk`` reset, which only
``apb_resets`` reaches, the counters' saturation and parts of the state
engine's skew queue.

========================= ======= ===================================================================
run                       seconds what it does and checks
========================= ======= ===================================================================
``workload``              1.46    Offsets 0/16/32, one write and one read beat a cycle, the
                                  interconnect at full rate. Prints ``write_beats_per_kcycle`` and
                                  ``read_beats_per_kcycle`` over a 4,000-cycle window, and
                                  ``vote_latency_cycles``, the largest latency of the whole run, its
                                  start included, without the cycles that the bound leaves out. A
                                  note gives the latency with those cycles too. Then checks STATUS,
                                  VOTES and every counter.
``small_offsets``         1.78    Offsets 0/1/2, 0/2/4 and 0/0/0, then 32/16/0 and 16/0/31 so that C
                                  and then B lead, reconfigured with the cores held in reset, with
                                  one- to ten-cycle stalls on every ``m_`` channel. In the last two, dirty
                                  lines and more snoops send CD bursts through the leading core's
                                  SRAMs. No flag may be raised. Also the APB error cases, and then
                                  27 APB transfers back to back (see below).
``faults``                2.08    26 cases, each after a fresh reset with resync off: every core and
                                  channel (AW, AR, W, CR, CD, RACK, WACK, an inbound ready), the lead
                                  included, by flip, drop or add, and a dropped WACK of core B. Dual
                                  mode must carry on correctly and the lead must move. Also two
                                  cores corrupting one beat.
``second_fault``          0.99    A second disagreement at beat 1 of a write burst with snoops open.
                                  Checks the quiesce at ``m_`` and ``sys_reset_req``, then a cluster reset.
                                  Then, after a fresh reset, a second disagreement at beat 1 of a CD
                                  burst whose CR with data has been voted, with reads and writes
                                  open: the cut burst must end in zeros, every snoop gets exactly
                                  one CR, and R and B arriving in the quiesce are acknowledged.
``resync``                1.00    A resync without snoop traffic, printing ``resync_cycles``. All
                                  2,240 state beats are compared at release and the restored core
                                  must vote again. A second resync with a corrupted state read ends
                                  in a state mismatch and a quiesce.
``resync_snoops``         0.91    Snoops during the copy to the set being read, the next set, a set
                                  copied 20 sets earlier and one 25 sets ahead. Then 48 snoops in
                                  the data beats mark the even sets below 64 and every fourth set
                                  above, for the final pass.
``resets``                1.72    Timeouts in triple mode: the 17th read of an empty table, with no
                                  writes, is lost in entry 16, then a write is lost. Then ``rst_n``
                                  with the interconnect in mid-traffic and an APB access in flight,
                                  ``presetn`` alone with a write in flight, and an access in the
                                  first cycle after each reset. Then the losses of ``timeouts``,
                                  so that the twelve runs see every table entry age and time out.
``idle``                  1.06    8,000 cycles with the cores locked and idle, for idle power.
``wake``                  0.89    A read held through 3,000 idle cycles, then a snoop, the read data
                                  and an irq edge: each core sees each once, at 8 + its offset.
``table_full``            0.98    The table fills while read data wait for snoops of this cluster.
``handover``              1.06    The lead dropped with W idle and ready high, then 500 cycles of W
                                  beats with ``m_wready`` low.
``resync_refill``         0.93    A resync with 16 reads outstanding at the halt request. The newest
                                  read's data, and with it all read data, waits for a snoop sent 60
                                  cycles after the halt, which the hub must take while it drains.
``timeouts``              0.95    A window of 512 cycles. One write and then 20 reads are lost, each
                                  100 cycles after the last, so that no two expire in the same tick.
                                  All 21 timeouts must be in the log at once, in order of loss, each
                                  with its channel and lost ID, and the reads' cycles must be spaced
                                  as their losses within one tick (64 cycles).
``apb_resets``            0.70    A ``rst_n`` pulse of 6.5 ns between two ``pclk`` edges while a read
                                  waits: the request must end with ``apb_pslverr`` and data 0 no
                                  sooner than 128 cycles after the pulse. Then the same pulse and a
                                  ``presetn`` that cancels the waiting request, after which an ID read
                                  must return the ID.
``resync_uneven``         1.19    Two resyncs whose voting cores answer state reads 0 and 5 and then
                                  7 and 1 cycles late, so that the state engine's queue lines up
                                  answers with the higher core and then the lower core slower.
``reorder``               1.03    B responses out of order across IDs, read and write latencies up to
                                  150 cycles, stalls, and snoops with data. Every write is a single
                                  beat, and ``m_awready`` is held low for 400 cycles until more than 16
                                  AWs wait. After the drain no table entry may time out (window 1,024).
``resync_recopy``         0.96    A resync at offsets 0/1/2, so that a snoop is answered within about
                                  30 cycles. While the tag beat of set 70 is read, snoops go to set 20
                                  and set 120. The writes to the dropped core's state port must copy
                                  set 20 again in the final pass and must not copy set 120 again,
                                  whose snoop was answered before its tag beat was read. The restored
                                  core also applies the snoop, so only this check sees a missing
                                  re-copy. A copy of the state engine without that marking, built by
                                  hand, fails on set 20 while the states still agree at the release.
``shared_ids``            1.43    Reads and writes share two IDs each (the core model's ``id_span``),
                                  so nearly every transaction is issued while an older one of its ID
                                  is open. B responses pass older ones of other IDs, and latencies
                                  reach 120 cycles. With a window of 1,024 no entry may time out,
                                  which one does if a response frees any but the oldest entry of its
                                  ID.
``aw_backlog``            0.90    Single-beat writes on eight shared IDs, up to 64 open, and
                                  ``m_awready`` held low for 500 cycles. The AWs taken from core A and
                                  not yet at ``m_`` must reach 52 and never pass it.
``short_window``          0.77    A window of 8 cycles, set while the cores are held in reset, so that
                                  the prescaler ticks every cycle. One read is lost, and
                                  ``sys_error`` must rise exactly 12 cycles after its ``m_arvalid``:
                                  one edge to take the entry, nine ticks, then the timeout and
                                  ``sys_error`` registers. Then TIMEOUTS and the log entry.
``snoop_data``            1.58    Six bursts of twelve snoops to dirty lines while the program is
                                  stopped, so that every CD skew FIFO fills from empty and the
                                  leading core's beats pass through its prefetch registers and SRAM.
                                  Core A leads at offsets 0/16/32 and then core C at 32/16/0. All
                                  288 CD beats of each must reach ``m_``.
``quiesce_reset``         1.30    A quiesce after two faults, with a snoop sent as the second fault
                                  fires, which must get a CR error from the hub, then a cluster reset
                                  and traffic again. From the quiesce to the end, ``m_crresp`` must
                                  not change while ``m_crvalid`` is 0.
``resync_tail``           1.60    Two resyncs whose final pass copies three and then five sets with
                                  four valid lines each. The last staged word then holds one beat,
                                  and it reaches the ring in front of the dropped core while the ring
                                  holds two beats. The dropped core must receive the main pass and
                                  exactly those sets, and the states must agree at the release.
``offset_raise``          1.10    A cold start with a ``sys_irq`` edge while the cores are in reset,
                                  then core A raised from 0 to 30. Then a program that ends,
                                  ``cores_run`` cleared, and core B raised to 24 and later core A to
                                  32. Every core must be shown ``sys_irq`` of 8 + its offset before,
                                  stay halted while ``cores_run`` is 0, and start at its offset.
``resync_replay``         1.64    Three resyncs in which a voting core is equalized while its delay
                                  line is unclocked: core B drops a RACK and one ``sys_irq`` edge, then
                                  one snoop, comes during the copy, then core A drops a RACK and
                                  ``sys_irq`` moves on the way to the halt and during the copy. Every
                                  round must return to triple mode, with halt held at both voting
                                  cores until the release.
``late_snoops``           0.81    A window of 16 and twelve snoops 27 to 43 cycles apart, each
                                  answered by all three cores about 46 cycles after it was taken.
                                  TIMEOUTS must read 12 and the log hold 12 entries, because a late
                                  CR frees only its own entry.
``late_responses``        0.85    A window of 64. Two reads of one ID and then two writes of one ID,
                                  each answered 125 cycles after issue, the second 95 cycles after the
                                  first. TIMEOUTS must read 4 and the log name the IDs.
``window_change``         0.72    A program with the reset window of 4,096, then TIMEOUT written to 24
                                  and a read held for 400 cycles: ``sys_error`` must rise 28 to 30
                                  cycles after its ``m_arvalid``.
``response_at_timeout``   1.30    A window of 8, one read or one write at a time, answered 5 to 11
                                  cycles after issue, so that an R and a B reach the tracker in their
                                  own timeout cycle. The tracker's assertions must hold.
``address_pairs``         0.83    Four stretches in which every core sends an AR and an AW in each
                                  cycle, eleven of each, from an empty table. Prints
                                  ``ar_beats_per_kcycle`` and ``aw_beats_per_kcycle`` from the first
                                  to the last beat of each stretch at ``m_``.
``resync_back_to_back``   1.20    Core A is dropped and restored, and refuses a snoop just after its
                                  release, so a second resync starts while B and C still report
                                  halted from the first. Snoops are held for the drain, and B and C
                                  are read, only after they have halted again. A is restored and the
                                  hub returns to triple mode.
``quiesce_bursts``        1.29    In dual mode, core B flips the next-to-last and then the last beat
                                  of an 8-beat W burst, and then of a CD burst. The burst at ``m_``
                                  must be whole: filled from the failed beat on, no voted beat after
                                  a filled one, and its last bit on beat 8 (W) or 4 (CD).
``quiesce_snoops``        1.68    Cores A and B flip different bits of one CR while the interconnect
                                  offers a snoop every 1, 3, 10 and 33 cycles, then seven idle
                                  quiesces with one snoop offered 17 to 23 cycles after the fault.
                                  ``sys_reset_req`` must follow the quiesce within 52 cycles of the
                                  model's quiesce at every rate.
``quiesce_held_read``     0.86    A quiesce with reads open, the newest of which the interconnect
                                  answers only after this cluster has answered a snoop sent 60
                                  cycles later, in the quiesce. The hub must take that snoop, get
                                  the read's data and then raise ``sys_reset_req``.
``snoop_pool_timeouts``   0.79    Eight snoops offered in consecutive cycles while the cores are
                                  stopped, so that the whole snoop pool is taken before the first
                                  CR, with a window of 16 cycles. Every snoop must time out before
                                  the cores' late CR, and TIMEOUTS must read 8.
``dual_latency``          1.59    Offsets 0/16/32, 8/30/20, 0/0/32 and 0/16/32 again, with core C, B,
                                  C and then A flipping a bit of its first AR and resync disabled,
                                  so that the hub runs 1,500 cycles of reads, writes and snoops in
                                  dual mode. For each case a note gives the vote latency from the
                                  later voting copy; the run fails where its largest value is not
                                  4 or 5 plus the largest offset less the larger voting offset, or
                                  where beats over five cycles come without such a difference of 2
                                  or more, or with another. It prints 36, from 0/0/32 (timed on
                                  release 1.2's RTL).
========================= ======= ===================================================================

APB transfers back to back
--------------------------

The APB slave starts an access on ``apb_psel`` alone and never reads
``apb_penable``. A master may keep ``apb_psel`` high when one transfer
follows another, going from the access phase straight into the next setup
phase (AMBA APB Protocol Specification, section 4.1, Operating states, and
section 3.1.1, Write transfers with no wait states). The slave is idle only
while it holds no request and ``apb_pready`` is low. ``apb_pready`` is high
for exactly the one cycle that ends an access phase, so the slave next
samples ``apb_psel`` at the end of the following setup phase and starts the
new access exactly once, with its own address and data. A refused write is
answered in its first access cycle, and the next transfer starts in the same
way. A read of a register written by the transfer before returns the new
value, because the ``clk`` side performs the write before it acknowledges.

At the end of ``small_offsets``, after a fresh reset with the cores held in
reset, the bench's APB master runs two chains with ``apb_psel`` held high
throughout. The master counts, between ``pclk`` edges, every transfer that
followed another in this way, and the count must be one less than the chain.

============================================================ ======== ======
chain                                                        count    result
============================================================ ======== ======
writes each followed at once by a read of the same register  12 (11)  pass
(TIMEOUT, OFFSET, CTRL), an ID read, two TIMEOUT writes
refused writes (``apb_pstrb`` 4'h3, 4'hE, 4'h0 and 4'h7,      15 (14)  pass
STATUS, an offset above 32) and an unmapped read, each
followed at once by a good write or a read that shows the
register unchanged
============================================================ ======== ======

The counts are transfers and, in parentheses, those that followed another
with ``apb_psel`` high. The results come from a development build of the
bench, not from a sign-off run. Every read returned the expected value and
every ``apb_pslverr`` was as expected, so no change to the slave is needed.

``make apb-chain-fails`` shows that the chains can fail. It applies the
patch ``tests/cases/bad_apb_slave.patch`` to a copy of the slave in the
build folder, and the copy then starts an access only where ``apb_psel``
rises. Such a slave answers every transfer that begins with ``apb_psel``
low and misses the setup phase of every transfer held back to back. The
target runs ``small_offsets`` in the simulator with the unchanged slave,
which must pass, and then with the copy, which must end with ``BENCH FAIL``
and whose first two errors must be these::

   ERROR cycle 20894: APB: no pready within 200 pclk cycles for a read of 0x00c
   ERROR cycle 20894: write then read: chain of 12 transfers aborted

Every check before the chains passes with the copy. The run reports 24
errors, all from the two chains and the reads after them: in each chain
the second transfer gets no ``apb_pready``, the master gives up and counts
one held transfer of 11 and 14, and the reads of TIMEOUT and OFFSET after
the chains show only the first chain's first write. The target fails if
the patched copy equals the slave, if either run ends another way, or if
any other error comes first. Both runs start their registers at 0 rather
than unknown, since sign-off runs the bench in two states and the ingress
assertions would fail at the first ``clk`` edge.

A slave whose idle condition lacks the ``apb_pready`` term starts every
transfer a second time at the edge that ends it, held or not. In a
development build of ``small_offsets`` the single transfers before the
chains caught that slave first (OFFSET read back as 0 after the first
configuration), so it is not used as the chains' bad case.

Protocol models
---------------

The Murphi models are described in the models page. Each counterexample
found while they were written has a run above: the credit counter across a
lead handover (``handover``), snoops held off while reads are outstanding
(``table_full``, ``resync_refill``), a core halting with a write open
(``resync_refill``) and the re-copy marking (``resync_snoops``,
``resync_recopy``).

Known weaknesses
----------------

* The bench cannot see the hub's grant counters. It checks instead that the
  beats taken from a voting core minus the beats at the ``m_`` port never
  exceed 52 (48 grants, three skid entries and the output register), and
  ``aw_backlog`` drives the AW channel to that bound.
* After a quiescing flag the model accepts agreed beats of up to 64 later
  slots as optional; only the absence of AR and AW after the reset request
  is checked strictly. Which beat of a cut burst is first filled is checked
  by ``quiesce_bursts`` alone.
* The latency bound's count of table entries never learns of an entry
  freed by a timeout, so in the timeout runs it leaves out somewhat more
  waiting time than the hub caused. With one entry left, AR and AW both
  have their waiting cycles left out, which is looser by at most one cycle
  for each such cycle.
* The requirement's vote latency is counted in dual mode, not enforced:
  there a run fails only for a beat late against its release slot. Beats
  of a resync's halt and drain, which are released at the same slot with
  the flagged core dropped, are voted in order by the model and not
  counted, so the miss is not measured there.
* In a resync or quiesce the ``x_irq`` check also accepts the voting
  pair's larger offset and its neighbours, so it is looser there than in
  steady running.
* ``quiesce_bursts`` needs core B's next beat to follow the failed beat one
  cycle behind. It checks that this held, and fails otherwise.
* The mutant draw with ``--seed 2`` catches 28 of 30 in the whole design
  (the bar is 26) and 16 of 20 in the control logic (the bar is 14). Before
  ``timeouts``, ``apb_resets``, ``reorder`` and ``resync_recopy`` were added
  it caught 19 and 15. They catch the log SRAM's address, the B response
  matched to a table entry by ID, the error answer to a request left by a
  short ``clk`` reset, the ``presetn`` synchronizer and the count of tag
  beats read. The six runs from ``shared_ids`` on raised it from 23 to 28.
  The default draw still catches 28 of 30 and 16 of 20. Its
  survivors are the log's arbitration (below), the AR skew FIFO's prefetch
  plan of cores B and C, the tracker's clock request on ``cr_issued``, bit 13
  of a flag counter and bit 26 of the cycle counter.
* The five survivors that the six runs catch are these. The age order of
  table entries 1 and 7 held at "1 first" frees the younger of two
  transactions with one ID, and ``shared_ids`` sees an entry time out. Bit 4 of
  the AW grant counter held at 0 lets the hub grant more AWs than the skew
  FIFO holds, and ``aw_backlog`` sees the 53rd. The tracker's root clock
  gate fed with the inverted clock clocks the tracker half a cycle early,
  so the rest of the hub sees its registers a cycle early and
  ``short_window`` sees ``sys_error`` 11 cycles after ``m_arvalid`` instead
  of 12. The CR skid's ``beat_maybe`` held at 1 loads the cores' last CR
  into the ``m_`` CR register in the reset, over the quiesce's CR error, and
  ``quiesce_reset`` sees ``m_crresp`` change with ``m_crvalid`` at 0. The
  ring tail held wrong for a ring of two beats writes the lone last beat of
  the final pass into a full slot, and ``resync_tail`` sees the last two
  state beats of the dropped core differ at the release.
* The two remaining survivors of the whole design are taken to change no
  port, for the reasons below; no proof of that was run. Core A's CR skew FIFO with ``head_held`` held at 0 reloads its head
  register from the flop array in every cycle the head waits, and the
  array entry at ``head_seq`` holds that same beat until it is released.
  In core A's CD skew FIFO the mutant is on the ``taking`` net of the plan
  for a held head. After synthesis that net reaches only the test of
  whether a fetched half at distance four is already in its prefetch
  register. A word is read only for a half that the SRAM holds, and both
  halves of a word are written together, so a half that is already there
  is reloaded with its own data. The same change made to the RTL signal in
  all three CD FIFOs, where it also reaches the read plan, makes
  ``snoop_data`` fail on a zero CD beat at ``m_``.
* The control logic survivors are ``just_dropped`` updated during a
  quiesce, the prefetch plans of core B's W and AW skew FIFOs and
  ``rw_free_two`` with entry 20 never free, which only delays an allocation
  by a cycle.
* The log's arbitration between a waiting state mismatch and a younger
  event of another kind is not reached by any run. It needs three events
  within two cycles in a resync.
* The flag and cycle counters are not run long enough to reach their high
  bits.
* On release 1.1's RTL (``make ci`` on ed01bcb) the default draw catches 27
  of 30 and 16 of 20, and the twelve runs cover 97.1% of lines and 97.4% of
  branches. The new survivor is bit 3 of the grant history's fill count
  inverted in its comparison with 39 (``rtl/hub_ingress.sv``). The count
  then runs on to 47 before the history's gate closes, so the gate stays
  open eight cycles longer after each grant change, which only power would
  show. The testbench is held as it is for this release and has no power
  check, so the survivor stays. No proof that it changes no port was run.
  The whole sign-off run and the release run on power-5 drew the same 30
  and 20 mutants and left the same seven survivors
  (``runs/release_1_1.rst``).
* On release 1.2's RTL the whole sign-off run on mend-5 (bc1b1b9) caught 26
  of 30 in the whole design and 15 of 20 in control logic, and the twelve
  runs alone 25 of 30 and 15 of 20 (``runs/signoff_mend5.rst``). Three
  tests were added after it. ``resets`` now ends with the timeouts run's
  losses, so the twelve runs catch the one mutant that only the extra bench
  caught, an address bit of the tracker's age table. ``snoop_pool_timeouts``
  catches the inverted aging condition of a snoop entry, which then never
  times out, and ``snoop_data`` with core C leading catches an inverted data
  bit of core C's CD SRAM on its way to the prefetch. With them the default
  draw catches 27 of 30 and 16 of 20, and the twelve runs alone 26 of 30 and
  15 of 20 (``signoff run --only mutants`` on bf175f6; the whole run dual-1
  on 6b35d3c, with ``dual_latency`` added, caught the same 27 and 16 and left the
  same survivors). The survivor that
  came with the release 1.2 RTL holds ``!snoop_full`` at 0 in
  ``snoops_arriving`` (``rtl/hub_ingress.sv``), so that a snoop taken in the
  cycle in which ``m_acready`` rises again in a quiesce is not seen as
  arriving. It changes a port only if the pool was full, an entry was freed
  and the table's last response arrived in that same cycle, which no run
  reaches, and no proof was run that it changes no port. The other
  survivors are the log's arbitration, the AR skew FIFO's prefetch plan of
  cores B and C, the tracker's clock request on ``cr_issued``, bit 13 of a
  flag counter and bit 26 of the cycle counter, as before.
* The APB chains of ``small_offsets`` have been seen to fail on one broken
  slave, the one that misses a held setup phase (``make apb-chain-fails``).
  No run shows the chains alone catching a slave that starts a held
  transfer twice, because the single transfers before them catch it.
* In sign-off's build of the bench, the APB master's nonblocking
  assignments, made in tasks that initial blocks call, are executed as
  blocking ones (the build warns of each), so the APB inputs change in the
  same time step as the ``pclk`` edge that the slave samples. The unchanged
  slave passes either way. The bad copy of ``make apb-chain-fails``
  registers ``apb_psel``, and in a development build of that kind it sees
  ``apb_psel`` already high at the edge that raises it and never starts an
  access, so ``small_offsets`` fails at its first single write (no
  ``apb_pready`` within 200 ``pclk`` cycles) instead of in the chains. The
  bad case therefore runs only in the simulator of ``make xcheck``, where
  the master's assignments take effect after the edge.
* The twelve runs alone give the same mutant and coverage figures with the
  APB chains as without them (28 of 30, 16 of 20, 97.07% of lines and
  97.33% of branches, run ``signoff_release_function`` of the twelve runs
  with the chains), with the same survivors and the same lines uncovered.
  The chains reach no line and catch no drawn mutant that the other runs
  miss, so only the bad case above shows what they check.

Unknown values in and after reset
---------------------------------

A short four-state simulation (``tb/xcheck_tb.sv``, ``make xcheck``) checks
that no control output of the hub is unknown while it is in reset or after
it leaves. The bench holds ``rst_n`` low for 120 ``clk`` cycles and
``presetn`` for six ``pclk`` cycles, with every valid at 0, ``test_mode`` and
``scan_en`` at 0, the core readies following ``x_core_rst_n`` and every
address, data and ID input unknown. One APB read is made while the ``clk``
domain is still in reset and must end with ``apb_pslverr``. After ``rst_n``
rises the bench reads ID, sets ``cores_run``, and each core sends one read
and one single-beat write as soon as it starts. The interconnect answers
both and stalls its readies at random, and ``sys_irq`` changes every 64
cycles. The run ends 1,200 cycles after reset with STATUS, VOTES (5) and
the beat counts at the ``m_`` port checked, so the outputs are seen idle and
under a little traffic.

Every output is sampled half a cycle after each edge of its clock, from the
fourth edge after its reset fell (the synchronizer and the reset itself
take the first three) to the end of the run. An output that is unknown is
reported once in reset and once after, with its name and time, and the run
then fails.

======================== ================================================================ ==========================
group                    outputs                                                          rule
======================== ================================================================ ==========================
control, ``clk`` domain  ``x_awready``, ``x_arready``, ``x_wready``, ``x_crready``,       never unknown
                         ``x_cdready``, ``x_rvalid``, ``x_bvalid``, ``x_acvalid``,
                         ``x_st_req_valid``, ``x_halt_req``, ``x_core_rst_n``, ``x_irq``,
                         every ``m_`` valid and ready, ``m_rack``, ``m_wack``,
                         ``sys_reset_req``, ``sys_error`` (48 ports)
in reset                 every core and ``m_`` ready and valid, ``x_core_rst_n``          0
control, ``pclk`` domain ``apb_pready``, ``apb_pslverr``                                  never unknown
last beat                ``x_rlast``, ``m_wlast``, ``m_cdlast``                           known while the valid is 1
payload                  R, B, AC and state requests at the cores, AW, AR, W, CR          known while the valid is 1
                         and CD at ``m_``, ``apb_prdata`` (with ``apb_pready``)
======================== ================================================================ ==========================

``scan_out`` is not checked, because until the chains are stitched it is
``scan_in``, which the bench leaves unknown.

============================================ ======== ===================================================================
run                                          seconds  result
============================================ ======== ===================================================================
RTL, seed 1 (``make xcheck``)                0.7      pass, 69,486 samples, 1,325 cycles after reset, seeds 2 to 5 too
synthesized netlist (``make xcheck-gates``)  2.9      pass, the same samples
routed netlist, run by hand                  9.5      pass
RTL with ``+strict_last``                    0.7      fail, see below
============================================ ======== ===================================================================

The netlist runs use the platform's RVT cell models, copied under the LVT
names since the platform ships none, and the same copy models the root
clock gate's cell in the RTL run.

``make xcheck-fails`` shows that the check can fail. It runs the bench three
more times, each of which must fail with the message given.

========================================================= ===================================================================
bad run                                                   reported
========================================================= ===================================================================
``hub_skid`` with the reset of ``m_valid`` removed        ``m_awvalid``, ``m_arvalid``, ``m_wvalid``, ``m_crvalid`` and
                                                          ``m_cdvalid`` unknown in reset
``hub_mode_ctrl`` with the reset of ``sys_error`` removed  ``sys_error`` unknown in reset and for all 1,325 cycles after
registers starting at 0                                   outputs known before the first edge, so the run is not four-state
========================================================= ===================================================================

The broken modules are copies made in the build folder, and the target
fails if the edit did not change them.

Two things were found in the RTL. First, the last-beat bits are carried
with their payload and have no reset, so ``x_rlast`` is unknown until the
first R beat reaches the core (183 to 215 cycles after reset here),
``m_wlast`` until the first W beat and ``m_cdlast`` for the whole run. AXI
reads a last-beat bit only with its valid, so the bench holds them to the
payload rule, and ``+strict_last`` shows the difference. Second, the
assertions ``credit_within_depth`` and ``credit_no_underflow`` of
``hub_ingress`` fail at the first ``clk`` edge of a four-state run, because
the synchronized reset that disables them is still unknown. The bench
turns the hub's assertions off for the first four edges.

Not covered are ``test_mode`` or ``scan_en`` at 1, snoops, the state port,
a resync, a second reset after traffic, and unknown values on the valids
themselves.
