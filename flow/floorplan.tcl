# Floorplan of tmr_hub: outline, SRAMs, pins, taps, power grid and scan flops

source [file join [file dirname [info script]] common.tcl]
read_verilog $::env(SYNTH_NETLIST_FILE)
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Outline
# The core holds the synthesized cells and the SRAMs at the starting utilization, and is near square.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set row_height 0.270
set site_width 0.054
set rows [expr {int(ceil(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]

# The outline frozen with the RTL wins over the one that this netlist's area would give
if {[info exists ::env(CORE_ROWS)] && [info exists ::env(CORE_SITES)]} {
    set rows $::env(CORE_ROWS)
    set sites $::env(CORE_SITES)
    set core_height [expr {$rows * $row_height}]
}
set core_width [expr {$sites * $site_width}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMs by unit
proc macros_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Names keep the escapes of the netlist (g_core\[0\].u_group...)
set groups [dict create \
    core_a {^g_core\\?\[0\\?\]\.} \
    core_b {^g_core\\?\[1\\?\]\.} \
    core_c {^g_core\\?\[2\\?\]\.} \
    state {^u_state_engine\.} \
    log {^u_csr\.}]
set placed {}
dict for {group pattern} $groups {
    dict set members $group [macros_matching $pattern]
    lappend placed {*}[dict get $members $group]
}

# Each core group's pairs: the two delay-line SRAMs, W data with CD data, and AW with AR. A column is filled
# from the south, so the data pair lies nearest the voter; core B's row has it in the middle.
proc order_pairs {names pairs} {
    set ordered {}
    foreach pair $pairs {
        foreach part $pair {
            foreach name $names {
                if {[string match *$part* $name] && $name ni $ordered} { lappend ordered $name }
            }
        }
    }
    foreach name $names {
        if {$name ni $ordered} { lappend ordered $name }
    }
    return $ordered
}
set column_pairs {{u_w_fifo u_cd_fifo} {u_aw_fifo u_ar_fifo} {u_line.u_even u_line.u_odd}}
set row_pairs {{u_line.u_even u_line.u_odd} {u_w_fifo u_cd_fifo} {u_aw_fifo u_ar_fifo}}
foreach group {core_a core_c} {
    dict set members $group [order_pairs [dict get $members $group] $column_pairs]
}
dict set members core_b [order_pairs [dict get $members core_b] $row_pairs]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
        fail "SRAM [$inst getName] belongs to no unit of the floorplan"
    }
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# place_macro moves an SRAM onto the M4 track grid, which can push it out of the core by part of a
# track. Such a place is moved back by whole tracks.
proc put {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    set core [[ord::get_db_block] getCoreArea]
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - 0.048}]
        } elseif {[$box yMin] < [$core yMin]} {
            set y [expr {$y + 0.048}]
        } else {
            break
        }
    }
    $inst setPlacementStatus FIRM
}

# Facing pairs: one SRAM of each pair has its pins turned east (MY, or R180 with the clock pin south), the
# other keeps them west (R0, or MX), and the datapath channel lies between the two pin edges.
set channel $::env(MACRO_CHANNEL)
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Core B along the north edge, three pairs with their clock pins facing south
set x $core_left
foreach {first second} [dict get $members core_b] {
    lassign [macro_size $first] width height
    set y [expr {$core_top - $height}]
    put $first $x $y R180
    if {$second ne ""} {
        put $second [expr {$x + $width + $channel}] $y MX
    }
    set x [expr {$x + 2 * $width + $channel}]
    set b_bottom $y
}
if {![info exists b_bottom]} {
    set b_bottom $core_top
}

# Mismatch log SRAMs in the south-west corner beside the APB pins
set log [dict get $members log]
set log_top $core_bottom
if {[llength $log]} {
    lassign [macro_size [lindex $log 0]] width height
    put [lindex $log 0] $core_left $core_bottom MY
    if {[llength $log] > 1} {
        put [lindex $log 1] [expr {$core_left + $width + $channel}] $core_bottom R0
    }
    set log_top [expr {$core_bottom + $height}]
}

# Cores A and C in two columns against the west and east edges, halfway between the log SRAMs and core B.
# Stacked SRAMs keep a gap between them: abutted, the pins at their corners could not be reached cleanly.
proc column {names side low high} {
    global channel core_left core_right
    if {![llength $names]} { return }
    lassign [macro_size [lindex $names 0]] width height
    set count [expr {([llength $names] + 1) / 2}]
    set gap $::env(MACRO_STACK_GAP)
    set y [expr {($low + $high - $count * $height - ($count - 1) * $gap) / 2}]
    if {$side eq "west"} {
        set outer_x $core_left
        set inner_x [expr {$core_left + $width + $channel}]
        set outer_orientation MY
        set inner_orientation R0
    } else {
        set outer_x [expr {$core_right - $width}]
        set inner_x [expr {$core_right - 2 * $width - $channel}]
        set outer_orientation R0
        set inner_orientation MY
    }
    foreach {outer inner} $names {
        put $outer $outer_x $y $outer_orientation
        if {$inner ne ""} { put $inner $inner_x $y $inner_orientation }
        set y [expr {$y + $height + $gap}]
    }
}
set low [expr {$log_top + $channel}]
set high [expr {$b_bottom - $channel}]
column [dict get $members core_a] west $low $high
column [dict get $members core_c] east $low $high

# State engine's staging SRAMs in the centre, two facing pairs
set state [dict get $members state]
if {[llength $state]} {
    lassign [macro_size [lindex $state 0]] width height
    set x0 [expr {($core_left + $core_right) / 2 - $width - $channel / 2}]
    set y [expr {($core_bottom + $core_top - $::env(MACRO_STACK_GAP)) / 2 - $height}]
    foreach {first second} $state {
        put $first $x0 $y MY
        if {$second ne ""} { put $second [expr {$x0 + $width + $channel}] $y R0 }
        set y [expr {$y + $height + $::env(MACRO_STACK_GAP)}]
    }
}

# Halos: no cells against the SRAMs' edges
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach name $placed {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - int($halo_x * $dbu)}] [expr {[$box yMin] - int($halo_y * $dbu)}] \
        [expr {[$box xMax] + int($halo_x * $dbu)}] [expr {[$box yMax] + int($halo_y * $dbu)}]
}

# Rows and taps
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width 14

# Pins at their frozen places
# The pin placer would move pins with every new netlist, and the SoC's floorplan is drawn against these:
# each core's pins beside its SRAM group, the interconnect, APB, clock and scan pins on the south edge.
set pin_file [open [file join [file dirname [info script]] frozen_pins.txt]]
set pins_placed 0
while {[gets $pin_file line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} { fail "frozen pin $name is not a port of the design" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    incr pins_placed
}
close $pin_file
set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$pins_placed != $signal_ports} { fail "$pins_placed frozen pins for $signal_ports signal ports" }

# Power grid
source $::env(PDN_TCL)

# Scan flops
source [file join [file dirname [info script]] scan_replace.tcl]

# Every SRAM lies in the core, on the manufacturing grid, turned only within its plane, and clear of the others
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set boxes {}
foreach name $placed {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX MY R180}} { fail "$name is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "SRAMs placed: [llength $placed]"

check_supplies

write_db [stage_file floorplan odb]
write_def [stage_file floorplan def]
