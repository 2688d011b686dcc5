Interface
=========

``tmr_hub`` connects one cluster of three 64-bit cores to the SoC's coherent
interconnect. Each core sees the hub as its whole memory system over AXI4
with ACE snoop channels, and the interconnect sees one ACE master. This page
gives every port and register, what is seen at the ports, and the outcome
wherever two requests meet on one address or resource.

Ports
-----

All widths are in bits. Direction is seen from the hub. Every output is
driven from a register, and every input is registered at the pin. A core
port uses one of the prefixes ``a_``, ``b_`` and ``c_``, written ``x_``
below.

Clocks, resets, test and sideband
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== === ===== ========================================================
port                 dir width description
==================== === ===== ========================================================
``clk``              in  1     core clock, 1.125 GHz
``rst_n``            in  1     ``clk`` domain reset, active low, asynchronous at the pin
``pclk``             in  1     APB clock, 100 MHz, asynchronous to ``clk``
``presetn``          in  1     ``pclk`` domain reset, active low, asynchronous at the pin
``test_mode``        in  1     1 in scan shift and capture; 0 in functional operation
``scan_en``          in  1     scan shift enable
``scan_in``          in  16    scan chain inputs
``scan_out``         out 16    scan chain outputs
``sys_irq``          in  8     interrupts, replayed to every core as ``x_irq``
``sys_reset_req``    out 1     cluster reset request after a quiesce
``sys_error``        out 1     a transaction timed out in triple mode
==================== === ===== ========================================================

