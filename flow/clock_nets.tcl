# Geometry of clock nets, shared by the clock tree stage and the ECO

# Nearest pin of a net to a point, in microns
proc net_distance {net x y} {
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    set best 1e12
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set best [expr {min($best, $distance)}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set best [expr {min($best, $distance)}]
    }
    return [expr {$best / double($microns)}]
}
