# SRAM clock taps on the routed database
# The taps chosen at the clock tree stage on placement estimates drift by up to 20 ps once the tree is
# routed. Each SRAM whose lead is off by more than SRAM_CLOCK_TOLERANCE is moved to the tap of its branch
# that brings it nearest SRAM_CLOCK_LEAD ahead of its writing registers, on extracted parasitics, and the
# nets that changed are routed again. Buffers keep their size and place.

source [file join [file dirname [info script]] clock_nets.tcl]

proc eco_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc driver_pin {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [get_ports [$net getName]] }
    return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

# Top of a tap's branch: the output of its root gate, or the clock port's net
proc branch_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
    fail "no root above clock net [$net getName]"
}

# Tree nets below a root, other SRAMs' own clock nets left out
proc tree_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && ![string match sram_clk* [$inst getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc writer_arrival {sram} {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
        if {![regexp {/clk$} [get_full_name $pin]]} { lappend inputs $pin }
    }
    set times {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin]} {
            set time [eco_arrival $clock_pin]
            if {$time ne ""} { lappend times $time }
        }
    }
    if {![llength $times]} { fail "no register writes $sram" }
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# Arrival at an SRAM clock pin with each buffer size in place, on the parasitics at hand
proc size_misses {buffer pin target} {
    set current [$buffer getMaster]
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set misses {}
    foreach size $::env(SRAM_ECO_BUFFERS) {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        dict set misses $size [expr {[eco_arrival $pin] - $target}]
    }
    $buffer swapMaster $current
    $buffer setDoNotTouch $held
    return $misses
}

# New cells and new sizes are legalized with every other cell held in place
proc legalize {insts} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}

set tap_block [ord::get_db_block]
set tap_lead $::env(SRAM_CLOCK_LEAD)
set tap_tolerance $::env(SRAM_CLOCK_TOLERANCE)
set tap_reach $::env(SRAM_ECO_REACH)
set tap_wire_delay $::env(SRAM_TAP_WIRE_DELAY)
set delay_master [[ord::get_db] findMaster $::env(SRAM_DELAY_BUFFER)]
if {$delay_master eq "NULL"} { fail "no cell $::env(SRAM_DELAY_BUFFER)" }
set srams [lsort [lmap inst [$tap_block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getName } else continue }]]
set writers {}
foreach sram $srams {
    dict set writers $sram [writer_arrival $sram]
}

