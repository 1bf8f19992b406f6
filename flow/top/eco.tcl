# dsu_top repair on the routed database: one round of electrical, setup and
# hold repair on extracted parasitics, then the nets it changed are routed
# again around the rest

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. reroute.tcl]

set round $::env(ECO_ROUND)
load_stage $::env(ECO_IN) {slow fast}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
platform_apply_dont_use
set block [ord::get_db_block]

# Figures of the extracted layout; a round that finds nothing to repair
# hands its database on as it is, and the rounds end
tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
set setup [corner_worst_slack slow max]
set hold [corner_worst_slack fast min]
set electrical [regexp -all -line {VIOLATED} $text]
puts [format "eco round %s before: setup_wns_ps %.1f hold_wns_ps %.1f electrical_pins %d" $round $setup $hold $electrical]
proc eco_status {word} {
    set handle [open $::env(ECO_OUT).status w]
    puts $handle $word
    close $handle
}
if {$setup >= 0.0 && $hold >= 0.0 && $electrical == 0} {
    puts "eco round $round: nothing to repair"
    write_db $::env(ECO_OUT)
    eco_status clean
    exit
}

# Each cell's footprint and place, and each net's pins, to find what repair
# changed. The kit's L, R and SL cells of one name share their layout, so a
# flavour swap keeps every wire.
proc cell_place {inst} {
    return [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation] [$inst getOrient]]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_place $inst]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# Repair inside an incremental global route
foreach {layer adjustment} $top_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $top_eco_slew_margin -cap_margin 10
repair_timing {*}$top_repair_keep -setup -setup_margin $top_setup_margin -max_buffer_percent $top_max_buffer_percent
set top_hold_cell HB4xp67_ASAP7_75t_R
unset_dont_use [get_lib_cells $top_hold_cell]
repair_timing {*}$top_repair_keep -hold -setup_margin $top_setup_margin -hold_margin $top_hold_margin \
    -max_buffer_percent $top_max_buffer_percent
platform_apply_dont_use

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before [$inst getName]]} continue
    if {[dict get $cells_before [$inst getName]] eq [cell_place $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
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
if {[dict size $changed] == 0} {
    puts "eco round $round: repair changed nothing"
    write_db $::env(ECO_OUT)
    eco_status unchanged
    exit
}

# The global router takes the wires off the nets it routes again, and the
# other changed nets lose theirs after it. With the wires destroyed ahead
# of -end_incremental, its maze stage had not finished on 3,452 nets after
# 40 minutes, against 3 s when they went after it.
global_route -end_incremental -congestion_report_file $out/reports/eco_$round.congestion.rpt
set destroyed [reroute_destroy_wires [dict values $changed]]
puts "eco round $round: [dict size $changed] nets changed, $destroyed lost their wires"
set_routing_layers -signal $top_min_signal_layer-$top_max_signal_layer \
    -clock $platform_min_clock_layer-$top_max_signal_layer
set violations [reroute_detailed $out/reports/eco_$round.drc.rpt 4 $top_route_iterations]
puts "eco round $round: detailed routing left $violations violations"

# Markers left: their nets lose their wires and are routed again, as in the
# route fix. On the sixth top pass the round's route ended on one short of a
# top net's via at a slice pin on M6 (5 markers), as the first route had.
# Where the route stopped with DRT-1231 and started again, this pass can
# keep the stopped attempt's markers, so the make file routes the markers
# that remain once more in a session of their own (route_fix.tcl).
if {$violations > 0} {
    lassign [reroute_marker_nets $out/reports/eco_$round.drc.rpt] markers nets
    reroute_destroy_wires $nets
    puts "eco round $round marker pass: $markers markers on [llength $nets] nets"
    set violations [reroute_detailed $out/reports/eco_${round}_markers.drc.rpt 4 $top_route_iterations]
    puts "eco round $round marker pass: detailed routing left $violations violations"
}

write_db $::env(ECO_OUT)
eco_status repaired
