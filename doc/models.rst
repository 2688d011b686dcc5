Protocol models
===============

Two Murphi models check the hub's protocol before the state engine and the
skew buffers are written in RTL. The message model follows every beat between
three cores, the hub and an interconnect that serves a second cluster. The
pipeline model follows the state engine cycle by cycle while snoops change the
tags it is copying. Both are checked with rumur by ``make -C model/murphi``,
which translates each model to C, compiles it with ``-O2 -mcx16``, runs it
with four threads under a five-minute limit and fails on any error, deadlock
or missing verdict. The build products and logs go to ``build/murphi/``.

Results
-------

The figures below come from ``make -C model/murphi`` on the development
machine (four verifier threads).

============================  ===========  ============  ===============
model                         states       rules fired   verifier time
============================  ===========  ============  ===============
``hub_messages.m``            1,179,898    3,387,923     64 s
``state_pipeline.m``          411,504      635,184       13 s
============================  ===========  ============  ===============

Generating and compiling the C adds about a minute, so the whole target takes
about 130 s. Both models report no error. Each was also seen to fail on a
copy with one rule taken out (see Counterexamples below).

A clean result means little if the interesting states are never reached, so
each of these was confirmed once with a temporary invariant that had to fail:
a resync that ends in triple mode, a final pass that copies a set again, a
snoop accepted during the copy, a lead handover, an AW held for a full table,
a full credit counter with a beat waiting, dirty data passed to the other
cluster, quiesce with strobe-0 W beats, generated CR errors, CD beats and
RACKs, a second disagreement during the copy, the reset request, and dual
mode without resync running to the end. In the pipeline model both pool
entries were seen open at once.

Message model
-------------

``hub_messages.m`` holds the three cores, their inbound delay lines, the skew
buffers, the voter, the credit counters, the read and write table, the snoop
pool, the mode control, the state copy at message level and the quiesce
sequence. The interconnect holds one coherent line and one non-coherent
address, a memory, and a second cluster that may issue two ReadUniques to the
line. The interconnect serves requests to the line strictly in order and must
snoop this cluster before it answers the other cluster, which is the
dependency of the design review (DR-3).

Every core runs the same program: a ReadUnique with a store on the returned
data, a two-beat write to the non-coherent address, and the RACK and WACK. A
core answers every snoop with a CR and, if it holds the line dirty, two CD
beats.

Time is a sequence of inbound bundles. The hub writes a bundle with the
grants of the five outbound channels (granted while the counter is below the
capacity) and at most one event (R, B, AC, halt or release). Every core takes
the bundles in order, the cores in the order of their configured offsets, and
the lead can be up to two bundles ahead of the latest core. A core's beats for
a bundle are stored with that bundle, and the vote happens when the latest
configured core takes it, which is the vote slot. A voted beat then waits in
its channel's FIFO until the ``m_`` port takes it.

Faults corrupt, add or drop a beat on W or RACK of a voting core. The number
of faults (0, 1 or 2) and whether resynchronization is enabled are chosen in
the start state.

A message that a state does not expect stops the check, at the core (R, B or
AC), at the hub (CR or CD voted without an open snoop) and at the interconnect
(W without AW, CR without a snoop, CD without a CR that promised data, RACK or
WACK without a response, a corrupted beat). The other checks are:

* ownership: the cluster's CR promises data exactly when the interconnect
  gave the line to the cluster and has not taken it back, and the line has one
  owner
* data: CD data equals the value returned to the cluster plus the core's store
* restored core: registers and line equal the majority's when the release is
  written
* credits: each counter equals the granted slots not yet voted plus the voted
  beats not yet taken by the ``m_`` port, and no FIFO holds more than its
  capacity
* quiesce: when ``sys_reset_req`` is raised the interconnect has no write
  waiting for data, no snoop waiting for CR or CD, and no RACK or WACK owed
* progress: from every state the cluster can reach a state where every
  voting core has finished and the interconnect is idle, or the reset request

Sizes and omissions
~~~~~~~~~~~~~~~~~~~

