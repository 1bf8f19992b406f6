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
# The router takes a blockage for wide metal, which M4 keeps 0.072 um from
# any shape. rd_out[0] lies 0.048 um inside the SRAM's corner, so a strip
# ends that far short of any pin on its layer that near the edge. Flush
# with the SRAMs, the strips left an M4 spacing marker at mem_rdata[0] and
# mem_rdata[128] in every routed pass.
set wide_spacing [dbu 0.072]
set block [ord::get_db_block]
set srams [instances_of fakeram_256x128]
set boxes [lmap inst $srams {$inst getBBox}]
set sram_x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set sram_x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set sram_y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set sram_y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set strips [list [list $sram_y1 [expr {$sram_y1 + [dbu $macro_halo]}]] [list [expr {$sram_y0 - [dbu $macro_halo]}] $sram_y0]]
foreach layer {M2 M3 M4} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    foreach strip $strips {
        lassign $strip strip_y0 strip_y1
        set x0 $sram_x0
        set x1 $sram_x1
        foreach sram $srams {
            foreach iterm [$sram getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set layers [lsort -unique [lmap shape [join [lmap pin [[$iterm getMTerm] getMPins] {$pin getGeometry}]] {
                    [$shape getTechLayer] getName}]]
                if {$layer ni $layers} continue
                set box [$iterm getBBox]
                if {[$box yMax] <= $strip_y0 - $wide_spacing || [$box yMin] >= $strip_y1 + $wide_spacing} continue
                if {[$box xMin] + [$box xMax] < $x0 + $x1} {
                    set x0 [expr {max($x0, [$box xMax] + $wide_spacing)}]
                } else {
                    set x1 [expr {min($x1, [$box xMin] - $wide_spacing)}]
                }
            }
        }
        odb::dbObstruction_create $block $tech_layer $x0 $strip_y0 $x1 $strip_y1
        puts [format "SRAM edge blockage %s %.3f to %.3f um at y %.3f um" $layer [microns $x0] [microns $x1] [microns $strip_y0]]
    }
}

# Slice pin edges: no M7 wire or V6 cut along the inner side of the pins
source [file join [file dirname [info script]] slice_edges.tcl]
top_slice_edge_obstructions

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
    repair_design -slew_margin $top_slew_margin -cap_margin $top_cap_margin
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
