# Timing-driven global placement, port buffers, electrical repair and legalization

source [file join [file dirname [info script]] common.tcl]
read_db [stage_file floorplan odb]
read_constraints
set_dont_use $::env(PLACE_DONT_USE)

# The clocks are ideal until the tree is built. The SRAM clock pins are planned to arrive ahead of the
# registers that write them, so they get that lead here too.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_clocks [$inst getName]/clk }
}
if {[llength $sram_clocks]} {
    set_clock_latency -$::env(SRAM_CLOCK_LEAD) [get_pins $sram_clocks]
}

# Constraint coverage
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops

if {[info exists ::env(PRE_GLOBAL_PLACE_TCL)] && [file exists $::env(PRE_GLOBAL_PLACE_TCL)]} {
    source $::env(PRE_GLOBAL_PLACE_TCL)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} { lappend placement_options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend placement_options -routability_driven }
global_placement {*}$placement_options

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
if {$::env(PLACE_REPAIR_TIMING)} {
    repair_timing -setup -skip_pin_swap
}

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
set report_dir [file dirname [stage_file place def]]
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew input_pins} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db [stage_file place odb]
write_def [stage_file place def]
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] [stage_file place v]
