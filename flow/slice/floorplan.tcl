# Slice floorplan: outline, ports, SRAM column, taps and scan flops

source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
set_thread_count $::env(THREADS)

platform_read_lefs
platform_read_libs slow
read_verilog $slice_netlist
link_design dsu_slice
slice_read_flow_constraints
platform_set_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline as frozen; the synthesized area gives its starting utilization
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set m $slice_core_margin
set die_width $slice_die_width
set die_height $slice_die_height
initialize_floorplan -site $platform_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
platform_make_tracks

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "outline %.3f x %.3f um, cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]

# Ports
#
# Every port sits on the right edge, which faces the spine. The shader pipe
# interfaces take the upper half, the L2 interfaces the lower half, and the
# clock the middle, with reset and test ports around it. Bits alternate
# between M4 and M6 tracks.
proc port_bits {patterns} {
    set bits {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $bits && $name ni $matched} {
                lappend matched $name
            }
        }
        set keyed {}
        foreach name $matched {
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend keyed [list [regsub {\[\d+\]$} $name ""] $index $name]
        }
        foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
            lappend bits [lindex $entry 2]
        }
    }
    return $bits
}

proc track_y {layer y} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set start [expr {double([lindex [$grid getGridPatternY 0] 0]) / $dbu}]
    set pitch [expr {double([lindex [$grid getGridPatternY 0] 2]) / $dbu}]
    return [expr {$start + round(($y - $start) / $pitch) * $pitch}]
}

set pin_layers {M4 M6}
set pin_sizes {M4 {0.2 0.024} M6 {0.2 0.032}}

# Spreads the bits evenly over y0..y1, top down, alternating layers
proc place_port_group {bits y0 y1} {
    global die_width pin_layers pin_sizes
    set count [llength $bits]
    if {$count == 0} {
        return
    }
    set step [expr {($y1 - $y0) / $count}]
    set index 0
    foreach bit $bits {
        set layer [lindex $pin_layers [expr {$index % 2}]]
        set y [track_y $layer [expr {$y1 - ($index + 0.5) * $step}]]
        place_pin -pin_name $bit -layer $layer -location [list $die_width $y] \
            -pin_size [dict get $pin_sizes $layer] -force_to_die_boundary
        incr index
    }
}

set request [port_bits {req_valid req_op* req_seq* req_tag* req_surface* req_layer* req_tile_x* req_tile_y* req_row* req_meta_offset* req_depth_mask* req_stencil_mask* req_stencil_wmask* req_depth* req_stencil* req_credit}]
set response [port_bits {rsp_next_seq* rsp_valid rsp_kind rsp_seq* rsp_tag* rsp_depth* rsp_stencil*}]
set control [port_bits {rst_n scan_en test_mode bist_mode bist_start scan_in* scan_out* bist_done bist_fail}]
set l2_request [port_bits {l2_req_valid l2_req_kind* l2_req_surface* l2_req_layer* l2_req_tile_x* l2_req_tile_y* l2_req_beat* l2_req_tag* l2_req_credit l2_req_data*}]
set l2_response [port_bits {l2_rsp_valid l2_rsp_tag* l2_rsp_data*}]

set placed [concat $request $response $control $l2_request $l2_response clk]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] belongs to no interface group"
    }
}

set middle [expr {$die_height / 2.0}]
set control_half [expr {0.5 * $slice_control_span}]
set upper_count [expr {[llength $request] + [llength $response]}]
set upper_top [expr {$die_height - $m}]
set upper_bottom [expr {$middle + $control_half}]
set upper_split [expr {$upper_top - ($upper_top - $upper_bottom) * [llength $request] / $upper_count}]
place_port_group $request $upper_split $upper_top
place_port_group $response $upper_bottom $upper_split

place_pin -pin_name clk -layer M4 -location [list $die_width [track_y M4 $middle]] \
    -pin_size [dict get $pin_sizes M4] -force_to_die_boundary
