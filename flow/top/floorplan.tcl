# dsu_top floorplan: outline from the slice, slices and hier-Z SRAMs, spine rows, taps, pins

source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_libs
read_verilog $::env(TOP_NETLIST)
link_design dsu_top
read_top_sdc
set block [ord::get_db_block]

# Outline
# Two slices stand on each side of the spine. The upper pair sits on a 10.8 um grid,
# a multiple of the row height and the M4 pitch, so that their M4 pins stay on the
# top's tracks, and of the 5.4 um pitch of the M5 and M6 straps, so that their
# supply pins line up with the top's grid. On the 2.16 um grid alone they stood
# 4.32 um off that pitch, and 7,127 of the 7,285 markers left after six
# iterations of detailed routing sat on their spine-facing edges.
set slices [instances_of dsu_slice]
if {[llength $slices] != 4} { error "expected four dsu_slice instances, found [llength $slices]" }
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

set site_width 0.054
set row_height 0.270
set pin_grid 10.8
set upper_y [expr {floor(($slice_height + $channel_limit) / $pin_grid) * $pin_grid}]
set channel [expr {$upper_y - $slice_height}]

# The die is a whole number of sites wide, and the spine takes what the slices leave
set die_width [expr {ceil((2 * $slice_width + $spine_width) / $site_width - 1e-6) * $site_width}]
set spine_width [expr {$die_width - 2 * $slice_width}]
set die_height [expr {$upper_y + $slice_height}]
set spine_left $slice_width
set spine_right [expr {$slice_width + $spine_width}]

initialize_floorplan -site $platform_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
platform_make_tracks
puts [format "outline: die %.3f x %.3f um, slice %.3f x %.3f um, spine %.3f um, channel %.3f um" \
    $die_width $die_height $slice_width $slice_height $spine_width $channel]

# Slices
# 0 and 2 on the left in R0, 1 and 3 mirrored on the right, so every port edge faces the spine
foreach inst $slices index {0 1 2 3} {
    set right [expr {$index % 2}]
    set upper [expr {$index < 2}]
    set x [expr {$right ? $spine_right : 0.0}]
    set y [expr {$upper ? $upper_y : 0.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$right ? "MY" : "R0"}] -exact
}

# Hier-Z SRAMs
# Side by side in the upper spine under a band kept for the input skid, crossbar and
# return window. Their pins face outward, toward the slices' request and response pins.
# Both stand upside down, so that their read data leaves at their upper end beside
# the hier-Z logic in the band above, and not at their lower end, where the upper
# slices' responses and L2 data turn down into the spine.
set sram_band 30.0
set srams [instances_of fakeram_256x128]
if {[llength $srams] != 2} { error "expected two fakeram_256x128 instances, found [llength $srams]" }
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set spine_centre [expr {($spine_left + $spine_right) / 2.0}]
set sram_y [expr {floor(($die_height - $sram_band - $sram_height) / $row_height) * $row_height}]
# Turned upside down, an SRAM's M4 pin centres lie at y + height - (0.060 + 0.288 k),
# and the M4 tracks at 0.012 + 0.048 k. With y = 0.024 modulo 0.048 each pin centre
# lies on a track; 6 nm off, the detailed router found no access to the read pins
# (DRT-0255). No rows stand beside the SRAMs, so y need not lie on the row grid.
set m4_pitch 0.048
set sram_y [expr {(floor(($sram_y - 0.024) / $m4_pitch + 1e-6) * $m4_pitch) + 0.024}]
set sram_pin_offset [expr {fmod($sram_y + $sram_height - 0.060 - 0.012 + 1e-9, $m4_pitch)}]
if {$sram_pin_offset > 1e-6 && $sram_pin_offset < $m4_pitch - 1e-6} {
    error [format "SRAM pins %.3f um off the M4 tracks at y %.3f" $sram_pin_offset $sram_y]
}
place_macro -macro_name [[lindex $srams 0] getName] -location [list [expr {$spine_centre - $sram_width}] $sram_y] -orientation MX -exact
place_macro -macro_name [[lindex $srams 1] getName] -location [list $spine_centre $sram_y] -orientation R180 -exact

# Fixed, so that no later step moves them and pdngen keeps its straps off them
foreach inst [concat $slices $srams] {
    $inst setPlacementStatus FIRM
}

# Rows only in the spine
# The channels carry no cells, so that the top's logic stays on the spine between the
# slices' pins. The rows on the die's upper and lower edges go too, because pdngen
# can't place the vias of a rail that lies half outside the die (PDN-0195).
# Nor do the two lanes between the SRAMs and the slices carry cells: about 700
# response, L2 and SRAM nets run down each lane to the spine below, and with logic
# in the lanes the global route overflowed along the SRAMs' lower edge.
set site [[lindex [$block getRows] 0] getSite]
set first_site [expr {int(ceil($spine_left / $site_width))}]
set site_count [expr {int(floor($spine_right / $site_width)) - $first_site}]
set rows [$block getRows]
foreach row $rows {
    set origin [$row getOrigin]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {[lindex $origin 1] == 0 || [lindex $origin 1] + [dbu $row_height] >= [dbu $die_height]} continue
    if {[lindex $origin 1] + [dbu $row_height] > [dbu [expr {$sram_y - $macro_halo}]] &&
        [lindex $origin 1] < [dbu [expr {$sram_y + $sram_height + $macro_halo}]]} continue
    odb::dbRow_create $block $name $site [expr {$first_site * [dbu $site_width]}] [lindex $origin 1] \
        $orient HORIZONTAL $site_count [dbu $site_width]
}

# Taps, with the rows cut around the SRAMs
tapcell -distance 25 -tapcell_master $platform_tap_cell -endcap_master $platform_tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Shader pipe and the core clock on the upper end of the spine, L2, AHB and test on the lower.
set pin_margin 1.0
set edge_span "[expr {$spine_left + $pin_margin}]-[expr {$spine_right - $pin_margin}]"
set upper_pins {}
set lower_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(req_|rsp_|clk$|rst_n$)} $name]} {
        lappend upper_pins $name
    } else {
        lappend lower_pins $name
    }
}
set_io_pin_constraint -pin_names clk -region top:[expr {$spine_centre - 1.0}]-[expr {$spine_centre + 1.0}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $upper_pins clk] -region top:$edge_span
set_io_pin_constraint -pin_names $lower_pins -region bottom:$edge_span
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance $pin_spacing_tracks -min_distance_in_tracks

# Scan flops
# Every flop becomes its scan twin of the same drive and flavour, with SE on
# scan_en. Until the chains are stitched after global placement, each SI is
# tied to its own flop's QN so that it carries a defined load.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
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

write_db $out/floorplan.odb
puts [format "floorplan: %d rows, %d pins, %d macros" [llength [$block getRows]] [llength [$block getBTerms]] [expr {[llength $slices] + [llength $srams]}]]
