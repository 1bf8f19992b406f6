# Slice ECO route: the nets that the repair stage took up, on a new global route

source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

platform_read_lefs
read_db $slice_build/eco_placed.odb
set block [ord::get_db_block]

# The router can stop on a pin that lost its access point beside the moved
# cells (DRT-1231), on a net that repair did not touch. make lists each such
# pin from the log and runs this stage again. The pin's net loses its wires,
# and every net of its cell once the pin is listed twice. On the third
# pass the second try stopped on another pin 35 minutes in, so the last try
# routes every net again, which needs no access point of the old routes.
set listed [dict create]
set list_file $slice_build/eco_blocked_pins.txt
if {[file exists $list_file]} {
    set handle [open $list_file]
    foreach pin [split [string trim [read $handle]] "\n"] {
        dict incr listed $pin
    }
    close $handle
}
# On the last try every signal net is routed again from the new global route
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
    set listed [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco route: every net is routed again"
}
dict for {pin count} $listed {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for $pin"
    }
    if {$count == 1} {
        set nets [list [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]]
    } else {
        set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    }
    foreach net $nets {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "eco route: $pin had no access point, [$net getName] is routed again"
        }
    }
}

# A new global route gives the guides for the nets without wires; the routed
# nets keep their wires through it. It counts every net again, and on the
# congested second pass it stopped with GRT-0116, so congestion is allowed:
# the detailed router has the last word.
set_routing_layers -signal $platform_min_signal_layer-$platform_max_signal_layer \
    -clock $platform_min_clock_layer-$platform_max_signal_layer
set_global_routing_layer_adjustment $platform_min_signal_layer-$platform_max_signal_layer $slice_route_adjustment
global_route -allow_congestion -congestion_report_file $slice_build/eco.congestion.rpt

detailed_route -output_drc $slice_build/eco.drc.rpt \
    -droute_end_iter $slice_route_iterations -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco route violations $violations"

# The route fix reads the markers from this report; a clean route may leave
# none written, and then it stands for no marker
if {![file exists $slice_build/eco.drc.rpt]} {
    if {$violations > 0} {
        error "$violations violations but no marker report"
    }
    close [open $slice_build/eco.drc.rpt w]
}
check_placement -verbose

write_db $slice_build/eco.odb