Core port (``x_`` is ``a_``, ``b_`` or ``c_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI and ACE channels keep their usual names and meaning. The hub is
the slave on AW, AR, W, CR and CD, and the master on R, B and AC.

============================================================================ === ====== =================================================
port                                                                         dir width  description
============================================================================ === ====== =================================================
``x_awvalid`` ``x_awready``                                                  in  out    write address handshake
``x_awid`` ``x_awaddr`` ``x_awlen`` ``x_awsize`` ``x_awburst`` ``x_awlock``  in  83     6, 40, 8, 3, 2, 1, then 4, 3, 4, 4 for cache,
``x_awcache`` ``x_awprot`` ``x_awqos`` ``x_awregion`` ``x_awsnoop``                       prot, qos, region, then snoop 3, domain 2, bar 2,
``x_awdomain`` ``x_awbar`` ``x_awunique``                                                 unique 1
``x_arvalid`` ``x_arready``                                                  in  out    read address handshake
``x_arid`` ... ``x_arbar``                                                   in  83     as AW, with a 4-bit ``x_arsnoop`` and no unique
``x_wvalid`` ``x_wready`` ``x_wdata`` ``x_wstrb`` ``x_wlast``                in  145    write data, 128 data and 16 strobe bits
``x_rvalid`` ``x_rready`` ``x_rid`` ``x_rdata`` ``x_rresp`` ``x_rlast``      out 139    read data; ``x_rresp`` is 4 bits (ACE)
``x_bvalid`` ``x_bready`` ``x_bid`` ``x_bresp``                              out 8      write response
``x_acvalid`` ``x_acready`` ``x_acaddr`` ``x_acsnoop`` ``x_acprot``          out 47     snoop address
``x_crvalid`` ``x_crready`` ``x_crresp``                                     in  5      snoop response
``x_cdvalid`` ``x_cdready`` ``x_cddata`` ``x_cdlast``                        in  129    snoop data
``x_rack`` ``x_wack``                                                        in  1      read and write acknowledgements
``x_st_req_valid`` ``x_st_req_write`` ``x_st_req_addr``                      out 1+1+12  state request, beat address 0 to 2,239
``x_st_req_wdata``                                                           out 128    state write data
``x_st_req_ready``                                                           in  1      core accepts state requests
``x_st_rsp_valid`` ``x_st_rsp_rdata``                                        in  1+128  state read data, in request order
``x_halt_req``                                                               out 1      halt at the next instruction boundary while 1
``x_halted``                                                                 in  1      core is halted
``x_core_rst_n``                                                             out 1      core reset, active low
``x_irq``                                                                    out 8      replayed ``sys_irq``
============================================================================ === ====== =================================================

Interconnect port (``m_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``m_`` port carries the same channels in the other direction: the hub
drives AW, AR, W, CR, CD, ``m_rack`` and ``m_wack``, and receives R, B and AC.
The signal names are those of the core port with ``m_`` in front.
``m_crresp`` is loaded only with a beat, so it does not change while
``m_crvalid`` is 0, in reset too. The exceptions are a cycle where the CR
vote fails and the cycle the ``clk`` domain enters reset.

APB slave
~~~~~~~~~

================ === ===== ===========================================
port             dir width description
================ === ===== ===========================================
``apb_psel``     in  1     select
``apb_penable``  in  1     access phase
``apb_pwrite``   in  1     write
``apb_paddr``    in  12    byte address
``apb_pwdata``   in  32    write data
``apb_pstrb``    in  4     write strobes; only 4'hF is accepted
``apb_prdata``   out 32    read data
``apb_pready``   out 1     transfer complete
``apb_pslverr``  out 1     transfer failed
================ === ===== ===========================================

Port timing
-----------

Core and state ports have 360 ps of the 889 ps cycle outside the hub in each
direction, the ``m_`` and ``sys_`` ports 440 ps, and the APB port 5 ns of the
10 ns ``pclk`` cycle. Budgets count from the mean clock arrival at the port
registers. Drivers are ``BUFx4_ASAP7_75t_R`` and loads 5 fF.

Supply
------

The hub has one supply pair, ``VDD`` and ``VSS``, and no power domains.
Its supply pins in the abstract (``make views``) are the straps of the
top mesh: upright M9 straps 1.8 um wide with a VDD and a VSS strap in
every 5.6 um, and M8 straps of the same width and pitch across them. The
SoC feeds each rail from its bumps, one bump a rail every 50 um: VDD at
x = 10 + 50i um and y = 25 + 50j um, VSS at x = 32.4 + 50i um and
y = 50 + 50j um from the die's lower left corner, each taken on the
nearest M9 strap of its rail, at most 2.6 um from the bump's centre
(``[power]`` in the sign-off configuration). The static drop
of at most 2.5% a rail is judged with those points as ideal supplies, at
164 mW with the SRAMs at their stated 4 mW (64x256) and 2 mW (the others).
A different bump map needs the drop judged again.

Pin placement
-------------

Each core's ports lie on the edge beside its SRAM group, and every other
port on the south edge, so that the top level reaches the three cores, the
interconnect and the APB bus from different sides. Pins on the west and
east edges are on M4, and pins on the north and south edges on M5. A name
ending in ``_`` stands for every port with that prefix.

=============================================== ===== =====
ports                                           edge  layer
=============================================== ===== =====
``a_``                                          west  M4
``b_``                                          north M5
``c_``                                          east  M4
``m_`` ``sys_``                                 south M5
``apb_`` ``pclk`` ``presetn``                   south M5
``clk`` ``rst_n``                               south M5
``scan_`` ``test_mode``                         south M5
=============================================== ===== =====

Along the south edge the APB pins come first from the west, beside the
log SRAMs, then the interconnect and sideband pins with ``clk`` and
``rst_n`` at the middle of the edge, and the scan and test pins last. The
pin order file of the hand-off views (``tmr_hub.pins``, written by
``make views``) gives every signal pin in order along its edge, with its
direction, layer and position, so that the top level can place the
facing pins.

Hand-off views
--------------

``make views`` writes the views of the final layout into
``build/flow/views`` and then checks them (``make views-check``). They are
built outside CI and never kept in the repository. The file ``MANIFEST``
names the commit and the layout run that every view came from, with the
size and checksum of each file.

============================================ ==========================================================
file                                         contents
============================================ ==========================================================
``tmr_hub.gds``                              layout, with the SRAMs as black boxes
``tmr_hub.lef``                              abstract of the die, M1 to M7 blocked, supply pins on M8 and M9
``tmr_hub.pins``                             signal pins in order along each edge
``tmr_hub_ss.lib`` ``_tt.lib`` ``_ff.lib``   timing model at each corner, each written in a run of its own
``tmr_hub.v``                                final netlist, without taps, fillers and decap cells
``tmr_hub.spef``                             parasitics extracted from the final layout
``tmr_hub.func.sdc`` ``tmr_hub.shift.sdc``   constraints of each mode, as the block was timed
============================================ ==========================================================

The mode constraints are written out from the final layout, so each port
budget names the register whose clock arrival is nearest the mean, and
the top level needs none of the scripts that measured it. Read back with
the netlist and the parasitics, they give the block's own worst slacks.
The timing models are written with the functional constraints less their
driving cells, because the top level times its own drivers. Path
exceptions with ``-through`` or ``-to`` are left out of a model, so a model
can be tighter than the block. The SRAMs have one typical timing view,
which stands in at every corner.

What the cores see
------------------

Inbound replay. R, B and AC beats from the interconnect, ``sys_irq``, the
five readies that the hub grants (``x_awready``, ``x_arready``,
``x_wready``, ``x_crready``, ``x_cdready``) and ``x_halt_req`` are written
once per cycle into each core's delay line. Core *i* sees them at
its port ``8 + offset(i)`` cycles after they are at the ``m_`` pins (the input
register and the bundle register, then six cycles through the line). The offsets are set between
0 and 32 in the OFFSET register. The three cores therefore see the same
sequence, cycle for cycle, shifted by their offsets. The rule holds in every
cycle, also after an offset is raised: the core is then shown the cycles of
8 + its new offset before, so it sees some of them again. While an offset
changes between odd and even, which happens only while the cores are
halted or held in reset, a core can be shown for up to three cycles the
bundle of one cycle earlier or later. Offsets are
raised only while the cores are halted or held in reset.

Outbound vote. A beat that a core sends in a cycle when its replayed ready
is 1 is taken. The copies of a beat are released together and voted, and
the voted beat is at the ``m_`` port four cycles after the latest copy was at
its core port, five for a W beat released together with its burst's AW and
a CD beat released with its CR, and a W or CD beat that reaches ``m_``
within three cycles after a beat of its channel that waited for its AW or
CR can take one cycle more. With offsets 0/16/32, core A's copy of a
beat reaches ``m_`` 36 cycles after A sent it. A beat is released at the slot
of the largest configured offset in every mode, so in dual mode without the
core of that offset it reaches ``m_`` 4 + that offset less the larger
voting offset cycles after the voting cores' later copy (20 cycles at
offsets 0/16/32 with core C dropped, 36 at 0/0/32), which misses the
requirement's five cycles.

Throughput. Each outbound channel takes one beat a cycle from every core,
and every inbound channel delivers one beat a cycle. A grant is withheld
only while 48 grants of the channel are outstanding, or for AR and AW while
the transaction table is full. A voted AR or AW waits for a table entry
only while fewer than two entries are free, and then AR and AW take
turns.

Integration rules for the cores
-------------------------------

The hub relies on these rules, and a core that breaks one is flagged as
faulty:

* A core's outputs depend only on its state and on the inputs at its port.
  Nothing else (a timer, a free-running counter, an asynchronous input)
  may change what it sends or when.
* ``x_rready``, ``x_bready`` and ``x_acready`` are 1 whenever the core is
  out of reset, halted or not. A core that holds one of them at 0 while
  the hub presents a beat has disagreed.
* A core ignores R and B beats whose IDs it has no outstanding request
  for. A core that is reset during a resynchronization still sees, during
  the drain, the responses to requests it made before its reset.
* ``x_rack`` follows each R burst's last beat and ``x_wack`` each B beat,
  as ACE requires.
* ``x_halted`` is reported only at an instruction boundary with every read,
  write and refill of the core complete and its RACKs and WACKs sent. A
  halted core changes no state except through snoops and the state port,
  and it answers snoops.
* A core that leaves reset while ``x_halt_req`` is 1 stays halted, and
  starts its program in the cycle after ``x_halt_req`` falls. This is how
  the hub starts the cores at their offsets.
* From reporting halted until ``x_halt_req`` falls, ``x_st_req_ready`` stays
  at 1. Reads are answered in order on ``x_st_rsp_valid``, with no
  backpressure.
* A core changes a line's tag and state no later than the cycle in which
  it sends the CR for the snoop to that line, so a state read after the CR
  sees the new tag.
* When ``x_halt_req`` falls, every core clears all state that is not
  copied but changes its timing (instruction cache, TLBs, branch
  predictors, prefetchers) before its first instruction, so that the three
  cores restart with identical cycle behaviour.

State beats are numbered 0 to 63 for the architectural registers, 64 + *s*
for the tags and states of L1 set *s* (4 ways, 64-byte lines), and
192 + 16 *s* + *k* for data beat *k* of set *s*, 2,240 beats in all.

Integration rules for the SoC
-----------------------------

* ``rst_n`` may be asserted in mid-traffic only together with a reset of
  the interconnect port, because a reset hub forgets open transactions.
* ``m_rready`` and ``m_bready`` are 1 whenever the hub is out of reset.
  ``m_acready`` depends only on the hub's snoop entries and the last
  phases of a resynchronization, and in quiesce on whether any read or
  write of the hub is still open. In quiesce, snoops are taken while a
  read or write is open, since its response may wait for this cluster's
  answer, and each is answered with CR error. A few cycles after the last
  response (R last beat or B) is taken, ``m_acready`` falls and stays 0
  until reset. A snoop offered after that is not taken, and the
  interconnect must withdraw it when it acts on ``sys_reset_req``.
* ``sys_reset_req`` asks for a reset of the cluster and the hub. The hub
  has finished every transaction on the ``m_`` port when it is asserted,
  and from then it takes no snoop and owes nothing. With ``m_crready`` at 1
  and no W or CD burst open, it follows the quiesce, or the last response
  to the hub's reads and writes if one came later, within 45 cycles at any
  snoop rate (one CR error every five cycles for each of at most eight
  snoops held). A read or write whose response has not come, a timed-out
  one included, holds it back until the response arrives.
  Finishing costs data: W bursts are completed with strobes 0, and a CD
  burst that a CR promised before the quiesce is completed with zero data,
  so that line's dirty data is lost. The SoC must treat the cluster's dirty
  lines as lost after a reset request.
* The interconnect does not snoop a line between its R beats and the RACK
  for them, as ACE requires.
* The cluster joins the snoop domain only once the cores run (CTRL
  ``cores_run`` set). A snoop sent while the cores are held in reset is not
  answered and times out, which sets ``sys_error``.

Where requests meet
-------------------

=============================================== =====================================================================
case                                            outcome
=============================================== =====================================================================
R, B and AC beats in one cycle                  They enter one bundle and reach each core in the same cycle, in the
                                                order in which they were at the ``m_`` pins.
Snoop during the state copy                     The snoop reaches both majority cores in the same cycle. A set that
                                                was read before or while the snoop is open is copied again in the
                                                final pass, so the restored core gets the state after the snoop.
Snoop during the drain, final pass or an        ``m_acready`` is 0 from when the table and the AR, AW and W buffers
offset change                                   are empty until the phase ends. Snoops already accepted complete.
Snoop to a line with an outstanding write       The hub orders neither: the snoop and the write pass through separate
                                                pools and separate egress stalls, and the interconnect orders them as
                                                ACE requires. The CR is the cores' voted answer.
Two cores disagree in one cycle                 The slot's bitwise majority is issued unless it waits in an egress
                                                skid. The hub cannot tell which copy is good, so it then quiesces
                                                the ``m_`` port and asserts ``sys_reset_req``. One core disagreeing on
                                                several channels in one cycle is one disagreement.
A core disagrees in dual mode                   Quiesce, then ``sys_reset_req``.
Log full                                        New entries are dropped and counted in LOGSTAT; the counters still
                                                count.
Two events of one kind a cycle apart            The log holds one waiting event of each kind, so the second is
                                                dropped and counted in LOGSTAT. Events of different kinds in one
                                                cycle are all logged, one a cycle.
APB access during a ``clk`` reset               Completes with ``apb_pslverr`` and read data 0, and changes nothing.
``rst_n`` alone                                 The ``clk`` domain returns to its reset state two or three cycles after
                                                ``rst_n`` falls (synchronizer). From then every ready and valid at the
                                                core and ``m_`` ports is 0 and every ``x_core_rst_n`` is 0. Settings return
                                                to their reset values.
``presetn`` alone                               The APB slave returns to idle. An access in flight may complete in the
                                                ``clk`` domain or be dropped, and its response is dropped. Voting goes
                                                on.
First access after a reset ends                 Accepted, except that an APB access starting within two ``pclk``
                                                cycles after the ``clk`` domain leaves reset can still complete with
                                                ``apb_pslverr``, because the slave sees the reset through a
                                                synchronizer. The first cycle with readies at 1 is the third ``clk`` edge
                                                after ``rst_n`` rises; the first APB access may start in the first
                                                ``pclk`` cycle after ``presetn`` rises and waits for the synchronizer.
OFFSET written while ``cores_run`` is 1          ``apb_pslverr``; the offsets do not change.
=============================================== =====================================================================