============================  =====  ====================
parameter                     model  design
============================  =====  ====================
skew FIFO capacity            2      48 beats
lead ahead of latest core     2      up to 32 + line
W and CD burst                2      4 beats
read and write table          1      ``TRACKER_ENTRIES``
snoop pool                    1      separate pool
coherent lines                1      L1 of 512 lines
faults                        2      any
============================  =====  ====================

The model leaves out the cycle timing of the FIFOs (covered by bench runs at
offsets 0/0/0 to 0/16/32), the three-entry skid, timeouts, ``sys_irq``, the
APB block, clock gating, and faults in the cores' state. Because the
interconnect serializes the one line, at most one snoop is open, so the order
of CRs for several open snoops is only checked in the pipeline model. Idle
bundles are written only while a core has a beat to send, which removes runs
of idle bundles that differ only in their grants. A second fault is injected
only after the first has been voted, because two unvoted faults in triple
mode outvote the good core and are outside what a 2-of-3 voter can mask.

Pipeline model
--------------

``state_pipeline.m`` is one rule a clock cycle. The engine issues one state
read a cycle to both majority cores (tags of every set, then data of every
set). The cores sample the read one cycle later, the two copies are compared
and staged, and the beat is written to the restored core. A snoop is accepted
in any cycle of the main pass while a pool entry is free, to any set. It
reaches both majority cores two cycles later (equal offsets), the cores
change the tag 0 to 3 cycles after that, emit the CR 0 or 1 cycle after the
tag change, and the CR is voted two cycles later, which closes the snoop. An
invalidating snoop makes the tag Invalid and a sharing snoop turns Modified
into Shared.

The re-copy map marks a set when a snoop to it is accepted after the set's
tag read was issued, and when the set's tag read is issued while a snoop to
it is open (including the acceptance cycle). After the main pass the engine
holds AC off and waits until no snoop is open, then copies the marked sets
again (tag and data), drains and releases. At release every set of the
restored core must equal the majority's.

The model has 4 sets (128 in the design), one tag beat and one data beat a
set, three snoops a resync and two pool entries. It leaves out the register
beats and the 15 further data beats a set, because the halted cores never
change them, and the staging SRAM latency, because nothing reads the staged
beats before they are written. The state port has no stalls. The plan states
none, and the engine relies on one beat a cycle.

Decisions for the specification
-------------------------------

Writing the models needed the following rules. Each is checked by the model
named in brackets and belongs in the specification.

#. The vote slot of a bundle is the cycle the latest configured core takes
   it, whether or not that core is still voting. A dropped core's delay line
   keeps running while it is held in reset (message).
#. A beat can only enter a skew buffer in a slot that the replayed ready
   granted, so every voted beat belongs to a granted slot and returns its
   credit exactly once (message).
#. A core halts only at an instruction boundary with no read, write, RACK or
   WACK outstanding, and it keeps answering snoops while halted (message).
#. The offsets are made equal, and later restored, only with every skew
   buffer empty, including CR and CD beats already voted but stalled by the
   ``m_`` port, and with the delay lines drained (message).
#. A core changes the tag no later than the cycle in which it sends the CR
   for that snoop. The hub sees only the CR, so a CR ahead of the tag change
   would close the snoop while the old tag can still be read (pipeline).
#. A state read and a tag change in the same cycle return the old tag. The
   re-copy rule is written for that worst case (pipeline).
#. A snoop accepted in the cycle in which its set's tag read is issued marks
   the set (pipeline).
#. A snoop pool entry is freed when the CRs and CDs are voted, so a new AC can
   be accepted while an earlier CR still waits for ``m_crready``. The CR FIFO
   keeps the order (message).
#. The interconnect does not snoop a line between its R and the RACK for the
   cluster's read of that line, so the cores always see the AC after they
   sent the RACK (message, asserted at the cores).
#. In quiesce, AR, AW and W beats not yet taken by the ``m_`` port are discarded
   and the open burst is completed with strobe-0 beats. CR and CD beats voted
   before the second disagreement are still sent. A snoop without a CR at the
   ``m_`` port gets CR error. A CD burst already promised is completed with zero
   data, so that line's data is lost, which the integration notes must say
   (message).
