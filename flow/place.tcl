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
# Root clock gates
# The five gates of the RTL form the top of the tree, so they sit in one row just north of the clk pin and
# stay there. Their enables then travel to the root, which costs far less than a branch of the tree would.
set block [ord::get_db_block]
set root_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_gate* [$inst getName]]} {
        lappend root_gates $inst
    }
}
if {![llength $root_gates]} { fail "no root clock gate (u_gate) found" }
set clock_pin [[$block findBTerm clk] getBBox]
set target_y [expr {[$clock_pin yMax] + int($::env(ROOT_GATE_RISE) * [$block getDbUnitsPerMicron])}]
set gate_center [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set clearance [expr {20 * [$block getDbUnitsPerMicron]}]
set gate_row ""
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    set row_box [$row getBBox]
    if {[$row_box xMin] > $gate_center - $clearance || [$row_box xMax] < $gate_center + $clearance} continue
    if {$gate_row eq "" || abs($y - $target_y) < abs([lindex [$gate_row getOrigin] 1] - $target_y)} { set gate_row $row }
}
lassign [$gate_row getOrigin] row_x row_y
set site_width [[$gate_row getSite] getWidth]
set gate_pitch [expr {int($::env(ROOT_GATE_PITCH) * [$block getDbUnitsPerMicron])}]
set x [expr {$gate_center - [llength $root_gates] * $gate_pitch / 2}]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] == $row_y} { lappend taken [list [$box xMin] [$box xMax]] }
    }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
    set width [[$inst getMaster] getWidth]
    set site_x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    # Step past the taps of the row
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$site_x < $high && $low < $site_x + $width} {
            set site_x [expr {$row_x + (($high - $row_x + $site_width - 1) / $site_width) * $site_width}]
        }
    }
    $inst setOrient [$gate_row getOrient]
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    lappend taken [list $site_x [expr {$site_x + $width}]]
    set x [expr {$site_x + $gate_pitch}]
}
puts "Root clock gates placed: [llength $root_gates]"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} { lappend placement_options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend placement_options -routability_driven }
global_placement {*}$placement_options

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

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
