# Routing keep-outs along the slices' pin edges
#
# The slice abstract obstructs M1 to M6 only, so the top routes M7 over the
# slices. Its pins are M4 and M6 rectangles 0.2 um deep at one edge. On the
# sixth top pass, a few top nets ran down the last M7 tracks inside that
# edge and dropped through V6 onto M6 there, beside or onto a slice pin's
# track: the first route left six M6 shorts of this kind, and the layout
# repaired after routing one, where slice_rsp_depth[514] came down at
# x = 128.272 um over u_slice2, 0.18 um inside its edge, onto the track of
# the top net of that slice's req_depth[176] pin. The route fix, a rerouting
# ECO round and its marker pass each routed the two nets again and kept the
# short. No pin is reached from M7 there: on that layout three nets had an
# M7 wire or a V6 cut within 1 um inside a pin edge, those that ran down the
# edge tracks, and every other net reached its slice pin on M4 or M6 from
# outside.
#
# M7 and V6 are blocked over a strip this wide along the inner side of each
# slice's pin edge, so that no top net comes down there.
set top_slice_edge_keepout 1.0
set top_slice_edge_layers {M7 V6}
set top_slice_edge_top_layer M7

# The strip of each slice instance on its pin side, as {inst x0 y0 x1 y1}
# in database units
proc top_slice_edge_strips {} {
    set strips {}
    set width [dbu $::top_slice_edge_keepout]
    foreach inst [instances_of dsu_slice] {
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set left 0
        set right 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin_box [$iterm getBBox]
            if {[$pin_box xMin] + [$pin_box xMax] < 2 * $centre} {
                incr left
            } else {
                incr right
            }
        }
        if {$left > 0 && $right > 0} {
            error "slice [$inst getName] has pins on both sides ($left left, $right right)"
        }
        if {$right > 0} {
            lappend strips [list $inst [expr {[$box xMax] - $width}] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lappend strips [list $inst [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [$box yMax]]
        }
    }
    if {[llength $strips] != 4} {
        error "expected 4 slice instances, found [llength $strips]"
    }
    return $strips
}

# Blockages on the keep-out layers over each strip; one already in place is
# kept, so that a database that has them passes through unchanged
proc top_slice_edge_obstructions {} {
    set block [ord::get_db_block]
    set existing {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set created 0
    foreach strip [top_slice_edge_strips] {
        lassign $strip inst x0 y0 x1 y1
        foreach layer $::top_slice_edge_layers {
            if {[list $layer $x0 $y0 $x1 $y1] in $existing} continue
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
            incr created
            puts [format "slice edge keep-out %s over %s: x %.3f to %.3f um" $layer [$inst getName] [microns $x0] [microns $x1]]
        }
    }
    return $created
}

# Routed nets with a wire or cut on a keep-out layer that touches a strip
proc top_slice_edge_nets {} {
    set strips [top_slice_edge_strips]
    set found {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $itr begin $wire
        set hit 0
        while {!$hit && [$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                # A cut on V6 lies in a via whose top layer is M7
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [[$via getTopLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ne $::top_slice_edge_top_layer} continue
                foreach strip $strips {
                    lassign $strip inst x0 y0 x1 y1
                    if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                        set hit 1
                    }
                }
                if {$hit} break
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}
