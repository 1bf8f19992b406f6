# Slice route repair: the nets named in the detailed router's last markers
# lose their wires and are routed again. With no marker left, the database
# passes through unchanged.

source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

platform_read_lefs
read_db $slice_build/route.odb
set block [ord::get_db_block]

# Nets of the markers, from the report that route.tcl wrote after its last
# iteration ("srcs: net:A net:B" under each "violation type:" line)
set report $slice_build/route.drc.rpt
if {![file exists $report]} {
    error "no marker report $report"
}
set handle [open $report]
set markers 0
set names {}
while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        # Split on blanks, not as a Tcl list, which would drop the backslashes
        # of escaped bus bits (net:mem_rdata\[128\])
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
                lappend names $name
            }
        }
    } elseif {[regexp {^\s*(bbox|comment)} $line] || [string trim $line] eq ""} {
        continue
    } else {
        close $handle
        error "unread line in $report: $line"
    }
}
close $handle
puts "route fix: $markers markers on [llength $names] nets: $names"

if {$markers > 0} {
    if {[llength $names] == 0} {
        error "markers without a net in $report"
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "marker net $name is not in the database"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set_routing_layers -signal $platform_min_signal_layer-$platform_max_signal_layer \
        -clock $platform_min_clock_layer-$platform_max_signal_layer

    # The router stops with DRT-1231 on a pin that the kept wires leave
    # without an access point, often on a net far from the markers (the
    # sixth pass: a queue flop's scan enable). That net loses its wires too
    # and the route starts again, a few times at most.
    set attempts 0
    set route [list detailed_route -output_drc $slice_build/route_fix.drc.rpt \
        -droute_end_iter $slice_route_iterations -verbose 1]
    while {[catch {tee -variable route_log $route} message]} {
        if {[incr attempts] > $slice_route_fix_attempts ||
            ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
            puts "route fix stopped: $message"
            puts "route fix: route.odb goes on unchanged with its $markers markers"
            file copy -force $slice_build/route.odb $slice_build/route_fixed.odb
            exit 0
        }
        set split [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 names $pin_name, which is not in the database"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
        puts "route fix: $pin_name has no access point, [$net getName] is routed again"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set violations [detailed_route_num_drvs]
    puts "route fix violations $violations"
    if {$violations > 0} {
        puts "the route fix left $violations violations, see $slice_build/route_fix.drc.rpt"
    }
    check_antennas -report_file $slice_build/route_fix.antenna.rpt
}

write_db $slice_build/route_fixed.odb
