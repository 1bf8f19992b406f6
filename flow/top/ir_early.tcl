# Early static IR drop of the placed top, fed at the bump pads, against the top's 2.0% share

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bump_plan.tcl]

# The solver adds each instance's own power from the timer (vectorless, with
# clocks) to the power set below, and the arbiter's XOR trees read up to 100
# transitions a cycle there. So no constraints are read and every activity is
# zero: the timer then adds only leakage, and the load is the one set here.
read_db $out/place.odb
read_libs
set_top_rc
set_power_activity -global -density 0.0
set_power_activity -input -density 0.0

# Buffers that placement repair added have no supply connection until the
# finish stage
global_connect
set block [ord::get_db_block]
file mkdir $out/reports

# Load at an even power density over the unit, the plan's 1.5 to 2 W/mm2 taken at the
# upper end. Each slice draws its area's share at its M6 pins, the hier-Z SRAMs their
# 4 mW each, and the top's own cells the rest of the spine's share by cell area.
set power_density_w_mm2 2.0
set supply_v 0.70
set top_share_pct 2.0
set sram_mw {fakeram_256x128 4.0}

set die [$block getDieArea]
set die_mm2 [expr {[microns [$die dx]] * [microns [$die dy]] * 1e-6}]
set spine_w [expr {$power_density_w_mm2 * $die_mm2}]
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area_mm2 [expr {[microns [$master getWidth]] * [microns [$master getHeight]] * 1e-6}]
    if {$name eq "dsu_slice"} {
        set slice_w [expr {$power_density_w_mm2 * $area_mm2}]
        set_pdnsim_inst_power -inst [$inst getName] -power $slice_w
        set spine_w [expr {$spine_w - $slice_w}]
    } elseif {[dict exists $sram_mw $name]} {
        set sram_w [expr {[dict get $sram_mw $name] * 1e-3}]
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_w
        set spine_w [expr {$spine_w - $sram_w}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area_mm2}]
    }
}
foreach inst $cells {
    set master [$inst getMaster]
    set area_mm2 [expr {[microns [$master getWidth]] * [microns [$master getHeight]] * 1e-6}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$spine_w * $area_mm2 / $cell_area}]
}

# Each bump feeds its net over the whole pad footprint on M9
foreach net {VDD VSS} volts [list $supply_v 0.0] {
    set vsrc [open $out/reports/$net.vsrc w]
    foreach site [bump_sites [microns [$die dx]] [microns [$die dy]]] {
        lassign $site site_net x y
        if {$site_net eq $net} {
            puts $vsrc [format "%.3f,%.3f,%.3f,%.3f" $x $y $pad_size $volts]
        }
    }
    close $vsrc
}

set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary {}
foreach net {VDD VSS} {
    tee -variable text [list analyze_power_grid -net $net -vsrc $out/reports/$net.vsrc \
        -voltage_file $out/reports/ir_$net.csv -error_file $out/reports/ir_$net.err]
    if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $text -> worst_v]} {
        error "no worst-case drop in the report of $net"
    }
    lappend summary [format "%s worst_drop_mv %.2f worst_drop_pct %.3f limit_pct %.1f" \
        $net [expr {$worst_v * 1e3}] [expr {100.0 * $worst_v / $supply_v}] $top_share_pct]
}

set handle [open $out/reports/ir_early.rpt w]
puts $handle [format "load %.2f W/mm2 over %.4f mm2: %.1f mW, top cells %.1f mW, supply %.2f V" \
    $power_density_w_mm2 $die_mm2 [expr {1e3 * $power_density_w_mm2 * $die_mm2}] [expr {1e3 * $spine_w}] $supply_v]
puts $handle [join $summary "\n"]
close $handle
puts [join $summary "\n"]
