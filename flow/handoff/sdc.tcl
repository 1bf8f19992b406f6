# Hand-off constraints of one level, one file a mode that stands without the
# sign-off command: the clock reference of the port budgets is measured on
# the final layout and written in as a register's clock pin

source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count $::env(HANDOFF_THREADS)

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set slice_out $::env(HANDOFF_SLICE_OUT)
set corners {slow typical fast}

platform_read_lefs
if {$level eq "dsu_top"} {
    read_lef $slice_out/dsu_slice.lef
}
platform_read_libs $corners
if {$level eq "dsu_top"} {
    foreach corner $corners {
        read_liberty -corner $corner $slice_out/dsu_slice_$corner.lib
    }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# A register's clock reaches it through a clock gate when a gate drives its
# clock net or one of the buffers and inverters ahead of it
proc behind_clock_gate {pin} {
    set seen {}
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_full_name $net] in $seen} {
            return 0
        }
        lappend seen [get_full_name $net]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            return 0
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return 1
        }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return 0
        }
        set pin [lindex $inputs 0]
    }
}

# The reference pin is the register nearest the clock's mean arrival at all
# three corners together, among the registers that no clock gate feeds.
# Sign-off picks it at each corner alone and counts gated registers too. In
# the test modes the gates' test enable is held at 1, and a timer with the
# kit's Liberty then passes no clock through them, so a gated reference left
# every scan port of the top untimed in shift.
set ::clock_tree_built 1
source constraints/${level}_func.sdc
set references {}
set reference_pins {}
sta::worst_slack_cmd max
foreach clock [lsort -unique [lmap name [array names ::clock_arrival::chosen] {lindex [split $name ,] 0}]] {
    lassign [::clock_arrival::measure $clock] name pins means
    set ranked {}
    dict for {pin pin_corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name] || [behind_clock_gate $pin]} {
            continue
        }
        set off 0
        dict for {corner time} [dict get $rising $name] {
            set off [expr {max($off, abs($time - [dict get $means $corner]))}]
        }
        lappend ranked [list $off [get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "$clock reaches no register outside a clock gate"
    }
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    # Brackets in a flop's name are escaped, so that they read as part of the name
    dict set references $clock [string map {[ \\[ ] \\]} [get_full_name $pin]]
    dict set reference_pins $clock $pin
    puts "reference of $clock: [get_full_name $pin], [llength $ranked] registers outside clock gates"
}
if {![dict size $references]} {
    error "the functional constraints measured no clock reference"
}
set arrivals {}
set pin_arrivals {}
foreach clock [dict keys $references] {
    foreach corner $corners {
        dict set arrivals $clock $corner [format %.1f [mean_clock_arrival $clock $corner]]
    }

    # The constraints read after the measurement left the arrivals stale
    sta::worst_slack_cmd max
    set pin [dict get $reference_pins $clock]
    set vertex [lindex [$pin vertices] 0]
    set rising [::clock_arrival::at_vertex $vertex rise 1]
    foreach corner $corners {
        set times [list [dict get $rising $clock $corner]]
        foreach side {min max} {
            lappend times [dict get [::clock_arrival::edges $vertex rise $side] [list $clock $corner rise]]
        }
        dict set pin_arrivals $clock $corner [lmap time $times {format %.1f [sta::time_sta_ui $time]}]
    }
}

# Rewrites one constraints file: a sourced file of the project is written in
# place, the helper's source line goes, and each measured reference becomes
# its clock and pin
proc standalone {path references arrivals} {
    set text ""
    set names {}
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> file]} {
            append text [standalone [file join [file dirname $path] $file] $references $arrivals]
            continue
        }
        if {[regexp {^source /opt/signoff/sdc.tcl$} $line]} {
            continue
        }
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
            if {![dict exists $references $clock]} {
                error "$path: no measured reference for $clock"
            }
            dict set names $name $clock
            set means [lmap {corner value} [dict get $arrivals $clock] {format "%s %s ps" $corner $value}]
            append text "# $clock reaches its registers at a mean of [join $means {, }] on the final layout.\n"
            append text "# Budgets of $clock count from the register nearest that mean.\n"
            continue
        }
        dict for {name clock} $names {
            set words "-clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]"
            set line [string map [list "\{*\}\$$name" $words] $line]
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
            error "$path: line left that needs the sign-off helper: $line"
        }
        append text $line \n
    }
    return $text
}

foreach mode {func shift bist} {
    set source constraints/${level}_$mode.sdc
    set text [standalone $source $references $arrivals]
    set handle [open $out/${level}_$mode.sdc w]
    puts $handle "# $level, mode $mode, for integration: $source with the files it sources,\n# written by flow/handoff/sdc.tcl from the final layout\n"
    puts -nonewline $handle [string trimright $text \n]
    puts $handle "\n\n# The layout's clock tree is built\nset_propagated_clock \[all_clocks\]"
    close $handle
}

set handle [open $out/${level}_clock_reference.txt w]
puts $handle "clock corner mean_arrival_ps reference_arrival_ps reference_early_ps reference_late_ps reference_pin"
dict for {clock pin} $references {
    foreach corner $corners {
        puts $handle "$clock $corner [dict get $arrivals $clock $corner] [dict get $pin_arrivals $clock $corner] $pin"
    }
}
close $handle
