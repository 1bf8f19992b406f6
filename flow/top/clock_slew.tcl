# dsu_top clock slew on the routed database: a clock buffer whose loads'
# inputs read over the slew limit less a margin moves along the line from
# its place towards its loads' centre, to the point where the estimated
# slew at its loads is lowest, so long as no load's clock arrival moves by
# more than top_clock_move_arrival. Its input and output nets lose their
# wires, and the next stage (flow/top/edge_fix.tcl) routes them. With no
# pin over, or no such place, the database passes through unchanged.
#
# On the sixth top pass clkbuf_4_15__f_clk_regs stood beside its own driver
# at (151.7, 222.2) um and drove nine leaf buffers 90 to 115 um above it.
# The wire took 103 ps, and five leaf inputs read 331 ps at the fast corner
# against the kit's 320 ps. The ECO round's slew repair leaves clock nets
# alone, and a flavour swap of the driver does not shorten the wire.

source [file join [file dirname [info script]] setup.tcl]

load_stage eco {slow fast}
foreach corner {slow fast} {
    read_spef -corner $corner $out/eco.spef
}
set block [ord::get_db_block]

set top_clock_slew_limit 320.0
set top_clock_slew_margin 20.0
set top_clock_move_arrival 10.0
set limit [expr {$top_clock_slew_limit - $top_clock_slew_margin}]

proc clock_slew_status {word} {
    set handle [open $::out/clock_slewed.odb.status w]
    puts $handle $word
    close $handle
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock buffers with a load input over the limit, by driver
set drivers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set slew [get_property [sta_pin $input] slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error [format "clock pin %s/A reads %.1f ps and is not driven by a clock buffer" [$inst getName] $slew]
    }
    dict set drivers [$driver getName] $driver
    puts [format "clock slew: %s/A %.1f ps, driven by %s" [$inst getName] $slew [$driver getName]]
}
puts "clock slew: [dict size $drivers] clock buffers drive inputs over [format %.1f $limit] ps"
if {[dict size $drivers] == 0} {
    write_db $out/clock_slewed.odb
    clock_slew_status unchanged
    exit
}

# Worst load slew and load arrivals of a driver on placement estimates
# (its own input and its input net's other loads count too, since the move
# lengthens that net)
proc driver_figures {driver} {
    set worst 0.0
    set arrivals {}
    foreach net [list [[$driver findITerm A] getNet] [[$driver findITerm Y] getNet]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [sta_pin $iterm]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [list $worst $arrivals]
}

foreach {layer adjustment} $top_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set moved {}
dict for {name driver} $drivers {
    lassign [$driver getLocation] x0 y0
    set net [[$driver findITerm Y] getNet]
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    estimate_parasitics -placement
    lassign [driver_figures $driver] base_slew base_arrivals
    set best {}
    foreach step {0.05 0.1 0.15 0.2 0.25 0.3 0.4 0.5 0.6 0.7 0.8} {
        set x [expr {round($x0 + $step * ($cx - $x0))}]
        set y [expr {round($y0 + $step * ($cy - $y0))}]
        $driver setLocation $x $y
        estimate_parasitics -placement
        lassign [driver_figures $driver] slew arrivals
        set moves [lmap a $arrivals b $base_arrivals {expr {$a - $b}}]
        set earliest [tcl::mathfunc::min {*}$moves]
        set latest [tcl::mathfunc::max {*}$moves]
        set shift [expr {max(abs($earliest), abs($latest))}]
        puts [format "clock slew: %s at %.0f%% of the way, (%.1f, %.1f) um: worst slew %.1f ps (%.1f at its place), arrivals moved %+.1f to %+.1f ps" \
            $name [expr {$step * 100}] [microns $x] [microns $y] $slew $base_slew $earliest $latest]
        if {$shift <= $top_clock_move_arrival && ($best eq "" || $slew < [lindex $best 0])} {
            set best [list $slew $x $y]
        }
    }
    # No place that keeps the arrivals: the buffer stays, and sign-off's
    # electrical check judges its loads
    if {$best eq "" || [lindex $best 0] >= $base_slew} {
        $driver setLocation $x0 $y0
        puts "clock slew: no place for $name lowers its loads' slew within $top_clock_move_arrival ps of arrival; it stays"
        continue
    }
    lassign $best slew x y
    $driver setLocation $x $y
    lappend moved $driver
    puts [format "clock slew: %s to (%.1f, %.1f) um, estimated worst slew %.1f ps" $name [microns $x] [microns $y] $slew]
}

if {[llength $moved] == 0} {
    global_route -end_incremental
    write_db $out/clock_slewed.odb
    clock_slew_status unchanged
    exit
}

# Only the moved buffers are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Their nets get guides from the incremental global route, then lose their
# wires; edge_fix.tcl routes them
global_route -end_incremental -congestion_report_file $out/reports/clock_slew.congestion.rpt
set nets {}
foreach driver $moved {
    lappend nets [[$driver findITerm A] getNet] [[$driver findITerm Y] getNet]
}
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "clock slew: [llength $moved] buffers moved, [llength $nets] nets left for routing: [lmap net $nets {$net getName}]"
write_db $out/clock_slewed.odb
clock_slew_status moved