set delays [llength [get_cells -quiet sram_clkdly_*]]
# Tap moves are made in the first tuning only, since a far tap's wire and the load it adds to its net are
# hard to foresee. After its first round a pin moves only where no size or delay buffer at its present tap
# comes within twice the tolerance. On power-1 core C's delay-line pair stayed 26 ps late at the fastest
# size through every round, because the first round's move on their shared tap net went to another SRAM.
for {set round 1} {$round <= $::env(SRAM_ECO_ROUNDS)} {incr round} {
    set changed {}
    set touched {}
    set misses 0
    global_route -start_incremental
    foreach sram $srams {
        set target [expr {[dict get $writers $sram] - $tap_lead}]
        set pin [get_pins $sram/clk]
        set arrival [eco_arrival $pin]
        set miss [expr {$arrival - $target}]
        if {abs($miss) <= $tap_tolerance} continue
        incr misses

        set clock_net [[$tap_block findInst $sram] findITerm clk]
        set buffer [[[$clock_net getNet] getFirstOutput] getInst]
        set head $buffer
        set ahead [[[$buffer findITerm A] getNet] getFirstOutput]
        if {$ahead ne "NULL" && [string match sram_clkdly_* [[$ahead getInst] getName]]} { set head [$ahead getInst] }
        set input [$head findITerm A]
        set tap [$input getNet]

        # One move a tap net and round, since a move changes the load, and so the arrival, of every pin on it
        if {[lsearch -exact $touched $tap] >= 0} continue
        set tap_time [eco_arrival [driver_pin $tap]]
        set box [$input getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        # Shifts: the present tap, a delay buffer where there is none yet, and other taps where those fall short
        set size_misses [size_misses $buffer $pin $target]
        set shifts [list [list $tap 0 0.0]]
        if {$head eq $buffer} { lappend shifts [list $tap 1 $::env(SRAM_DELAY_STEP)] }
        set in_place 1e9
        foreach shift $shifts {
            dict for {size size_miss} $size_misses {
                set in_place [expr {min($in_place, abs([lindex $shift 2] + $size_miss))}]
            }
        }
        if {$tap_moves && abs($miss) > 2 * $tap_tolerance && ($round == 1 || $in_place > 2 * $tap_tolerance)} {
            foreach net [tree_nets [branch_root $tap]] {
                if {$net eq $tap || [lsearch -exact $touched $net] >= 0} continue
                set distance [net_distance $net $x $y]
                if {$distance > $tap_reach} continue
                set time [eco_arrival [driver_pin $net]]
                if {$time eq ""} continue
                lappend shifts [list $net 0 [expr {$time - $tap_time + $tap_wire_delay * $distance}]]
            }
        }

        # Best shift and size, from the misses of each size at the present tap; a change must gain 1 ps
        set best [list $tap 0 [[$buffer getMaster] getName] [expr {abs($miss)}] $miss]
        foreach shift $shifts {
            lassign $shift net delayed offset
            dict for {size size_miss} $size_misses {
                set estimate [expr {$offset + $size_miss}]
                if {abs($estimate) < [lindex $best 3] - 1.0} { set best [list $net $delayed $size [expr {abs($estimate)}] $estimate] }
            }
        }
        lassign $best new_tap delayed new_size expected signed
        puts [format "SRAM clock tap, round %d: %-56s off %+6.1f ps, %s %s to %s %s%s (%+.1f ps expected)" $round $sram \
            $miss [$tap getName] [[$buffer getMaster] getName] [$new_tap getName] $new_size \
            [expr {$delayed ? " behind a delay buffer" : ""}] $signed]
        if {!$delayed && $new_tap eq $tap && $new_size eq [[$buffer getMaster] getName]} continue

        if {$delayed} {
            set delay [odb::dbInst_create $tap_block $delay_master "sram_clkdly_$delays"]
            set delay_net [odb::dbNet_create $tap_block "sram_clkdly_net_$delays"]
            $delay_net setSigType CLOCK
            $delay setLocation [expr {$x - [$delay_master getWidth]}] [expr {[lindex [$buffer getLocation] 1]}]
            $delay setPlacementStatus PLACED
            [$delay findITerm A] connect $new_tap
            [$delay findITerm Y] connect $delay_net
            lappend changed $delay
            lappend touched $delay_net $new_tap
            set new_tap $delay_net
            incr delays
        }
        $buffer setDoNotTouch 0
        if {$new_size ne [[$buffer getMaster] getName]} {
            $buffer swapMaster [[ord::get_db] findMaster $new_size]
            lappend changed $buffer
        }
        if {$new_tap ne $tap} {
            $head setDoNotTouch 0
            $input disconnect
            $input connect $new_tap
        }
        $buffer setDoNotTouch 1
        lappend touched $tap $new_tap [$clock_net getNet]
    }
    puts "SRAM clock taps, round $round: $misses SRAMs more than $tap_tolerance ps off, [llength [lsort -unique $touched]] nets to route again"
    if {![llength $touched]} {
        global_route -end_incremental
        break
    }

    if {[llength $changed]} { legalize $changed }
    foreach net [lsort -unique $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
    extract_parasitics -for_timing -ext_model_file $rules
}

foreach sram $srams {
    set lead [expr {[dict get $writers $sram] - [eco_arrival [get_pins $sram/clk]]}]
    puts [format "SRAM clock lead %-56s %5.1f ps" $sram $lead]
}
set_dont_touch [get_cells sram_clk*]