#. ``sys_reset_req`` is raised only with the table empty, the open burst
   completed, every snoop answered, every CD burst finished and every RACK
   and WACK sent (message).
#. The restored core's registers and line are written while it is held in
   reset. It rejoins the vote with the release bundle, which is written only
   after the offsets are restored with empty delay lines (message).

Counterexamples
---------------

Each counterexample below was produced by a copy of a model with one rule
changed back to the plan before its fixes. The copies are not kept.

Credit return at the earliest core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the fix, the counter was decremented when the earliest voting core
showed no beat in a granted slot. Now it is decremented at the vote slot of
the latest configured offset if the majority shows no beat there, and
otherwise when the voted beat is released. The message model failed with
``credit returned twice`` after 816 states. Two bundles are written with all
five channels granted. Lead A takes both, with an extra RACK from a fault in
the first, and returns the CR and CD credits of both empty slots. B and C take
the first bundle, the vote drops A and B becomes the lead. B then takes the
second bundle, its CR slot is empty, and the CR credit is returned a second
time. A wrapping counter stops that channel's grants for good, and a
saturating one grants a beat beyond the FIFO capacity.

Bench run: offsets 0/16/32, a fault on the lead's output while every channel
is granted and idle, then full-rate traffic, with an assertion that each
credit counter equals the outstanding grants and no FIFO exceeds 48 beats.

Snoops held off from the halt request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``m_acready`` held low from the halt request instead of from the moment
the AR, AW and W skew buffers and the table are empty, the message model
reached a deadlock after 29,715 states. C is dropped by a W fault right after
the cores sent their ReadUnique and write. The other cluster's ReadUnique
reaches the interconnect first, the cluster's AR takes the only table entry
behind it, and the interconnect offers the snoop that must come first. The
hub refuses it, so no R returns, the cores never reach a point where they can
halt, and the AW waits for the table.

Bench run: a ReadUnique to a line that the interconnect model has queued
behind another cluster's request, with a fault injected so that the halt
command follows it. The resync must finish without a timeout.

Copy started with a write outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan let a core report halted between any two instructions and started
the copy once both majority cores were halted. Now a core halts only with its
reads, writes and refills complete, and the copy waits for an empty table and
every RACK and WACK voted. With the old rules the message model failed with
``restored registers differ from the majority`` after 78,239 states. The
majority cores halt while their write's B is still outstanding, the registers
are copied, and the B then reaches the majority cores during the copy and
changes their state, but not the restored core's.

Bench run: resync requested while a write burst is in flight with the B
delayed by the interconnect model, checking the restored core's registers
against the majority's at release.

Re-copy mark for a set read while its snoop is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the rule that marks a set read while a snoop to it is open, both
models fail. The pipeline model fails at release after 8,649 states. An
invalidating snoop to set 0 is accepted in the first cycle of the main pass,
the cycle in which the tag read of set 0 is issued. Set 0 has not been read
when the snoop arrives, so it is not marked. The cores sample Modified one
cycle later and invalidate the line two cycles after the snoop reached them.
The restored core keeps set 0 Modified while the majority holds it Invalid.
The message model fails the same way with ``restored line differs from the
majority``: the snoop is taken by both majority cores before the line is
read, and the CR that changes their tag comes after the read.

Bench runs: resync with an invalidating snoop accepted in the cycle the
engine reads the snooped set, and with one to set N+1 while set N is read.

Final pass before the open snoops close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the final pass starts as soon as the main pass ends, without waiting for
the open snoops to close, the pipeline model fails at release after 9,757
states. A snoop to set 0 is accepted in the last cycle of the main pass. Set 0
was read long before, so it is marked, but the final pass reads it again
before the cores invalidate it, and nothing marks it after that.

Bench run: resync with an invalidating snoop to an already copied set in the
last cycles of the main pass, with the core model's tag change at its latest.
