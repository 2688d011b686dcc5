# Technology, cells and macros of the slow corner, read by every layout step

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Corners: the slow one up to placement; from the clock tree on, the fast one too, for hold. The SRAMs have
# one typical view, which serves both.
if {![info exists timing_corners]} { set timing_corners slow }
set corner_options {}
if {[llength $timing_corners] > 1} { define_corners {*}$timing_corners }
foreach corner $timing_corners {
    set tag [dict get {slow SS fast FF} $corner]
    if {[llength $timing_corners] > 1} { set corner_options [list -corner $corner] }
    foreach vt {RVT LVT} {
        foreach group {INVBUF SIMPLE AO OA} date {220122 211120 211120 211120} {
            read_liberty {*}$corner_options $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
        }
        read_liberty {*}$corner_options $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $::env(MACROS) {
        read_liberty {*}$corner_options $lib_dir/$macro.lib
    }
}

# Constraints of the functional mode, the one that placement is timed in
proc read_constraints {} {
    read_sdc $::env(SDC_COMMON)
    read_sdc $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc stage_file {stage extension} {
    file mkdir $::env(RESULTS_DIR)/$stage
    return $::env(RESULTS_DIR)/$stage/$::env(DESIGN_NAME).$extension
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Every supply pin is on its net, and each net forms one grid
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# Worst setup and hold slack at each corner, and the total of setup misses
proc report_corner_slacks {} {
    foreach corner $::timing_corners {
        foreach delay {max min} {
            with_output_to_variable text [list report_checks -scene $corner -path_delay $delay -digits 1]
            set slacks [lmap {match value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] { set value }]
            set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
            puts "worst slack $delay $corner $slack"
        }
    }
    report_tns -digits 1
}
