# dsu_top slice pin edges on the routed database: the keep-outs of
# flow/top/slice_edges.tcl go in where they are missing, and the nets with
# an M7 wire or V6 cut inside them lose their wires and are routed again
# around the rest, with any net that the clock slew stage left without
# wires. A layout routed with the keep-outs in place from global routing on,
# with no such net, passes through unchanged.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] slice_edges.tcl]
source [file join [file dirname [info script]] .. reroute.tcl]

read_db $out/clock_slewed.odb
set block [ord::get_db_block]

proc edge_fix_status {word} {
    set handle [open $::out/edge_fixed.odb.status w]
    puts $handle $word
    close $handle
}

# Nets with two pins or more and no wire
proc edge_fix_unrouted {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend found $net
        }
    }
    return $found
}

set created [top_slice_edge_obstructions]
set nets [top_slice_edge_nets]
puts "edge fix: $created keep-outs added, [llength $nets] nets inside them: [lmap net $nets {$net getName}]"
set unrouted [edge_fix_unrouted]
puts "edge fix: [llength $unrouted] nets without wires: [lmap net $unrouted {$net getName}]"
if {[llength $nets] + [llength $unrouted] == 0} {
    write_db $out/edge_fixed.odb
    edge_fix_status unchanged
    exit
}

reroute_destroy_wires $nets
set_routing_layers -signal $top_min_signal_layer-$top_max_signal_layer \
    -clock $platform_min_clock_layer-$top_max_signal_layer
set violations [reroute_detailed $out/reports/edge_fix.drc.rpt 4 $top_route_iterations]
puts "edge fix: detailed routing left $violations violations"

# Markers left: their nets lose their wires and are routed once more
if {$violations > 0} {
    lassign [reroute_marker_nets $out/reports/edge_fix.drc.rpt] markers marker_nets
    reroute_destroy_wires $marker_nets
    puts "edge fix marker pass: $markers markers on [llength $marker_nets] nets"
    set violations [reroute_detailed $out/reports/edge_fix_markers.drc.rpt 4 $top_route_iterations]
    puts "edge fix marker pass: detailed routing left $violations violations"
}
set remaining [top_slice_edge_nets]
if {[llength $remaining] > 0} {
    error "edge fix: [llength $remaining] nets still inside the keep-outs: [lmap net $remaining {$net getName}]"
}
set remaining [edge_fix_unrouted]
if {[llength $remaining] > 0} {
    error "edge fix: [llength $remaining] nets still without wires: [lmap net $remaining {$net getName}]"
}
check_antennas -report_file $out/reports/edge_fix.antenna.rpt

write_db $out/edge_fixed.odb
edge_fix_status rerouted
