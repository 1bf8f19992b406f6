# dsu_top last repair on the routed database, by threshold-voltage swaps
# alone, which keep every wire: the clock leaves of the latest registers,
# then setup and hold paths
#
# Clock insertion: on the sixth top pass the registers under nine leaves fed
# by one upper buffer 90 um away came out 20 ps later routed than at the
# tree, and took the insertion to 602.9 ps against the plan's 600 ps. Each
# leaf buffer that clocks a register later than the limit less the margin
# takes the fastest flavour (9 ps earlier there). The arrivals are measured
# as the clock check measures them, at the slow corner without derating.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco_vt.tcl]

read_db $::env(ECO_IN_DB)
read_libs {slow fast}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]

# Clocks as the clock check has them
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_propagated_clock [all_clocks]

proc eco_clock_late_leaves {limit} {
    set leaves {}
    set latest 0.0
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match ICG* $cell] || $cell in $::platform_macros || $cell eq "dsu_slice"} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} continue
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        if {$arrival <= $limit} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            dict set leaves [get_full_name [$driver instance]] [$driver instance]
        }
    }
    return [list $latest [dict values $leaves]]
}

set limit [expr {$top_clock_insertion_limit - $top_clock_insertion_margin}]
lassign [eco_clock_late_leaves $limit] latest leaves
set clock_swaps 0
foreach leaf $leaves {
    set parts [eco_vt_parts [get_property $leaf ref_name]]
    if {$parts eq {} || [lindex $parts 1] eq "SL"} continue
    replace_cell $leaf "[lindex $parts 0]SL"
    incr clock_swaps
}
lassign [eco_clock_late_leaves $limit] after
puts [format "eco vt clock: latest register %.1f ps, %d leaves to the fastest flavour, then %.1f ps (limit %.1f less %.1f)" \
    $latest $clock_swaps $after $top_clock_insertion_limit $top_clock_insertion_margin]

# Setup, then hold, on the flow's constraints
read_top_flow_sdc
puts [format "eco vt before: setup_wns_ps %.1f hold_wns_ps %.1f" [corner_worst_slack slow max] [corner_worst_slack fast min]]
set setup_swaps [eco_vt_repair max slow fast $top_hold_margin $top_eco_vt_rounds $top_eco_vt_paths \
    $top_eco_vt_setup_target]
set hold_swaps [eco_vt_repair min fast slow $top_setup_margin $top_eco_vt_rounds $top_eco_vt_paths]
puts "eco vt: $setup_swaps cells to a faster flavour, $hold_swaps to a slower one"
puts [format "eco vt after: setup_wns_ps %.1f hold_wns_ps %.1f" [corner_worst_slack slow max] [corner_worst_slack fast min]]

write_db $::env(ECO_OUT_DB)
