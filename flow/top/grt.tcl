# dsu_top global route, then repair on its parasitics

source [file join [file dirname [info script]] setup.tcl]

load_stage cts {slow fast}
foreach corner {slow fast} {
    set_wire_rc -clock -layer $top_clock_layer -corner $corner
}
platform_apply_dont_use

# SRAM edges
# The SRAMs' upper and lower edges cut through a row of routing cells, and
# global routing counted the strip beside each edge as M4 capacity, which
# the detailed router could not use (DRT-0255 on a read data net along the
# upper edge). The keep-out strips above and below the SRAMs get routing
# blockages on M2 to M4, so that those cells count as full.
set block [ord::get_db_block]
set boxes [lmap inst [instances_of fakeram_256x128] {$inst getBBox}]
set sram_x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set sram_x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set sram_y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set sram_y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
foreach layer {M2 M3 M4} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbObstruction_create $block $tech_layer $sram_x0 $sram_y1 $sram_x1 [expr {$sram_y1 + [dbu $macro_halo]}]
    odb::dbObstruction_create $block $tech_layer $sram_x0 [expr {$sram_y0 - [dbu $macro_halo]}] $sram_x1 $sram_y0
}

# Route, and stop on any overflow
foreach {layer adjustment} $top_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $out/reports/grt.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_figures grt_before_repair

# Slew is repaired with a fifth in hand: the routed top had 601 pins over the
# 320 ps limit at the slow corner, after this repair had cleared the 94 that
# global routing showed.
# Repair runs inside an incremental global route, so that the nets it changes
# and the cells that legalization moves are routed again. Before, the
# incremental route began only after repair, and on the second top pass the
# repair's own +2.8 ps read -43.6 ps once legalized and routed (req_data into
# the crossbar's skid registers); a second round repairs on those routes.
for {set round 0} {$round < 2} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing {*}$top_repair_keep -setup_margin $top_setup_margin -hold_margin $top_hold_margin \
        -max_buffer_percent $top_max_buffer_percent
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/reports/grt.incremental_$round.rpt
    check_placement
    estimate_parasitics -global_routing
    report_stage_figures grt_round_$round
}

estimate_parasitics -global_routing
report_stage_figures grt
write_db $out/grt.odb
write_guides $out/grt.guide
