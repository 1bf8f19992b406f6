# Slice views for the top at one corner: timing model, and the abstract LEF

source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] view_clock.tcl]
set_thread_count $::env(THREADS)

# One corner a session, because with several loaded every model gets the
# slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
platform_read_lefs
platform_read_libs $corner
read_db $slice_build/final.odb

# Constraints of every mode, without the port drivers, whose delay the
# model would count into every arc
set ::clock_tree_built 1
set clock_period 943
set port_drivers 0
source [file join [file dirname $slice_sdc] dsu_slice_common.sdc]
read_spef $slice_build/final.spef

# The model carries the tree's latency from the clock pin, not a source latency
set_clock_latency -source 0 [all_clocks]
slice_view_clock_edge
file mkdir $slice_build/views
write_timing_model -library_name dsu_slice_$corner -cell_name dsu_slice $slice_build/views/dsu_slice_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $slice_build/views/dsu_slice.lef
}
