# Hand-off views of one level at one corner: timing model, and the abstract at the slow corner

source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] .. slice view_clock.tcl]
set_thread_count $::env(HANDOFF_THREADS)

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set slice_out $::env(HANDOFF_SLICE_OUT)

# One corner a session, because with several loaded every model gets the
# slow corner's clock-to-output. The top is timed on the slice's own hand-off
# view of the same corner.
platform_read_lefs
if {$level eq "dsu_top"} {
    read_lef $slice_out/dsu_slice.lef
}
platform_read_libs $corner
if {$level eq "dsu_top"} {
    read_liberty $slice_out/dsu_slice_$corner.lib
}
read_db $::env(HANDOFF_DB)

# Parasitics first, so that the clock reference of the port budgets is
# measured on the routed tree as in sign-off
read_spef $::env(HANDOFF_SPEF)

# Constraints at the functional period with the test inputs left free, so
# that the model also carries the scan and BIST arcs. The port drivers are
# left out, because the model would count their delay into every arc.
set ::clock_tree_built 1
set port_drivers 0
if {$level eq "dsu_slice"} {
    set clock_period 943
    source constraints/dsu_slice_common.sdc
} else {
    set clk_period 943
    set hclk_period 2000
    set scan_out_outside 100
    source constraints/dsu_top_common.sdc
}

# A load set after the parasitics is timed wrongly until they are read again
read_spef $::env(HANDOFF_SPEF)

# The model carries the tree's latency from the clock pin, not a source latency
set_clock_latency -source 0 [all_clocks]
if {$level eq "dsu_slice"} {
    slice_view_clock_edge
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
