Hold in scan shift and at the fast corner
=========================================

The first whole sign-off run (``signoff_full``, on final-1) met setup everywhere but missed hold in two
places:

.. code-block:: text

    fail hold/func/FF: -0.001153 ns, g_core[2].u_group.state_rsp_rdata[75]$_DFF_P_/QN to u_state_engine.response_second[75]$_DFFE_PP_/D; 5 of 55162 endpoints miss
    fail hold/shift/SS: -0.10743 ns, u_apb.request_level$_DFFE_PP_/QN to u_apb.u_request_sync.stage1$_DFF_P_/D; 43 of 55174 endpoints miss
    fail hold/shift/FF: -0.077495 ns, same path; 80 endpoints miss

Shift mode times clk and pclk as one 10 ns clock, and the pclk tree reaches its flops about 120 ps before
the clk tree does. Every path from a pclk flop into a clk flop therefore failed hold in shift, although no
flop captures D while ``scan_en`` is 1 and the functional constraints already treat these paths as
asynchronous crossings. The same went for the two reset pins into their synchronizers.

Shift constraints
-----------------

The shift constraints now give these paths the functional treatment, a bound of one shift period with
``-ignore_clock_latency`` and no hold check. The reset pins are named as ports. The crossings start at the
flops that the crossing entries list (``request_level`` and the held request fields on pclk, and
``acknowledge_level``, the held response and ``u_clk_reset_sync.stage2`` on clk) and end at the other
clock. Hold is not cut from clock to clock, because the pclk chain's scan ports were timed on clk and
would have lost their hold checks with it. Those two ports (``scan_in[15]`` and ``scan_out[15]``, the last
chain, which holds the pclk flops) are now timed against pclk. On clk, ``scan_out[15]`` read 0.0 ps of hold
slack at FF on the first layout of this round, launched by a flop whose clock arrives 130 ps before the clk
mean.

In a timing session of the project's own on the final layout at FF, every new exception covers paths. The bounds are met
by over 7.7 ns, the cut paths report no hold check, and the SI pins and scan ports keep theirs (the worst SI
pin behind a scan input has 35 ps).

Functional hold at FF
---------------------

The flow's own timing put the failing paths 8 to 9 ps on the safe side. For ``response_second[112]`` it
read +8.3 ps where sign-off read -1.0 ps, and nearly all of the difference is the capture clock, which
runs behind a root gate and a clock gate and arrived 10.7 ps later in sign-off. A hold margin of 5 ps in the
ECO would not have touched these paths, so the ECO now repairs hold to 15 ps (``ECO_HOLD_MARGIN``). The
earlier stages keep 5 ps.

Scan ports in the ECO
---------------------

The flow is timed in functional mode only, where the scan ports have no hold check. On the first layout of
this round, ``scan_in[11]`` reached the SI pin of its chain's first flop 5.3 ps too early at FF in shift,
because that flop sits on a late branch. The ECO now replaces the functional treatment of the scan ports
with the shift mode's minimum delays, each chain's ports counted from the mean arrival of its own clock, so
the hold repair covers them too.

Rebuild
-------

The RTL, several flow scripts, the outline and the functional constraints had all changed since final-1,
so ``make gds`` rebuilt the hub from synthesis rather than rerunning only the ECO. final-2 is therefore a
new layout of the current RTL.

====================================== ============================ ==============================
figure                                 final-1                      final-2
====================================== ============================ ==============================
setup WNS, flow, SS                    +23.0 ps                     +23.4 ps
hold WNS, flow, FF                     +6.1 ps                      +15.7 ps
hold WNS, sign-off, func, FF           -1.2 ps                      +12.3 ps
hold WNS, sign-off, shift, SS          -107.4 ps                    not reached
hold WNS, sign-off, shift, FF          -77.5 ps                     +12.3 ps
setup WNS, sign-off, func, SS          met                          +22.1 ps
cells (standard cells and SRAMs)       96,448                       103,167
hold buffers                           6.13% of cell area (11,952)  8.69% of cell area (17,868)
design area                            46,641 um2                   47,186 um2
router violations                      0                            0
====================================== ============================ ==============================

The figures for final-2 come from ``signoff run signoff/tmr_hub.toml --only slack,sdc,constrained,exceptions,clocks
--out build/signoff_timing``, read from its reports while it ran. The run was stopped at the end of the session before it printed
any verdict. Functional mode had finished at all three
corners (hold +39.7 ps at SS, +25.3 ps at TT and +12.3 ps at FF, setup +22.1 ps at SS on ``m_arready`` into
the voter) and shift mode at FF (hold +12.3 ps, on the same SRAM write data paths). Shift at SS and TT, and
the checks on clocks, constraints and exceptions, were not reached, so their verdicts are unchecked in this
record. The hold buffers rose from 6.13 to 8.69% of the cell area, within the 10% limit of the cell mix
check but closer to it.
