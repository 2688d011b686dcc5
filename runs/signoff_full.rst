First whole sign-off run
========================

``signoff run signoff/tmr_hub.toml --out build/signoff_full`` ran on final-1: the routed hub after the ECO, its
DEF and its GDS, with every check, both modes and the three corners. It took about two hours on this
machine, most of it in timing (each corner's session about ten minutes on one thread) and in DRC (180 of
900 windows) and LVS. The verdict lines as far as the run had printed them:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    ERROR bench        0 of 1 items passed
            error run: the design's bench: there is no file tb/scratch_tb.sv
    PASS  size         2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input": apb_penable, apb_pwdata[22] ...
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  crossings    5 of 7 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_clk_reset_sync.stage2 (clk) to u_apb.u_clk_reset_sync.stage1 (pclk)
            fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  drc          3 of 3 items passed
            note: 94956 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    ERROR power        0 of 1 items passed        (no bench, so no workload)
    ERROR ir           0 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    FAIL  slack        32 of 36 items passed
            fail hold/func/FF: -0.001153 ns, g_core[2].u_group.state_rsp_rdata[75]$_DFF_P_/QN to u_state_engine.response_second[75]$_DFFE_PP_/D; 5 of 55162 endpoints miss
            fail hold/shift/SS: -0.10743 ns, u_apb.request_level$_DFFE_PP_/QN to u_apb.u_request_sync.stage1$_DFF_P_/D; 43 of 55174 endpoints miss
            fail hold/shift/TT: -0.087919 ns, same path; 54 endpoints miss
            fail hold/shift/FF: -0.077495 ns, same path; 80 endpoints miss
    PASS  macros       15 of 15 items passed

Setup is met in both modes at every corner. The worst functional setup paths at the slow corner on the
flow's own extraction have 23 ps to spare: ``m_awready`` into the voter's burst counters (9 to 10 levels) and
core B's delay-line select into its port registers (11 levels).

Hold in shift mode fails only on D pins. Of the 80 ends that miss at FF, 73 are clk flops fed from the APB
slave's pclk flops, one each is the reset pin into its synchronizer, and 5 are the functional FF misses
below. Shift mode times clk and pclk as one clock, with the pclk tree about 150 ps shorter than the clk tree,
while the functional constraints keep those crossings out of hold. No flop captures D while ``scan_en`` is 1,
and the pclk flops have a chain of their own, so the fix is a hold exception between the two clocks and on
the reset pins in the shift constraints, with that reason. It is not made yet. The scan paths themselves
(SI) meet hold at every corner, which is what the flow's repair with ``scan_en`` left free was for.

Hold in functional mode misses by 1.2 ps at FF on five ends of core C's state response into the state
engine. The flow's own extraction read 6.1 ps of hold slack there; the ECO now repairs hold with the 5 ps
margin that the earlier stages use.

The crossing entries were fixed in the configuration after this run: the clk reset into the pclk domain is
listed as a synchronizer, and the shift-mode entry for the reset pins, which matched nothing because shift
is not searched, is gone. Bench, gate simulation, mutants, coverage, power and drop could not run, because
design.json still named a placeholder bench when the run started; the testbench landed while it ran, and
its bench and mutant checks pass in CI since. The unread APB inputs are the RTL's.

========================== ====================================
figure                     final-1
========================== ====================================
setup WNS, flow, SS        +23.0 ps (extracted by the router)
hold WNS, flow, FF         +6.1 ps
hold WNS, sign-off, FF     -1.2 ps (func), -77.5 ps (shift)
router violations          0
DRC beyond stock rules     0
LVS                        clean
die                        293.54 x 294.03 um
utilization                58.2% (cells, taps and SRAMs)
hold buffers               6.13% of cell area (11,952 buffers)
SLVT cells                 0%
========================== ====================================

Left unchecked in this record: the checks that the run had not printed when it was written up (clock
skew at port registers, constraints, exceptions, routing and the record), which stand in
``build/signoff_full/report.json`` once the run ends.
