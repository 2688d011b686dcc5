# Functional mode, read after tmr_hub.common.sdc

# Clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan and test mode are off in functional operation. Holding them at 0 times the flops through D, with the root
# gates on their enables and the synchronized resets in use, and leaves the shift paths to the shift mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Core ports
set core_inputs [get_ports -filter "direction == input" {a_* b_* c_*}]
set core_outputs [get_ports -filter "direction == output" {a_* b_* c_*}]
set_input_delay {*}$clk_edge -max 360 $core_inputs
set_input_delay {*}$clk_edge -min 0 $core_inputs
set_output_delay {*}$clk_edge -max 360 $core_outputs
set_output_delay {*}$clk_edge -min 0 $core_outputs

# Interconnect and SoC sideband
set fabric_inputs [get_ports -filter "direction == input" {m_* sys_*}]
set fabric_outputs [get_ports -filter "direction == output" {m_* sys_*}]
set_input_delay {*}$clk_edge -max 440 $fabric_inputs
set_input_delay {*}$clk_edge -min 0 $fabric_inputs
set_output_delay {*}$clk_edge -max 440 $fabric_outputs
set_output_delay {*}$clk_edge -min 0 $fabric_outputs

# APB slave
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_edge -max 5000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 5000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# Scan outputs
# Chain data leaves on scan_out only in shift, and nothing reads it at speed in functional mode. Its paths
# are bounded to one clk period in place of a port budget.
set_max_delay 889 -to [get_ports scan_out*]

# Scan inputs
# Once the chains are stitched, each scan_in pin reaches the SI pin of its chain's first flop, which no flop
# takes while scan_en is 0. The pins are treated as static: an input delay of 0 gives the path a start, the
# path is bounded to one clk period in place of a port budget, and it has no hold check.
set_input_delay 0 -clock clk [get_ports scan_in*]
set_max_delay 889 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# Asynchronous resets
# Each reset pin feeds only the first stage of its two-flop synchronizer. The pin has no timing relation to
# either clock, so the path is bounded to one period of the synchronizer's clock and has no hold check. The
# input delay of 0 only gives the bound a start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The APB handshake sends request and acknowledge levels through two-flop synchronizers and holds its request
# and response data until the far side has taken them. The clocks are asynchronous, so each crossing is bounded
# to one clk period, which keeps the held data ahead of its synchronized level, and has no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
