Function faults at the ports and the mend-4 layout
===================================================

Nine faults of the RTL of release 1.1 (d56db0b) were seen by driving the
block's ports. They are RTL changes after the freeze, each made for a
failing run. Every run below was added to the testbench with its mend, and
fails on the RTL of d56db0b with the testbench of 2e0f3e9 (the simulator,
seed 1, one run each) unless noted. The same runs pass on the mended RTL of
bc1b1b9, as do all 34 runs of the bench.

========================================== ======================= ==================================================================
fault and mend                             run                     on the RTL of d56db0b
========================================== ======================= ==================================================================
delay line shows stale bundles after an    ``offset_raise``,       core A shown ``x_irq`` 0x00 where ``sys_irq`` was 0x59 (offset
offset grows: the clock is kept for        ``resync_replay``       30); ``x_halt_req`` 0 at core B while ``cores_run`` is 0; a state
``LINE_LATENCY`` + ``MAX_OFFSET`` + 2                              request to core A while its ready is 0; the resync's release
cycles after every event                                           reaches core A alone
a resync soon after a release takes halted ``resync_back_to_back`` snoops held off for the drain before cores B and C halted again,
reports of the last one: the halt phase                            and the second resync never completes
waits for the end of the dropped core's
reset
a cut W or CD burst has the wrong length   ``quiesce_bursts``      ``m_wlast`` 1 on beat 7 of an 8-beat burst, and 0 on the last beat
at ``m_``: issue stops in the cycle after                          of a later burst
a vote that flags two cores
``sys_reset_req`` with snoops unanswered,  ``quiesce_snoops``      with a snoop offered every cycle, no ``sys_reset_req`` within 3,952
or never: in quiesce ``m_acready`` falls   ``quiesce_held_read``   cycles of the quiesce
once the table is empty, and
``quiesce_done`` waits for snoops on their
way
W and CD sent with their AW or CR up to 7  the latency bound,      25 beats of ``workload`` over the bound, for example an AW at
cycles late: the skid stalls only when the ``workload``            ``m_`` 7 cycles after its latest copy, 6 without the cycles its
beats on their way could overrun it                                channel was held; 21 of 23 runs fail the bound
AR and AW share one allocation a cycle:    ``address_pairs``       40 beats over the bound, and AR and AW at 454 beats per 1,000
the tracker registers three and four free                          cycles
entries
a late response frees a newer entry: a     ``late_snoops``,        TIMEOUTS reads 4 where 12 snoops timed out, and 2 where 4 reads
timed-out entry is kept until its response ``late_responses``      and writes did
a lowered window first counts the old      ``window_change``       ``sys_error`` 47 cycles after ``m_arvalid``, expected 28 to 30
period: the prescaler is cut to the new
one
the tracker's assertions fail on a         ``response_at_timeout`` ``read_free_matches`` fails in sign-off's Verilator build of the
response in its timeout cycle: they are                            bench; the simulator applies ``disable iff`` after the flag's
disabled by reset alone                                            update and passes it
========================================== ======================= ==================================================================

The first mend of the quiesce held ``m_acready`` at 0 through the whole
quiesce (2a572c6). The message model (``make model``) then deadlocked: a
read whose data the interconnect holds until this cluster answers a snoop
never completed, so ``sys_reset_req`` never came. ``quiesce_held_read`` was
added for that case and saw no ``sys_reset_req`` within 3,982 cycles of the
quiesce on 2a572c6. Snoops are now taken in quiesce while a read or write
is open (93766c3), both models pass, and the run sees ``sys_reset_req`` 133
cycles after the quiesce, most of it the read's latency.

The latency bound (every voted beat at most five cycles after its latest
copy, the cycles its channel could not take it left out, ``doc/verification.rst``)
fails on d56db0b in every run but ``apb_resets`` and ``short_window``. The
workload's ``vote_latency_cycles`` over the whole run is 11 there and 4 on
the mended RTL; without leaving any cycle out it reaches 22 on the mended
RTL, at the workload's start, where the cores keep up to 28 reads open
against 24 table entries and voted ARs wait for an entry.

Layout
------

The layout was run again from the frozen outline and pins. The pin placer
moved 3,552 of 3,610 signal pins for the first mended netlist, so the
floorplan now places every pin from ``flow/frozen_pins.txt``, written from
power-5's final DEF. Built from the RTL of release 1.1 with the frozen pins
(598662a), the final DEF is byte for byte power-5's (md5
6055399d9f012535e3ad3924d4620407).

All runs on the pinned 8 threads; slacks are the flow's own, on global route
estimates for the route stage and on extracted parasitics after the ECO.

======== ======== =========== ========== ========= =========== ==========================================
run      RTL      stage       WNS (ps)   hold (ps) cells       cause and what followed
======== ======== =========== ========== ========= =========== ==========================================
mend-1   d18fe8f  route       -32.5      6.4 (FF)  --          the skid's new stall adds two counts behind
                                                               ``m_arready`` (-24.7 ps at the clock tree):
                                                               the stall is now picked from three
                                                               comparisons of the registered count (5a7d537)
mend-2   5a7d537  clock tree  +27.3      5.1 (FF)  --          stopped before routing, since the quiesce
                                                               mend changes the voter
mend-3   9dc5f9a  ECO         -25.9      15.1 (FF) --          ``m_crready`` into the owed CD count (-24.2
                                                               ps routed, before the ECO); the ECO added
                                                               hold buffers on ``m_arready`` into the AR
                                                               valid (-8.5 ps): the counts behind the
                                                               readies are prepared and the handshakes only
                                                               pick one (f9b6bc3)
mend-4   f9b6bc3  ECO, GDS    +19.4      15.5 (FF) 97,687      met, but the quiesce mend changed again
                                                               (93766c3, above)
mend-5   93766c3  ECO, GDS    +2.7       15.2 (FF) 100,446     met; ``m_cdready`` into the owed CD count
                                                               is the worst path. This is the layout of
                                                               release 1.2, built from bc1b1b9
======== ======== =========== ========== ========= =========== ==========================================

mend-4 and mend-5 against power-5, each on its own final reports and own
checks:

=============================== ================= ================= =================
figure                          power-5           mend-4            mend-5
=============================== ================= ================= =================
flow's WNS after the ECO        +9.2 ps           +19.4 ps          +2.7 ps
flow's hold at FF               +15.0 ps          +15.5 ps          +15.2 ps
sign-off slack, setup and hold  +23.1, +6.1 ps    +29.2, +12.2 ps   +21.4, +8.1 ps
synthesized cells, flops        72,853, 24,801    73,093, 24,810    73,072, 24,810
routed cells                    102,941           97,687            100,446
hold buffers                    8.84%             6.52%             7.20%
SLVT cells                      1.08%             1.15%             1.12%
skew, insertion at SS           60.0, 293.8 ps    69.8, 293.4 ps    64.0, 307.1 ps
SRAM clock leads                11.2 to 28.6 ps   9.9 to 27.9 ps    18.6 to 29.7 ps
idle, full load at TT           4.16, 42.56 mW    4.42, 39.27 mW    4.21, 39.33 mW
=============================== ================= ================= =================

The sign-off slacks of mend-4 and mend-5 are from ``signoff run --only
slack,electrical`` on the builds of 2e0f3e9 and bc1b1b9's RTL (13 and 36
items passed each time), the other figures from ``make own-checks`` on the
same builds. The whole sign-off run and the release run on mend-5 are
recorded on their own.
