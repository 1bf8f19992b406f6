# Slice power grid: M1/M2 rails, M5 and M6 straps, M5 straps over the SRAMs, local straps at the hot spots

source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] straps.tcl]
set_thread_count $::env(THREADS)

platform_read_lefs
read_db $slice_build/floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; the M6 straps are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 rails, joined to M5 straps of their own at half the
# core pitch, which meet the M6 straps above. With only the core's M5 straps
# (5.4 um), the routed slice of fa329c0 dropped 0.57% at the stencil array's
# supply pins, against the 0.4% share: each M4 rail had three vias a net
# along its 16.7 um.
set sram_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} {
        lappend sram_masters [$master getName]
    }
}
#
# The stencil array (fakeram7_128x64) draws about twice the depth banks'
# current per area. On the 2.7 um straps the routed slice of 95335b7 dropped
# 3.16 mV (0.45%) at its supply pins at the Liberty SRAM power: 1.6 mV on the
# M4 rails between their vias, 0.7 mV on the M5 straps, 0.4 mV in the
# two-cut V4 vias and 0.4 mV in the V5 vias. It gets a grid of its own with
# straps at 1.344 um (28 M5 tracks), centred on tracks, which halves the M4
# runs and doubles the V4 and V5 vias: 2.09 mV on the same load. The last
# pair ends 1 um short of the signal pins on the pin edge.
set dense_master fakeram7_128x64
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [lsearch -all -inline -exact -not $sram_masters $dense_master] \
    -halo [lrepeat 4 $slice_macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
if {$dense_master in $sram_masters} {
    define_pdn_grid -name sram_dense -voltage_domains CORE -macro -cells $dense_master \
        -halo [lrepeat 4 $slice_macro_halo]
    add_pdn_stripe -grid sram_dense -layer M5 -width 0.12 -spacing 0.072 -pitch 1.344 -offset 0.672 \
        -snap_to_grid
    add_pdn_connect -grid sram_dense -layers {M4 M5}
    add_pdn_connect -grid sram_dense -layers {M5 M6}
}

pdngen

# Local straps
#
# The decompressor lanes and the tile buffer draw the most current, beside
# the SRAMs. We halve the strap pitch on M5 and M6 over just their two fences
# by drawing a strap pair midway between each pair of core straps, then let
# pdngen drop via arrays wherever the new straps cross the rails and the
# straps of the other layer.
foreach name {tile_buffer lanes} {
    set region [slice_fence_box $name]
    set count 0
    foreach layer {M5 M6} {
        incr count [add_local_straps $layer $region]
    }
    puts [format "local straps over the %s fence (%.2f %.2f %.2f %.2f): %d" $name {*}$region $count]
}

# The core's M5 straps stop at the halo of the metadata and stencil arrays,
# so the cells in the band beside them were fed from one side only: on the
# routed third pass (RTL 838f0d4) a metadata valid flop 3 um right of the
# metadata array's halo dropped 0.57% on VDD, the slice's worst. The band
# one core strap pitch wide beside their halo, up to the halo of the depth
# bank above them, gets M5 pairs midway between the core's.
set narrow_masters {fakeram_256x64 fakeram7_128x64}
set band_left 0
set band_top ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] in $narrow_masters} {
        set band_left [expr {max($band_left, [$box xMax] / 1000.0 + $slice_macro_halo)}]
    } elseif {$band_top eq "" || [$box yMin] / 1000.0 - $slice_macro_halo < $band_top} {
        set band_top [expr {[$box yMin] / 1000.0 - $slice_macro_halo}]
    }
}
if {$band_left == 0 || $band_top eq ""} {
    error "no metadata or stencil array beside a depth bank"
}
set core_box [$block getCoreArea]
set band [list $band_left [expr {[$core_box yMin] / 1000.0}] [expr {$band_left + 5.4}] $band_top]
set count [add_local_straps M5 $band]
puts [format "local straps beside the metadata and stencil arrays (%.2f %.2f %.2f %.2f): %d" {*}$band $count]
if {$count == 0} {
    error "no strap fits beside the metadata and stencil arrays"
}

pdngen -reset
define_pdn_grid -name local -existing
add_pdn_connect -grid local -layers {M2 M5}
add_pdn_connect -grid local -layers {M5 M6}
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $slice_build/pdn.odb
