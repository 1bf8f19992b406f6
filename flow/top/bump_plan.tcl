# Bump array over the unit and the M8/M9 straps under each bump

# Bumps alternate VDD and VSS on a 50 um array. Every bump column has VDD and
# VSS straps on M9 side by side under its 16 um pads, and every bump row a pair
# on M8, so each pad lands on straps of its own net. The deck allows at most
# 2 um of width on M8 and M9 and asks 1 um between such wires, so each net has
# three 1.6 um M9 straps under its half of the pad (the first routed top's 6 um
# straps failed M9.W.5) and one 2 um M8 strap.
set bump_pitch 50.0
set pad_size 16.0
set strap_width {M9 1.6 M8 2.0}
set strap_count {M9 3 M8 1}
set strap_spacing 1.2

proc bump_axis {length} {
    set count [expr {int(ceil($length / $::bump_pitch))}]
    set first [expr {($length - ($count - 1) * $::bump_pitch) / 2.0}]
    set sites {}
    for {set index 0} {$index < $count} {incr index} {
        lappend sites [expr {$first + $index * $::bump_pitch}]
    }
    return $sites
}

# {net x y} of every bump, VDD where the column and row indices add up even
proc bump_sites {die_width die_height} {
    set sites {}
    set column 0
    foreach x [bump_axis $die_width] {
        set row 0
        foreach y [bump_axis $die_height] {
            set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
            lappend sites [list $net $x $y]
            incr row
        }
        incr column
    }
    return $sites
}

# Lower edge of a net's strap on a layer, from the bump centre, counting the
# straps outward from the centre line: VDD below or left, VSS above or right
proc strap_edge {layer net {index 0}} {
    set width [dict get $::strap_width $layer]
    if {$net eq "VDD"} {
        return [expr {-$::strap_spacing / 2.0 - ($index + 1) * $width - $index * $::strap_spacing}]
    }
    return [expr {$::strap_spacing / 2.0 + $index * ($width + $::strap_spacing)}]
}

# Feed points of one bump on its own M9 straps: a line along each strap's centre
# with five points, all under the pad
proc feed_points {net x y} {
    set width [dict get $::strap_width M9]
    set points {}
    for {set index 0} {$index < [dict get $::strap_count M9]} {incr index} {
        set centre [expr {$x + [strap_edge M9 $net $index] + $width / 2.0}]
        foreach along {-6.0 -3.0 0.0 3.0 6.0} {
            lappend points [list $centre [expr {$y + $along}]]
        }
    }
    return $points
}
