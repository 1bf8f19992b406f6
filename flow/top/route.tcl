# dsu_top detailed route

source [file join [file dirname [info script]] setup.tcl]

read_db $out/grt.odb
if {![grt::have_routes]} {
    error "grt.odb holds no global route"
}

# A run that has not converged by the last iteration stops with its markers
# and goes on to the route fix
set_routing_layers -signal $top_min_signal_layer-$top_max_signal_layer \
    -clock $platform_min_clock_layer-$top_max_signal_layer
detailed_route -output_drc $out/reports/route.drc.rpt -output_maze $out/reports/route.maze.log \
    -droute_end_iter $top_route_iterations -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
puts "route violations $violations"
if {$violations > 0} {
    puts "detailed routing left $violations violations, see $out/reports/route.drc.rpt"
}

check_antennas -report_file $out/reports/route.antenna.rpt
write_db $out/route.odb
