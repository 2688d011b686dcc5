# Power of every instance of the final layout at TT for one run's switching activity, with its clock branch
# and group, for power_breakdown.py
# Environment: LAYOUT, SPEF, ACTIVITY (pin-level SAIF), SCOPE (the hub's instance in it), INSTANCES (output)

set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} date {220122 211120 211120 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(LAYOUT)

read_sdc $::env(SDC_COMMON)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation
report_power -digits 4

# Root gate of a clock net, or the clock port for the free-running part
proc branch_of_net {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return "[[lindex $bterms 0] getName] free-running" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_gate* [$inst getName]]} {
            return [regsub {\.u_gate.*$} [$inst getName] ""]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return none }
        set net [$input getNet]
    }
    return none
}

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
