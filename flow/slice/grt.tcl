# Slice global route, then repair on its parasitics

source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
set_thread_count $::env(THREADS)

platform_read_lefs
platform_read_libs {slow fast}
read_db $slice_build/cts.odb
set ::clock_tree_built 1
slice_read_flow_constraints
platform_set_rc
set_wire_rc -clock -layer $slice_clock_layer
platform_apply_dont_use
set_routing_layers -signal $platform_min_signal_layer-$platform_max_signal_layer \
    -clock $platform_min_clock_layer-$platform_max_signal_layer

# Route, and stop on any overflow
set_global_routing_layer_adjustment $platform_min_signal_layer-$platform_max_signal_layer $slice_route_adjustment
pin_access
global_route -congestion_report_file $slice_build/grt.congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design -slew_margin $slice_grt_slew_margin
repair_timing -setup_margin $slice_setup_margin -hold_margin $slice_hold_margin \
    -max_utilization $slice_max_utilization -max_buffer_percent $slice_max_buffer_percent

# Hold repair puts small buffers on the write-data select nets beside the
# depth banks, each with 32 loads: the pass of bf3c918 ended here with
# slews up to 748 ps on those pins. Slew is repaired once more after it.
repair_design -slew_margin $slice_grt_slew_margin

# Legalize what repair moved and route those nets again
global_route -start_incremental
slice_legalize
global_route -end_incremental -congestion_report_file $slice_build/grt.incremental.rpt
check_placement -verbose

# Slew once more on the new routes. On the lead-0 trial of f2fe9c7 a
# placement repair buffer (BUFx2) drove 23 of the tile buffer's write-data
# multiplexers and read 298 ps at their pins after legalization and the
# incremental route, above the margin that repair had left; routed, the same
# net read 334 ps against the 320 ps limit.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slice_grt_slew_margin
slice_legalize
global_route -end_incremental -congestion_report_file $slice_build/grt.final.rpt
check_placement -verbose

write_db $slice_build/grt.odb
write_guides $slice_build/grt.guide

set report_stage grt
set report_parasitics global_routing
source [file join [file dirname [info script]] report.tcl]
