# Clock arrival at every register and SRAM clock pin at one corner (SS unless ARRIVAL_CORNER says TT or FF), one line
# each, for clock_latency.py
# Environment: LAYOUT (database), SPEF (optional, extracted at the slow corner), ARRIVALS (output file), ARRIVAL_CORNER

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
set corner [expr {[info exists ::env(ARRIVAL_CORNER)] ? $::env(ARRIVAL_CORNER) : "SS"}]
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} date {220122 211120 211120 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_COMMON)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

source [file join [file dirname [info script]] clock_branch.tcl]

proc branch_of {iterm} {
    return [branch_of_net [$iterm getNet]]
}

proc mid_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} { return "" }
    return [list $clock [expr {($early + $late) / 2.0}]]
}

set out [open $::env(ARRIVALS) w]
puts $out "pin\tkind\tbranch\tclock\tarrival_ps\twriters_ps"
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
        set kind register
        set iterm [$inst findITerm CLK]
    } elseif {[[$inst getMaster] isBlock]} {
        set kind sram
        set iterm [$inst findITerm clk]
    } else {
        continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set arrival [mid_arrival [get_pins $name]]
    if {$arrival eq ""} {
        puts $out "$name\t$kind\t[branch_of $iterm]\tnone\t\t"
        continue
    }
    lassign $arrival clock time
    set writers ""
    if {$kind eq "sram"} {
        set inputs {}
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {![regexp {/clk$} [get_full_name $pin]]} { lappend inputs $pin }
        }
        set times {}
        foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $clock_pin]} {
                set writer [mid_arrival $clock_pin]
                if {$writer ne ""} { lappend times [lindex $writer 1] }
            }
        }
        if {[llength $times]} { set writers [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] }
    }
    puts $out [format "%s\t%s\t%s\t%s\t%.1f\t%s" $name $kind [branch_of $iterm] $clock $time $writers]
}
close $out
