Verification
============

The testbench ``tmr_hub_tb`` drives the hub from the ports alone. Three core
models run one program from one seed (``+seed=N``, default 1) and react only
to what they see at their own port, so the three cores send the same
streams shifted by their offsets. An interconnect model answers reads and
writes from a memory after random latencies, sends snoops, can make a read's
data wait until this cluster has answered a snoop, stalls every m_ ready for
one to ten cycles, and checks AXI and ACE at the m_ port. An APB master
reads and writes the registers. A fault injector can flip a bit in, drop or
add a beat on any channel of any core, hold a core's inbound ready low, or
corrupt a state-port read.

The reference model (``model/hub_ref_model.sv``) takes the three cores'
outbound streams, the offsets and the injected faults, and predicts every
voted beat at the m_ port, the flags, the mode sequence, the counters and
the log. The testbench compares the m_ port beat by beat with it. Every run
ends with ``BENCH PASS`` only when every check passed, and a watchdog ends a
run that hangs with ``BENCH FAIL``.

Runs
----

Each run is one entry of ``design.json``'s bench. The times are Verilator's
wall time on the development machine, after the build.

=================== ======= ===================================================================
run                 seconds what it does and checks
=================== ======= ===================================================================
``workload``        0.24    Offsets 0/16/32, one write and one read beat a cycle, the
                            interconnect at full rate. Prints ``write_beats_per_kcycle``,
                            ``read_beats_per_kcycle`` and ``vote_latency_cycles`` over a
                            4,000-cycle window, then checks STATUS, VOTES and every counter.
``small_offsets``   0.34    Offsets 0/1/2, 0/2/4 and 0/0/0, reconfigured with the cores held in
                            reset, with one- to ten-cycle stalls on every m_ channel. No flag
                            may be raised. Also the APB error cases.
``faults``          1.51    24 cases, each after a fresh reset with resync off: every core and
                            channel (AW, AR, W, CR, CD, RACK, WACK, an inbound ready), the lead
                            included, by flip, drop or add. Dual mode must carry on correctly
                            and the lead must move. Also two cores corrupting one beat.
``second_fault``    0.14    A second disagreement at beat 1 of a write burst with snoops open.
                            Checks the quiesce at m_ and ``sys_reset_req``, then a cluster reset.
``resync``          0.20    A resync without snoop traffic, printing ``resync_cycles``. All
                            2,240 state beats are compared at release and the restored core
                            must vote again. A second resync with a corrupted state read ends
                            in a state mismatch and a quiesce.
``resync_snoops``   0.14    Snoops during the copy to the set being read, the next set, a set
                            copied 20 sets earlier and one 25 sets ahead.
``resets``          0.20    Timeouts in triple mode, ``rst_n`` with the interconnect in
                            mid-traffic and an APB access in flight, ``presetn`` alone with a
                            write in flight, and an access in the first cycle after each reset.
``idle``            0.23    8,000 cycles with the cores locked and idle, for idle power.
``wake``            0.15    A read held through 3,000 idle cycles, then a snoop, the read data
                            and an irq edge: each core sees each once, at 8 + its offset.
``table_full``      0.18    The table fills while read data wait for snoops of this cluster.
``handover``        0.11    The lead dropped with W idle and ready high, then 500 cycles of W
                            beats with ``m_wready`` low.
``resync_refill``   0.16    A resync with 16 reads outstanding at the halt request.
=================== ======= ===================================================================

Protocol models
---------------

The Murphi models are described in the models page. Each counterexample
found while they were written has a run above: the credit counter across a
lead handover (``handover``), snoops held off while reads are outstanding
(``table_full``, ``resync_refill``), a core halting with a write open
(``resync_refill``) and the re-copy marking (``resync_snoops``).

Known weaknesses
----------------

* The re-copy of a set whose snoop was accepted after its tag beat was read
  is not reached by a run that fails without it. The restored core also
  sees and applies the snoop, so with this core model the missing re-copy
  corrects itself. The pipeline model covers the rule.
* The two voting cores always answer state reads with the same latency, so
  the state engine's queue that lines up unequal answers is not exercised.
* The bench cannot see the hub's grant counters. It checks instead that the
  beats taken from a voting core minus the beats at the m_ port never
  exceed 52 (48 grants, three skid entries and the output register).
* After a quiescing flag the model accepts agreed beats of up to 64 later
  slots as optional; only the absence of AR and AW after the reset request
  is checked strictly.
