# Scan flops: each DFFHQNx* becomes its SDFHx* twin under the same name, with SE on scan_en.
# The chains are stitched after the first placement; until then each SI takes the flop's own output, which
# needs no tie cell and leaves the functional paths as they are.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { fail "no scan_en net" }

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { fail "no scan twin for $master_name" }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    set output [[$scan_inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_loop"]
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SI] connect $output
    incr swapped
}

# Gates that synthesis inferred come with their test enable tied low. They open on scan_en, so that shift
# reaches every flop behind them; the root gates already open on test_mode.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq "test_mode"} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
}
puts "Clock gates opened by scan_en: $opened"

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr left }
}
puts "Scan flops: $swapped swapped, $left plain flops left"
if {$left} { fail "$left flops have no scan twin" }
global_connect
