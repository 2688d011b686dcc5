# Branch of a clock net: the root gate above it, or the free-running part of its clock
proc branch_of_net {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return "[[lindex $bterms 0] getName] free-running" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return unknown }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_gate* [$inst getName]]} {
            return [regsub {\.u_gate.*$} [$inst getName] ""]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return unknown }
        set net [$input getNet]
    }
    return unknown
}
