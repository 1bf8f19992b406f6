# Outline, SRAMs, blocks, supply pins and local straps of one level, as JSON
# for the IR drop maps, and the top's bump sites

source [file join [file dirname [info script]] .. platform.tcl]

platform_read_lefs
if {[info exists ::env(HANDOFF_SLICE_LEF)]} {
    read_lef $::env(HANDOFF_SLICE_LEF)
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_um 2.0
set core_pitch_um 5.4

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_json {box} {
    return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

# SRAMs and hardened blocks
set macros {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[string match fakeram* [$master getName]] ? "sram" : "block"}]
    lappend macros [format {{"name": "%s", "master": "%s", "kind": "%s", "orient": "%s", "box": %s}} \
        [string map {\\ {}} [$inst getName]] [$master getName] $kind [$inst getOrient] [box_json $box]]
    if {$kind eq "sram"} {
        set halo [expr {round($halo_um * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Supply pins
set pins {}
foreach net {VDD VSS} {
    foreach term [[$block findNet $net] getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend pins [format {{"net": "%s", "layer": "%s", "box": %s}} $net [[$box getTechLayer] getName] [box_json $box]]
            }
        }
    }
}

# Local straps: M5 and M6 straps off the core's strap pattern and clear of
# the SRAMs' own grids, gathered into one outline for each span
proc inside_macro {x0 y0 x1 y1} {
    foreach macro $::macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
            return 1
        }
    }
    return 0
}

set core [$block getCoreArea]
set pitch [expr {round($core_pitch_um * $dbu)}]
set spans {}
foreach layer {M5 M6} {
    set vertical [expr {$layer eq "M5"}]
    set boxes {}
    set pattern {}
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            lappend boxes [list $x0 $y0 $x1 $y1]
            set full [expr {$vertical ? ($y1 - $y0) >= 0.9 * [$core dy] : ($x1 - $x0) >= 0.9 * [$core dx]}]
            if {$full} {
                dict set pattern [expr {($vertical ? $x0 : $y0) % $pitch}] 1
            }
        }
    }
    foreach item $boxes {
        lassign $item x0 y0 x1 y1
        set phase [expr {($vertical ? $x0 : $y0) % $pitch}]
        if {[dict exists $pattern $phase] || [inside_macro $x0 $y0 $x1 $y1]} {
            continue
        }
        set key [expr {$vertical ? "$y0 $y1" : "$x0 $x1"}]
        if {[dict exists $spans $layer $key]} {
            lassign [dict get $spans $layer $key] ox0 oy0 ox1 oy1
            dict set spans $layer $key [list [expr {min($ox0, $x0)}] [expr {min($oy0, $y0)}] \
                [expr {max($ox1, $x1)}] [expr {max($oy1, $y1)}]]
        } else {
            dict set spans $layer $key [list $x0 $y0 $x1 $y1]
        }
    }
}
set straps {}
dict for {layer keyed} $spans {
    dict for {key box} $keyed {
        lassign $box x0 y0 x1 y1
        lappend straps [format {{"layer": "%s", "box": [%s, %s, %s, %s]}} $layer [um $x0] [um $y0] [um $x1] [um $y1]]
    }
}

set die [$block getDieArea]
set handle [open $::env(HANDOFF_GEOMETRY) w]
puts $handle "{\"design\": \"[$block getName]\", \"die\": [box_json $die], \"core\": [box_json $core],"
puts $handle " \"macros\": \[\n  [join $macros ",\n  "]\],"
puts $handle " \"supply_pins\": \[\n  [join $pins ",\n  "]\],"
puts $handle " \"local_straps\": \[\n  [join $straps ",\n  "]\]}"
close $handle
puts "[llength $macros] macros, [llength $pins] supply pin shapes, [llength $straps] local strap spans"

# Bump sites over the die, from the plan that the top's grid and sign-off use
if {[info exists ::env(HANDOFF_BUMPS)]} {
    source [file join [file dirname [info script]] .. top bump_plan.tcl]
    set handle [open $::env(HANDOFF_BUMPS) w]
    puts $handle "site,net,x_um,y_um,pad_um"
    set index 0
    foreach site [bump_sites [um [$die dx]] [um [$die dy]]] {
        lassign $site net x y
        puts $handle [format "%d,%s,%.3f,%.3f,%.1f" $index $net $x $y $pad_size]
        incr index
    }
    close $handle
    puts "$index bump sites"
}
