# dsu_top route repair: the nets of the detailed router's last markers lose
# their wires and are routed again. With no marker left, the database passes
# through unchanged.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. reroute.tcl]

read_db $out/route.odb
set block [ord::get_db_block]

# Nets of the markers, from the report that route.tcl wrote after its last
# iteration ("srcs: net:A net:B" under each "violation type:" line)
set report $out/reports/route.drc.rpt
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
puts "route fix: $markers markers on [llength $names] nets"

if {$markers > 0} {
    if {[llength $names] == 0} {
        error "markers without a net in $report"
    }
    set nets {}
    foreach name $names {
        set net [reroute_find_net $name]
        if {$net eq "NULL"} {
            error "marker net $name is not in the database"
        }
        lappend nets $net
    }
    reroute_destroy_wires $nets
    set_routing_layers -signal $top_min_signal_layer-$top_max_signal_layer \
        -clock $platform_min_clock_layer-$top_max_signal_layer
    set violations [reroute_detailed $out/reports/route_fix.drc.rpt 4 $top_route_iterations]
    puts "route fix violations $violations"
    check_antennas -report_file $out/reports/route_fix.antenna.rpt
}

write_db $out/route_fixed.odb
