# dsu_top power grid: spine rails and straps, M7 down to the slices, M8/M9 mesh under the bumps

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bump_plan.tcl]

load_stage floorplan
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine: rails and the M5/M6 straps of the slice's own grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the whole unit, crossing the slices' M6 supply pins
# At a 10.8 um pitch the M7 runs down to the slice pins took most of the top's IR share.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.0 -pitch 5.4 -offset 2.0

# M9 pairs centred on the bump columns and halfway between them, M8 pairs on the
# bump rows and at each quarter of the bump pitch. Both layers carry only the
# grid. With M9 pairs on the bump columns alone and M8 pairs every half pitch,
# the routed top of the fourth slice pass read 1.99% on VDD (feed points moved
# onto those straps), against the 2.0% share.
set die [$block getDieArea]
foreach {layer positions pitch} [list M9 [bump_axis [microns [$die dx]]] [expr {$bump_pitch / 2}] \
        M8 [bump_axis [microns [$die dy]]] [expr {$bump_pitch / 4}]] {
    # One stripe pattern per layer: the net's straps from the outermost VDD
    # strap to the outermost VSS strap. pdngen takes a stripe's offset at its
    # centre line, not at its lower edge. Straps of one net given as stripes of
    # their own lost every second strap to pdngen.
    set width [dict get $strap_width $layer]
    set count [dict get $strap_count $layer]
    set nets [concat [lrepeat $count VDD] [lrepeat $count VSS]]
    set offset [expr {[lindex $positions 0] + [strap_edge $layer VDD [expr {$count - 1}]] + $width / 2.0}]
    add_pdn_stripe -grid top -layer $layer -nets $nets -width $width -spacing $strap_spacing \
        -pitch $pitch -offset $offset
}

# Vias
# Cuts between M6 and M7 and between M8 and M9 are spread to the deck's spacing;
# pdngen's default arrays stand closer.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: top M7 straps down onto their M6 supply pins
define_pdn_grid -name slices -macro -cells dsu_slice -voltage_domains CORE -halo {0 0 0 0} -obstructions {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Hier-Z SRAMs: spine M5 straps onto their M4 supply pins
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $out/pdn.odb
