# Local strap pairs midway between the core's straps

proc strap_pairs {layer} {
    set pairs {}
    foreach net {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] ne "STRIPE"} {
                    continue
                }
                if {$layer eq "M5"} {
                    dict set pairs $net [list [$box xMin] [$box xMax]] 1
                } else {
                    dict set pairs $net [list [$box yMin] [$box yMax]] 1
                }
            }
        }
    }
    set vdd [lsort -integer -index 0 [dict keys [dict get $pairs VDD]]]
    set vss [lsort -integer -index 0 [dict keys [dict get $pairs VSS]]]
    return [list $vdd $vss]
}

proc track_snap {layer coordinate} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$layer eq "M5"} {
        lassign [$grid getGridPatternX 0] start count pitch
    } else {
        lassign [$grid getGridPatternY 0] start count pitch
    }
    return [expr {$start + round(double($coordinate - $start) / $pitch) * $pitch}]
}

proc add_local_straps {layer region} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [lmap value $region {expr {round($value * $dbu)}}] x0 y0 x1 y1
    lassign [strap_pairs $layer] vdd vss
    set offset [expr {[lindex $vss 0 0] - [lindex $vdd 0 0]}]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set added 0
    for {set index 0} {$index + 1 < [llength $vdd]} {incr index} {
        lassign [lindex $vdd $index] low high
        set width [expr {$high - $low}]
        set middle [track_snap $layer [expr {($low + [lindex $vdd $index+1 0]) / 2}]]
        foreach {net start} [list VDD $middle VSS [expr {$middle + $offset}]] {
            set lower [expr {$layer eq "M5" ? $x0 : $y0}]
            set upper [expr {$layer eq "M5" ? $x1 : $y1}]
            if {$start < $lower || $start + $width > $upper} {
                continue
            }
            set swire [lindex [[[ord::get_db_block] findNet $net] getSWires] 0]
            if {$layer eq "M5"} {
                odb::dbSBox_create $swire $tech_layer $start $y0 [expr {$start + $width}] $y1 STRIPE
            } else {
                odb::dbSBox_create $swire $tech_layer $x0 $start $x1 [expr {$start + $width}] STRIPE
            }
            incr added
        }
    }
    return $added
}

# A short M5 pair midway between the two core straps around (x, y), in dbu,
# long enough to cross two M6 pairs. It is left out where the straps already
# stand at half pitch or where it would reach a macro's keep-out.
proc add_strap_pair_near {x y half_height} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer M5]
    set core [$block getCoreArea]
    set y0 [expr {max([$core yMin], $y - $half_height)}]
    set y1 [expr {min([$core yMax], $y + $half_height)}]

    set boxes {VDD {} VSS {}}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $tech_layer && [$box yMin] <= $y && [$box yMax] >= $y} {
                    dict lappend boxes $net $box
                }
            }
        }
    }
    set left ""
    set right ""
    foreach box [dict get $boxes VDD] {
        if {[$box xMin] <= $x && ($left eq "" || [$box xMin] > [$left xMin])} {
            set left $box
        }
        if {[$box xMin] > $x && ($right eq "" || [$box xMin] < [$right xMin])} {
            set right $box
        }
    }
    if {$left eq "" || $right eq "" || [$right xMin] - [$left xMin] < 4000} {
        return 0
    }
    # The ground strap keeps its side of the power strap in the core's pairs
    set offset ""
    foreach box [dict get $boxes VSS] {
        set gap [expr {[$box xMin] - [$left xMin]}]
        if {$offset eq "" || abs($gap) < abs($offset)} {
            set offset $gap
        }
    }
    set width [expr {[$left xMax] - [$left xMin]}]
    set middle [track_snap M5 [expr {([$left xMin] + [$right xMin]) / 2}]]
    set x0 [expr {min($middle, $middle + $offset)}]
    set x1 [expr {max($middle, $middle + $offset) + $width}]

    set halo [expr {round($::slice_macro_halo * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x1 > [$box xMin] - $halo && $x0 < [$box xMax] + $halo &&
            $y1 > [$box yMin] - $halo && $y0 < [$box yMax] + $halo} {
            return 0
        }
    }

    foreach {net start} [list VDD $middle VSS [expr {$middle + $offset}]] {
        set swire [lindex [[$block findNet $net] getSWires] 0]
        odb::dbSBox_create $swire $tech_layer $start $y0 [expr {$start + $width}] $y1 STRIPE
    }
    return 2
}
