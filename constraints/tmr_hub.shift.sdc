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

# APB ports on pclk
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_edge -max 2000 [concat $apb_inputs [get_ports presetn]]
set_input_delay {*}$pclk_edge -min 0 [concat $apb_inputs [get_ports presetn]]
set_output_delay {*}$pclk_edge -max 2000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# Every other port on clk, scan ports included
set clk_inputs [get_ports -filter "direction == input" {a_* b_* c_* m_* sys_* scan_in* rst_n}]
set clk_outputs [get_ports -filter "direction == output" {a_* b_* c_* m_* sys_* scan_out*}]
set_input_delay {*}$clk_edge -max 2000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 2000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs
