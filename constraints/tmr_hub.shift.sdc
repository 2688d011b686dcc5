# Scan shift mode, read after tmr_hub.common.sdc

# Clocks
# Both clocks come from the tester at 100 MHz in one phase, so they are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift holds the root gates open, keeps the synchronized resets inactive and selects SI at every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Scan ports by the clock of their chain
# The last chain holds the pclk flops, so its ports count from pclk and the other chains' ports from clk.
set pclk_scan_in [get_ports {scan_in[15]}]
set pclk_scan_out [get_ports {scan_out[15]}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}

# APB ports and the last chain on pclk
set pclk_inputs [concat [get_ports -filter "direction == input" apb_*] [get_ports presetn] $pclk_scan_in]
set pclk_outputs [concat [get_ports -filter "direction == output" apb_*] $pclk_scan_out]
set_input_delay {*}$pclk_edge -max 2000 $pclk_inputs
set_input_delay {*}$pclk_edge -min 0 $pclk_inputs
set_output_delay {*}$pclk_edge -max 2000 $pclk_outputs
set_output_delay {*}$pclk_edge -min 0 $pclk_outputs

# Every other port on clk
set clk_inputs [concat [get_ports -filter "direction == input" {a_* b_* c_* m_* sys_* rst_n}] $clk_scan_in]
set clk_outputs [concat [get_ports -filter "direction == output" {a_* b_* c_* m_* sys_*}] $clk_scan_out]
set_input_delay {*}$clk_edge -max 2000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 2000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# Asynchronous resets
# Each reset pin feeds only the first stage of its two-flop synchronizer, and no flop captures D while
# scan_en is 1. The pins have no timing relation to either clock, so their paths are bounded to one shift
# period and have no hold check, as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Shift times clk and pclk as one clock, but the APB handshake's levels and held fields still cross between
# two trees of different latency (pclk's is shorter), and no flop captures D while scan_en is 1. Each crossing
# is bounded to one shift period and has no hold check. The exceptions start at the launching flops only,
# so the scan chains and the scan ports keep their hold checks.
set pclk_launch [get_cells {u_apb.request_level* u_apb.held_write* u_apb.held_addr* u_apb.held_wdata*}]
set clk_launch [get_cells {u_apb.acknowledge_level* u_apb.held_rdata* u_apb.held_error* u_clk_reset_sync.stage2*}]
set_max_delay 10000 -ignore_clock_latency -from $pclk_launch -to [get_clocks clk]
set_false_path -hold -from $pclk_launch -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from $clk_launch -to [get_clocks pclk]
set_false_path -hold -from $clk_launch -to [get_clocks pclk]
