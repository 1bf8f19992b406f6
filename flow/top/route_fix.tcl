# dsu_top route repair: the nets of the detailed router's last markers lose
# their wires and are routed again. With no marker left, the database passes
# through unchanged.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. reroute.tcl]

# The routed stage and the report of its last iteration: route.tcl's by
# default, an eco round's when the round's route left markers
set fix_in [expr {[info exists ::env(ROUTE_FIX_IN)] ? $::env(ROUTE_FIX_IN) : "route"}]
set fix_out [expr {[info exists ::env(ROUTE_FIX_OUT)] ? $::env(ROUTE_FIX_OUT) : "route_fixed"}]
read_db $out/$fix_in.odb
set block [ord::get_db_block]

# Nets of the markers, from the report that the stage wrote after its last
# iteration
lassign [reroute_marker_nets $out/reports/$fix_in.drc.rpt] markers nets
puts "route fix: $markers markers on [llength $nets] nets"
if {$markers > 0} {
    reroute_destroy_wires $nets
    set_routing_layers -signal $top_min_signal_layer-$top_max_signal_layer \
        -clock $platform_min_clock_layer-$top_max_signal_layer
    set violations [reroute_detailed $out/reports/${fix_out}.drc.rpt 4 $top_route_iterations]
    puts "route fix violations $violations"
    check_antennas -report_file $out/reports/${fix_out}.antenna.rpt
}

write_db $out/$fix_out.odb
