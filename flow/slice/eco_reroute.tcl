# Slice repair on the routed database: slew, setup and hold repair on the
# extracted parasitics, with buffers and sizing, then the nets that it
# changed are routed again around the rest (make slice-eco-reroute; it is
# not in the chain to the final layout).
#
# On the sixth pass the routed slice read -70.8 ps of setup where global
# routing had read -22.0 ps: the worst path (the fill engine's writer_slot
# into bank 1's write data) took 32 ps more in its wires and its bank's clock
# 14 ps less, and hold fell from 8.0 to -4.0 ps on scan hops. Flavour swaps
# alone left -52.2 and -0.8 ps. Repair that inserts or resizes cells needs the
# changed nets routed again; the shared procedures in reroute.tcl do that
# and route again after DRT-1231.

source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] .. reroute.tcl]
set_thread_count $::env(THREADS)

platform_read_lefs
platform_read_libs {slow fast}
read_db $slice_build/route_fixed.odb
set ::clock_tree_built 1
slice_read_flow_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $slice_build/route.spef
}
# Unchanged nets keep their extracted parasitics; repair estimates the nets
# it changes from their incremental global routes. Without a source set,
# repair fell back to wire load models on those nets (EST-0027), which
# leaves out their wires.
platform_set_rc
set_wire_rc -clock -layer $slice_clock_layer
est::set_parasitics_src global_routing
platform_apply_dont_use
set block [ord::get_db_block]

proc eco_figures {label} {
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    puts [format "eco reroute %s: setup_wns_ps %.1f hold_wns_ps %.1f electrical_pins %d" $label \
        [worst_slack -max] [worst_slack -min] [regexp -all -line {VIOLATED} $text]]
}
eco_figures before

# Each cell's footprint and place, and each net's pins, to find what repair
# changed. The kit's L, R and SL cells of one name share their layout, so a
# flavour swap keeps every wire.
proc cell_place {inst} {
    return [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_place $inst]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# Repair inside an incremental global route, to half the earlier stages'
# setup margin and to the hold that flat timing asks inside a slice
set_routing_layers -signal $platform_min_signal_layer-$platform_max_signal_layer \
    -clock $platform_min_clock_layer-$platform_max_signal_layer
set_global_routing_layer_adjustment $platform_min_signal_layer-$platform_max_signal_layer $slice_route_adjustment
global_route -start_incremental
# Sizing and pin swaps only for setup. With the parasitics source set,
# buffering and slew repair build their trees from the global routes kept
# in the database, and on the sixth pass those missed a pin of a metadata
# net (RSZ-0074) and stopped the stage; a new global route skips the routed
# nets. Slew is left to the earlier stages. On the sixth pass's routed
# database this repair read +10.1 ps of setup and +8.0 ps of hold with the
# changed nets on their global routes, from -70.8 and -4.0 ps: 69 cells
# sized up, 177 flavour swaps, 85 pin swaps and 6 hold buffers, 525 nets to
# route again.
repair_timing -setup -setup_margin $slice_eco_setup_margin -max_utilization $slice_max_utilization \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -setup_margin $slice_eco_setup_margin -hold_margin $slice_eco_hold_target \
    -max_utilization $slice_max_utilization -max_buffer_percent $slice_max_buffer_percent
eco_figures repaired

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before [$inst getName]]} continue
    if {[dict get $cells_before [$inst getName]] eq [cell_place $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
slice_legalize
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed, appeared or belong to a cell that changed or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_place $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
global_route -end_incremental -congestion_report_file $slice_build/eco_reroute.congestion.rpt
if {[dict size $changed] == 0} {
    puts "eco reroute: repair changed no net"
} else {
    # The changed nets lose their wires after the incremental global route:
    # destroyed ahead of it, the top's maze stage ran 40 minutes on 3,452 nets
    set destroyed [reroute_destroy_wires [dict values $changed]]
    puts "eco reroute: [dict size $changed] nets changed, $destroyed lost their wires"
    set violations [reroute_detailed $slice_build/eco_reroute.drc.rpt $slice_route_fix_attempts $slice_route_iterations]
    puts "eco reroute: detailed routing left $violations violations"
    if {$violations > 0} {
        puts "the repair's route left $violations violations, see $slice_build/eco_reroute.drc.rpt"
    }
}
write_db $slice_build/eco_reroute.odb
