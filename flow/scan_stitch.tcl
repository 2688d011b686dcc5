# Scan chains by location, stitched after the first global placement

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
if {$chain_count < 2} { fail "SCAN_CHAINS must give at least one chain for each clock" }

# Clock port behind a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
set by_clock [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $by_clock $source]} { fail "scan flop [$inst getName] is clocked from '$source'" }
    dict lappend by_clock $source $inst
}
puts "Scan flops: [llength [dict get $by_clock clk]] on clk, [llength [dict get $by_clock pclk]] on pclk"

# Serpentine order in bands across the core, so that each stretch of a chain stays local
set band [expr {int(10.0 * [$block getDbUnitsPerMicron])}]
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A synchronizer's second stage directly follows its first, so no chain ends on a first stage and the first
# stage feeds only its own second stage in shift too.
proc keep_synchronizers_paired {insts} {
    set second_of {}
    foreach inst $insts {
        if {[regexp {^(.*sync[^.]*)\.stage2} [$inst getName] -> prefix]} { dict set second_of $prefix $inst }
    }
    set ordered {}
    foreach inst $insts {
        set name [$inst getName]
        if {[regexp {^(.*sync[^.]*)\.stage2} $name]} continue
        lappend ordered $inst
        if {[regexp {^(.*sync[^.]*)\.stage1} $name -> prefix]} {
            if {![dict exists $second_of $prefix]} { fail "synchronizer $prefix has no second stage on the same clock" }
            lappend ordered [dict get $second_of $prefix]
        }
    }
    return $ordered
}

# Root gate above a clock pin, or none for the free-running part
proc root_branch {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return free }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_gate* [$inst getName]]} { return [$inst getName] }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return free }
        set net [$input getNet]
    }
    return free
}

# The last chain takes the pclk flops, the others share the clk flops evenly. The clk flops are ordered
# branch by branch, so that few links of a chain cross between root gates, whose skew costs hold buffers.
set by_branch {}
foreach inst [dict get $by_clock clk] {
    dict lappend by_branch [root_branch [$inst findITerm CLK]] $inst
}
set clk_flops {}
foreach branch [lsort [dict keys $by_branch]] {
    lappend clk_flops {*}[serpentine [dict get $by_branch $branch] $band]
}
set clk_flops [keep_synchronizers_paired $clk_flops]
set pclk_flops [keep_synchronizers_paired [serpentine [dict get $by_clock pclk] $band]]
set clk_chains [expr {$chain_count - 1}]
set chains {}
set total [llength $clk_flops]
set first 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $clk_chains - 1}]
    # A cut between a first and a second stage moves the second stage into this chain
    if {[regexp {sync[^.]*\.stage1} [[lindex $clk_flops $last] getName]]} { incr last }
    lappend chains [lrange $clk_flops $first $last]
    set first [expr {$last + 1}]
}
lappend chains $pclk_flops

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out. The synthesized
# feedthrough from scan_in to scan_out is removed first.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    return $bterm
}
set stitched 0
set index 0
foreach members $chains {
    if {![llength $members]} { fail "scan chain $index is empty" }
    set in_term [port_net "scan_in\[$index\]"]
    set out_term [port_net "scan_out\[$index\]"]
    set in_net [$in_term getNet]

    set out_net [$out_term getNet]
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        $out_term disconnect
        if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} { odb::dbNet_destroy $out_net }
    }

    set previous $in_net
    foreach inst $members {
        set si [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        $si connect $previous
        if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} { fail "[$inst getName] has no QN net" }
        incr stitched
    }
    $out_term connect $previous
    puts [format "Chain %2d: %5d flops, %s to %s" $index [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr index
}
puts "Scan flops stitched: $stitched in $index chains"