set control_split [expr {[llength $control] / 2}]
place_port_group [lrange $control 0 [expr {$control_split - 1}]] [expr {$middle + 0.5}] [expr {$middle + $control_half}]
place_port_group [lrange $control $control_split end] [expr {$middle - $control_half}] [expr {$middle - 0.5}]

set lower_count [expr {[llength $l2_request] + [llength $l2_response]}]
set lower_top [expr {$middle - $control_half}]
set lower_bottom $m
set lower_split [expr {$lower_top - ($lower_top - $lower_bottom) * [llength $l2_request] / $lower_count}]
place_port_group $l2_request $lower_split $lower_top
place_port_group $l2_response $lower_bottom $lower_split

# SRAM column
#
# The two depth banks, the stencil array and the metadata macro stand in one
# column on the outer (left) edge, mirrored so that their M4 pins face the
# logic. The outline from synthesis is tall enough for all four. With the
# metadata macro beside the stencil array instead, the stencil pins faced a
# closed pocket, and global routing overflowed there.
proc expect_macros {instances count master_name} {
    if {[llength $instances] != $count} {
        error "expected $count instances of $master_name, found [llength $instances]"
    }
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

set banks [slice_macros_of fakeram7_64x256]
set stencils [slice_macros_of fakeram7_128x64]
set metas [slice_macros_of fakeram_256x64]
expect_macros $banks 2 fakeram7_64x256
expect_macros $stencils 1 fakeram7_128x64
expect_macros $metas 1 fakeram_256x64

set core_left [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width $platform_site_width
set row_height 0.27

set column_x [snap $core_left $site_width]
set y $core_top
foreach inst [concat $banks $stencils $metas] {
    lassign [master_size $inst] width height
    set y [snap [expr {$y - $height}] $row_height]
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation MY
}
if {$y < double([$core yMin]) / $dbu} {
    error "the outline is too short for the SRAM column"
}

foreach inst [concat $banks $stencils $metas] {
    $inst setPlacementStatus FIRM
}

# Rows clear of the macros' keep-out, and taps
tapcell -distance 25 -tapcell_master $platform_tap_cell -endcap_master $platform_tap_cell \
    -halo_width_x $slice_macro_halo -halo_width_y $slice_macro_halo

# Scan flops
#
# Every flop becomes its scan twin of the same drive and flavour, with SE on
# scan_en. Until the chains are stitched after placement, each SI is tied to
# its own flop's QN so that it carries a defined load.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    if {[dict get $nets QN] ne "NULL"} {
        [$scan_inst findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
}
puts "scan flops: $swapped"

# Fences
#
# The tile buffer's logic stands in the strip in front of the pins of the
# depth banks and the stencil array, and the decompressor lanes in the band
# beside it, level with the banks, so that the local straps over the two
# fences cover the cells that draw the most current. Each fence is sized
# from its cells after the scan swap, with the padding that global placement
# gives them.
lassign [slice_bank_span] bank_right bank_bottom bank_top
set stencil_bottom [lindex [slice_bbox [lindex $stencils 0]] 1]
set fence_x [expr {$bank_right + $slice_macro_halo}]
foreach {name path bottom} [list tile_buffer $slice_tile_buffer_path $stencil_bottom lanes $slice_lane_path $bank_bottom] {
    set cells [slice_cells_under $path]
    if {![llength $cells]} {
        error "no cells under $path"
    }
    set area [slice_cell_area $cells $slice_place_padding]
    set x0 [snap $fence_x $site_width]
    set x1 [snap [expr {$x0 + $area / ($bank_top - $bottom) / $slice_fence_density + $site_width}] $site_width]
    slice_create_fence $name [list $x0 $bottom $x1 $bank_top] $cells
    puts [format "fence %s: %d cells, %.1f um2, %.2f %.2f %.2f %.2f" $name [llength $cells] $area $x0 $bottom $x1 $bank_top]
    set fence_x $x1
}

write_db $slice_build/floorplan.odb
