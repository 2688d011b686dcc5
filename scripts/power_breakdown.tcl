# Power of every instance of the final layout at TT for one run's switching activity, with its clock branch
# and group, for power_breakdown.py
# Environment: LAYOUT, SPEF, ACTIVITY (pin-level SAIF), SCOPE (the hub's instance in it), INSTANCES (output)

source [file join [file dirname [info script]] power_report.tcl]
source [file join [file dirname [info script]] clock_branch.tcl]

# Root gates and the trunk above them, whose sinks are root gates alone
proc feeds_only_root_gates {net} {
    if {[info exists ::trunk([$net getName])]} { return $::trunk([$net getName]) }
    set result 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [string match *u_gate* [$inst getName]]} { continue }
        if {[regexp {^(BUF|INV|CKINV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            set output [[$inst findITerm Y] getNet]
            if {[$output getSigType] eq "CLOCK" && [feeds_only_root_gates $output]} { continue }
        }
        set result 0
        break
    }
    set ::trunk([$net getName]) $result
    return $result
}

proc group_of {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[string match ICG* $master]} {
        if {[string match *u_gate* [$inst getName]]} { return root_gate }
        return clock_gate
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { return register }
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            if {[feeds_only_root_gates [$output getNet]]} { return trunk }
            return clock_buffer
        }
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return physical }
    return combinational
}

proc branch_of {inst} {
    foreach pin {CLK A} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {$pin eq "CLK" || [$net getSigType] eq "CLOCK"} { return [branch_of_net $net] }
        }
    }
    return none
}

set corner [sta::cmd_corner]
set block [ord::get_db_block]
set out [open $::env(INSTANCES) w]
puts $out "instance\tmaster\tgroup\tbranch\tinternal_w\tswitching_w\tleakage_w"
set count 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "INSTANCE MISSING $name"
        continue
    }
    set group [group_of $inst]
    set branch none
    if {$group ne "combinational" && $group ne "physical"} { set branch [branch_of $inst] }
    lassign [sta::instance_power $cell $corner] internal switching leakage
    puts $out "$name\t[[$inst getMaster] getName]\t$group\t$branch\t$internal\t$switching\t$leakage"
    incr count
}
close $out
puts "INSTANCES WRITTEN $count"
