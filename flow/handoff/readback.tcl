# Hand-off files of one level, read back in a fresh session

source [file join [file dirname [info script]] .. platform.tcl]
set_thread_count $::env(HANDOFF_THREADS)

set level $::env(HANDOFF_LEVEL)
set part $::env(READBACK_PART)
set out $::env(HANDOFF_OUT)
set slice_out $::env(HANDOFF_SLICE_OUT)
set corners {slow typical fast}
set failures {}

# An error or a missing object fails here, and make fails any warning in the log
proc fail {reason} {
    lappend ::failures $reason
    puts "FAIL: $reason"
}

proc require {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing or empty $path"
        return 0
    }
    return 1
}

# Port names and widths of a level, from the declarations at the head of its netlist
proc netlist_ports {path module} {
    set handle [open $path]
    set ports {}
    set inside 0
    while {[gets $handle line] >= 0} {
        if {[regexp "^module $module\\M" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction msb lsb name]} {
            dict set ports $name [expr {$msb eq "" ? 1 : $msb - $lsb + 1}]
        } elseif {$inside && [regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $handle
    if {![dict size $ports]} {
        error "$path: no ports of module $module"
    }
    return $ports
}

proc run_part {} {
    global level part out slice_out corners

    set netlist $out/$level.v
    if {![require $netlist]} {
        return
    }
    set ports [netlist_ports $netlist $level]
    set bits 0
    dict for {name width} $ports {
        incr bits $width
    }
    puts "readback: $netlist has [dict size $ports] ports, $bits bits"

    if {$part eq "views"} {
        # Abstract: the block's outline and one pin for every port bit
        platform_read_lefs
        if {$level eq "dsu_top"} {
            read_lef $slice_out/dsu_slice.lef
        }
        if {![require $out/$level.lef]} {
            return
        }
        read_lef $out/$level.lef
        set master [[ord::get_db] findMaster $level]
        if {$master eq "NULL"} {
            fail "$out/$level.lef has no macro $level"
            return
        }
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        puts [format "readback: %s.lef, %.3f x %.3f um, %d signal pins" $level \
            [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $signals]
        if {$signals != $bits} {
            fail "$level.lef has $signals signal pins for $bits port bits"
        }

        # Timing models: the cell and a pin for every port bit, at each corner
        foreach corner $corners {
            set lib $out/${level}_$corner.lib
            if {![require $lib]} {
                continue
            }
            set library [read_liberty $lib]
            set cell [get_lib_cells -quiet ${level}_$corner/$level]
            if {![llength $cell]} {
                fail "$lib has no cell $level"
                continue
            }
            set pins [llength [get_lib_pins -quiet ${level}_$corner/$level/*]]
            set handle [open $lib]
            set arcs [regexp -all {timing\(\)} [read $handle]]
            close $handle
            puts "readback: [file tail $lib], $pins pins, $arcs timing groups"
            if {$arcs == 0} {
                fail "$lib has no timing arcs"
            }
        }
        return
    }

    # Netlist, parasitics of each corner and the mode's constraints. The top
    # links its slices to the slice's hand-off models.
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
    read_verilog $netlist
    link_design $level
    set block [ord::get_db_block]
    puts "readback: $level linked, [llength [$block getInsts]] instances, [llength [$block getBTerms]] port bits"
    if {[llength [$block getBTerms]] != $bits} {
        fail "the linked netlist has [llength [$block getBTerms]] port bits for $bits"
    }
    foreach corner $corners {
        set spef $out/${level}_$corner.spef
        if {[require $spef]} {
            read_spef -corner $corner $spef
        }
    }
    set sdc $out/${level}_$part.sdc
    if {![require $sdc]} {
        return
    }
    read_sdc $sdc
    if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
        fail "$sdc brought in the sign-off helper"
    }
    puts "readback: $sdc read, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

    # The worst slack of the mode at each corner
    foreach corner $corners {
        puts "readback: mode $part, $corner corner, setup [worst max $corner] ps, hold [worst min $corner] ps"
    }
}

proc worst {delay corner args} {
    set least ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
    if {$least eq ""} {
        fail "no $delay path at the $corner corner"
        return "-"
    }
    return [format %.1f $least]
}

if {[catch run_part message]} {
    fail "error: $message"
}
puts "READBACK [expr {[llength $failures] ? "FAIL" : "PASS"}] $level $part"
exit [expr {[llength $failures] ? 1 : 0}]
