# Slice timing repair on the routed database, from its extracted parasitics

source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
set_thread_count $::env(THREADS)

platform_read_lefs
platform_read_libs {slow fast}
read_db $slice_build/route.odb
set ::clock_tree_built 1
slice_read_flow_constraints
platform_set_rc
set_wire_rc -clock -layer $slice_clock_layer
platform_apply_dont_use
set_routing_layers -signal $platform_min_signal_layer-$platform_max_signal_layer \
    -clock $platform_min_clock_layer-$platform_max_signal_layer
foreach corner {slow fast} {
    read_spef -corner $corner $slice_build/route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]

# Each net's pins with their cells' masters and places, to find afterwards
# the nets whose wires no longer fit
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set before [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the routed nets' extracted parasitics. Nets that repair makes or
# splits have none until they are routed, so their wires count as zero here
# and the final extraction tells what is left.
repair_design
repair_timing -setup_margin $slice_setup_margin -hold_margin $slice_hold_margin \
    -max_utilization $slice_max_utilization -max_buffer_percent $slice_max_buffer_percent

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
slice_legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed are taken up and routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [llength $locked] cells held, $rerouted nets to route again"

# A new global route gives the guides that the router needs for the nets
# without wires; the routed nets keep their wires through it. It counts every
# net again, and on the congested second pass it stopped with GRT-0116, so
# congestion is allowed: the detailed router has the last word.
set_global_routing_layer_adjustment $platform_min_signal_layer-$platform_max_signal_layer $slice_route_adjustment
global_route -allow_congestion -congestion_report_file $slice_build/eco.congestion.rpt
# The router can stop on a pin that lost its access point beside the moved
# cells (DRT-1231), on a net that repair did not touch. Its net's wires come
# off too, then every net of its cell, and the route runs again. The error
# names the pin only in the router's messages, which are caught for that.
set stuck {}
while 1 {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $slice_build/eco.drc.rpt \
        -droute_end_iter $slice_route_iterations -drc_report_iter_step 5 -verbose 1} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {!$failed} {
        break
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin] || [dict incr stuck $pin] > 2} {
        error $message
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for $pin"
    }
    if {[dict get $stuck $pin] == 1} {
        set nets [list [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]]
    } else {
        set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    }
    foreach net $nets {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "eco: $pin has no access point, [$net getName] is routed again"
        }
    }
}
set violations [detailed_route_num_drvs]
puts "eco route violations $violations"
# The route fix reads the markers from this report; a clean route may leave
# none written, and then it stands for no marker
if {![file exists $slice_build/eco.drc.rpt]} {
    if {$violations > 0} {
        error "$violations violations but no marker report"
    }
    close [open $slice_build/eco.drc.rpt w]
}
check_placement -verbose

write_db $slice_build/eco.odb
