# SRAM clock taps
# Each SRAM clock pin gets a buffer of its own, fed from the point of its branch that brings the pin
# SRAM_CLOCK_LEAD ps ahead of the registers that write the SRAM. The lead pays for the SRAM's input hold
# out of the setup margin into the SRAM. Expects sram_nets: SRAM name to the clock net it had before the tree.

proc mid_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2.0}]
}

source [file join [file dirname [info script]] clock_nets.tcl]

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of a branch down to its gates and registers, each with its driving pin
proc branch_nets {root_name} {
    set block [ord::get_db_block]
    set root [$block findNet $root_name]
    if {$root eq "NULL"} { fail "clock net $root_name is gone after the tree" }
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set pin [get_ports [$net getName]]
            set place [pin_center [lindex [$net getBTerms] 0]]
        } else {
            set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            set place [pin_center $driver]
        }
        lappend found [list $net $pin $place]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set lead $::env(SRAM_CLOCK_LEAD)
set reach [expr {$::env(SRAM_TAP_REACH) * [$block getDbUnitsPerMicron]}]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} { fail "no cell $::env(SRAM_CLOCK_BUFFER)" }
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Targets: the mean arrival of the registers that drive each SRAM's inputs, less the lead
set taps {}
set index 0
foreach sram [lsort [dict keys $sram_nets]] {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
        if {![regexp {/clk$} [get_full_name $pin]]} { lappend inputs $pin }
    }
    set writers {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        if {[get_full_name $cell] ne "" && [llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
            lappend writers [get_full_name $cell]/CLK
        }
    }
    if {![llength $writers]} { fail "no register writes $sram" }
    set step [expr {max(1, [llength $writers] / 48)}]
    set arrivals {}
    for {set i 0} {$i < [llength $writers]} {incr i $step} {
        set time [mid_arrival [get_pins [lindex $writers $i]]]
        if {$time ne ""} { lappend arrivals $time }
    }
    set target [expr {[mean $arrivals] - $lead}]

    set pin [[$block findInst $sram] findITerm clk]
    lassign [pin_center $pin] pin_x pin_y
    set candidates {}
    foreach item [branch_nets [dict get $sram_nets $sram]] {
        lassign $item net driver place
        set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
        set time [mid_arrival $driver]
        if {$time ne ""} { lappend candidates [list $net $time $distance [net_distance $net $pin_x $pin_y]] }
    }

    set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$index"]
    set clock_net [odb::dbNet_create $block "sram_clk_$index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $pin_y
    $buffer setPlacementStatus PLACED
    dict set taps $sram [dict create buffer $buffer target $target candidates $candidates \
        delays [dict create $::env(SRAM_CLOCK_BUFFER) 50.0] size $::env(SRAM_CLOCK_BUFFER) tap NULL]
    incr index
}

# Buffer delay of each size at each SRAM, measured on a first choice of taps
proc measure_sizes {} {
    global taps
    foreach size $::env(SRAM_CLOCK_BUFFERS) {
        set master [[ord::get_db] findMaster $size]
        if {$master eq "NULL"} { fail "no cell $size" }
        dict for {sram tap} $taps { [dict get $tap buffer] swapMaster $master }
        estimate_parasitics -placement
        dict for {sram tap} $taps {
            set tap_time [lindex [lsearch -inline -index 0 [dict get $tap candidates] [dict get $tap tap]] 1]
            dict set taps $sram delays $size [expr {[mid_arrival [get_pins $sram/clk]] - $tap_time}]
        }
    }
}

# Tap and size of a list of candidates that bring the pin nearest its target, with the miss
proc best_tap {tap items} {
    set best [list 1e9 NULL ""]
    foreach item $items {
        lassign $item net time
        dict for {size delay} [dict get $tap delays] {
            set miss [expr {abs($time + $delay - [dict get $tap target])}]
            if {$miss < [lindex $best 0]} { set best [list $miss $net $size] }
        }
    }
    return $best
}

# Tap and size that bring the pin nearest its target, among the nets whose driver lies within the reach.
# Nets beyond the reach are taken only where no near one exists. Where the best of them misses by more
# than twice the tolerance, nets that pass within the reach of the pin, by their nearest pin, are weighed
# too: on power-2 core C's delay-line pair stayed 26 ps late behind the earliest net driven near it,
# while an earlier net ran close by. Taking nets by their nearest pin for every SRAM (power-3) moved
# most taps and raised hold buffers from 7.8% to 10.0% of cell area. The first choice, made before the
# sizes' delays are measured, takes near nets only.
proc choose_taps {{passing_nets 1}} {
    global taps reach
    dict for {sram tap} $taps {
        set candidates [dict get $tap candidates]
        set near [lmap item $candidates { if {[lindex $item 2] <= $reach} { set item } else continue }]
        if {![llength $near]} { set near $candidates }
        lassign [best_tap $tap $near] best_miss best best_size
        if {$passing_nets && $best_miss > 2 * $::env(SRAM_CLOCK_TOLERANCE)} {
            set passing [lmap item $candidates {
                if {[lindex $item 3] <= $::env(SRAM_TAP_REACH)} { set item } else continue
            }]
            lassign [best_tap $tap $passing] miss net size
            if {$miss < $best_miss} { lassign [list $miss $net $size] best_miss best best_size }
        }
        set buffer [dict get $tap buffer]
        $buffer swapMaster [[ord::get_db] findMaster $best_size]
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $best
        dict set taps $sram tap $best
        dict set taps $sram size $best_size
    }
    estimate_parasitics -placement
}

proc measure_taps {} {
    global taps
    set misses 0
    dict for {sram tap} $taps {
        set at_pin [mid_arrival [get_pins $sram/clk]]
        set tap_time [lindex [lsearch -inline -index 0 [dict get $tap candidates] [dict get $tap tap]] 1]
        dict set taps $sram delays [dict get $tap size] [expr {$at_pin - $tap_time}]
        dict set taps $sram arrival $at_pin
        set miss [expr {abs($at_pin - [dict get $tap target])}]
        if {![dict exists $tap best_miss] || $miss < [dict get $tap best_miss]} {
            dict set taps $sram best_miss $miss
            dict set taps $sram best [list [dict get $tap tap] [dict get $tap size]]
        }
        if {$miss > $::env(SRAM_CLOCK_TOLERANCE)} { incr misses }
    }
    return $misses
}

# The best round for each SRAM
proc keep_best_taps {} {
    global taps
    dict for {sram tap} $taps {
        lassign [dict get $tap best] net size
        set buffer [dict get $tap buffer]
        $buffer swapMaster [[ord::get_db] findMaster $size]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
        dict set taps $sram tap $net
        dict set taps $sram size $size
    }
    estimate_parasitics -placement
    measure_taps
}

choose_taps 0
measure_sizes
for {set round 1} {$round <= 3} {incr round} {
    choose_taps
    set misses [measure_taps]
    puts "SRAM clock taps, round $round: $misses SRAMs more than $::env(SRAM_CLOCK_TOLERANCE) ps off their target"
    if {!$misses} break
}
keep_best_taps

dict for {sram tap} $taps {
    puts [format "SRAM clock %-56s tap %-44s %-20s arrival %6.1f ps, target %6.1f ps" \
        $sram [[dict get $tap tap] getName] [dict get $tap size] [dict get $tap arrival] [dict get $tap target]]
}
set_dont_touch [get_cells sram_clkbuf_*]
