# Flat timing of a top with its hardened blocks read as netlists, one corner and one mode a session

source [file join [file dirname [info script]] .. flow platform.tcl]

# The platform's Liberty suppressions use OpenROAD's name for the message filter
if {[info commands suppress_message] eq ""} {
    proc suppress_message {tool id} {
        suppress_msg $id
    }
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_TOP_SPEF)
set block $::env(FLAT_BLOCK)
set block_spef $::env(FLAT_BLOCK_SPEF)
set sdc $::env(FLAT_SDC)
set liberty_dir [expr {[info exists ::env(FLAT_LIBERTY_DIR)] ? $::env(FLAT_LIBERTY_DIR) : ""}]
set report_file $::env(FLAT_REPORT)
set summary_file $::env(FLAT_SUMMARY)
set path_count 10

set failures {}
file delete -force $report_file $summary_file
set report [open $report_file a]

proc report_line {text} {
    puts $::report $text
    flush $::report
    puts $text
}

proc fail {reason} {
    lappend ::failures $reason
    report_line "FAIL: $reason"
}

# A command's output goes to the report when it holds a warning or an error,
# and each of those fails, except the message numbers in allowed
proc checked {label command {allowed {}}} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set output [sta::redirect_string_end]
    if {$status} {
        append output [expr {[string match Error* $message] ? "" : "Error: "}] $message \n
    }
    set problems {}
    foreach line [split $output \n] {
        if {[regexp {^(Warning|Error)( \d+)?} $line -> kind number] && [string trim $number] ni $allowed} {
            lappend problems $line
        }
    }
    if {[llength $problems]} {
        report_line [join [lrange $problems 0 19] \n]
        fail "$label: [llength $problems] warnings or errors"
    }
    return [llength $problems]
}

proc picoseconds {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Paths into the report under a title. Returns the least slack among them
# in the Liberty's unit (ps), or nothing when no path matches.
proc report_paths {title args} {
    sta::redirect_string_begin
    report_checks {*}$args -fields {slew cap fanout hierarchical_pins} -digits 1
    set text [sta::redirect_string_end]
    puts $::report "\n$title\n[string trimright $text]"
    flush $::report
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]
            || [regexp {^\S+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \(} $line -> slack]} {
            lappend slacks $slack
        }
    }
    if {![llength $slacks]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

proc least {values} {
    if {![llength $values]} {
        return "-"
    }
    return [tcl::mathfunc::min {*}$values]
}

proc wire_loads {pin} {
    set count 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            incr count
        }
    }
    $edges finish
    return $count
}

# The kit's sequential Liberty keeps a when condition on each clock gate's
# open arc, which is true with ENA or SE held at 1, and OpenSTA then passes
# no rising edge through the gate. Sign-off reads a copy without those
# conditions, and so does this session unless liberty_dir is empty.
proc corner_libs {corner liberty_dir} {
    set files {}
    foreach file [concat [platform_cell_libs $corner] [platform_macro_libs]] {
        if {$liberty_dir ne "" && [string match asap7sc7p5t_SEQ_* [file tail $file]]} {
            set file [file join $liberty_dir [file tail $file]]
        }
        lappend files $file
    }
    return $files
}

# The top's port budgets count from the register nearest the mean clock
# arrival of the top's own registers, as in the top's sign-off, where the
# slices are Liberty views and the SRAMs are macros. The constraints' helper
# finds registers through sta::all_registers, so its calls get those of the
# top alone while top_registers_only is set.
proc top_registers {pins} {
    set kept {}
    foreach pin $pins {
        if {[owner [get_full_name $pin] $::block_instances] ne "top"} {
            continue
        }
        if {[[[$pin instance] cell] name] in $::platform_macros} {
            continue
        }
        lappend kept $pin
    }
    return $kept
}

proc restrict_budget_reference {instances} {
    set ::block_instances $instances
    set ::top_registers_only 1
    rename ::sta::all_registers ::sta::all_unit_registers
    proc ::sta::all_registers {args} {
        set found [::sta::all_unit_registers {*}$args]
        if {!$::top_registers_only || [uplevel 1 {namespace current}] ne "::clock_arrival"} {
            return $found
        }
        if {$args ne "-clock_pins"} {
            error "port budget reference: unexpected all_registers $args"
        }
        return [top_registers $found]
    }
}

proc run {} {
    global corner mode top netlists top_spef block block_spef sdc path_count liberty_dir

    report_line "flat timing of $top, corner $corner, mode $mode"

    # Inputs
    set libs [corner_libs $corner $liberty_dir]
    foreach file [concat $libs $netlists $top_spef $block_spef $sdc] {
        if {![file readable $file]} {
            fail "missing input $file"
        }
    }
    if {[llength $::failures]} {
        return
    }
    report_line "sequential Liberty: [expr {$liberty_dir eq "" ? "the kit's" : $liberty_dir}]"

    # Liberty of one corner and the netlists
    source $::platform_dir/liberty_suppressions.tcl
    foreach file $libs {
        read_liberty $file
    }
    foreach netlist $netlists {
        checked "read_verilog $netlist" {read_verilog $netlist}
    }

    # Fill, decap and tap cells have neither a Liberty view nor signal pins.
    # The link makes them empty black boxes (messages 198 and 199), and they
    # are counted apart; any other cell without a view is unlinked.
    if {[checked "link_design $top" {link_design $top} {198 199}]} {
        return
    }
    set unlinked {}
    set physical 0
    foreach instance [get_cells -hierarchical *] {
        if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} {
            continue
        }
        if {[llength [get_pins -quiet [get_full_name $instance]/*]]} {
            lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
        } else {
            incr physical
        }
    }
    report_line "instances: [llength [get_cells -hierarchical *]], of which $physical fill, decap and taps"
    if {[llength $unlinked]} {
        fail "[llength $unlinked] unlinked instances: [join [lrange $unlinked 0 9] {, }]"
        return
    }

    # Copies of the block
    set instances {}
    if {$block ne ""} {
        if {[info exists ::env(FLAT_BLOCK_INSTANCES)]} {
            set instances $::env(FLAT_BLOCK_INSTANCES)
        } else {
            set instances [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $block" *] {get_full_name $cell}]]
        }
        if {![llength $instances]} {
            fail "no instance of $block in $top"
        }
        report_line "$block instances: $instances"
    }

    # Parasitics. The top's file goes first, because a block's file read with
    # -path adds its side of each boundary net to the network that the top's made.
    if {$top_spef ne ""} {
        checked "read_spef $top_spef" {read_spef $top_spef}
    }
    if {[llength $instances] && $block_spef eq ""} {
        fail "no parasitics given for $block"
    }
    foreach instance $instances {
        checked "read_spef -path $instance $block_spef" {read_spef -path $instance $block_spef}
    }

    # A driver without parasitics fails unless it has no load: its net has no
    # wire, and extraction writes nothing for it.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [sta::redirect_string_end] \n]
    set partly ""
    set unloaded 0
    set unannotated {}
    set partial {}
    foreach line $annotation {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
            continue
        }
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        if {$partly ne ""} {
            lappend partial $name
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin] && [llength [get_ports -quiet $name]]} {
            set pin [sta::get_port_pin [get_ports $name]]
        }
        if {[llength $pin] == 1 && ![wire_loads $pin]} {
            incr unloaded
        } else {
            lappend unannotated $name
        }
    }
    report_line "drivers without parasitics: [llength $unannotated] with a load, $unloaded without"
    report_line "drivers with some loads not annotated: [llength $partial]"
    if {[llength $unannotated]} {
        fail "[llength $unannotated] loaded nets without parasitics, drivers [join [lrange $unannotated 0 9] {, }]"
    }
    if {[llength $partial]} {
        fail "[llength $partial] nets partly annotated, drivers [join [lrange $partial 0 9] {, }]"
    }

    # Timing means nothing on a design that isn't linked and annotated
    if {[llength $::failures]} {
        return
    }

    # The mode's constraints with the tree built. The SDC derates only its own
    # level's SRAMs, so every typical-only SRAM view gets its 10% here.
    set ::clock_tree_built 1
    restrict_budget_reference $instances
    checked "read_sdc $sdc" {read_sdc $sdc}
    set_propagated_clock [all_clocks]
    foreach macro $::platform_macros {
        set cells [get_lib_cells -quiet */$macro]
        if {[llength $cells]} {
            set_timing_derate -early -cell_delay 0.90 $cells
            set_timing_derate -late -cell_delay 1.10 $cells
        }
    }

    # Whole design
    set setup_wns [picoseconds [sta::worst_slack_cmd max]]
    set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
    set hold_wns [picoseconds [sta::worst_slack_cmd min]]
    set hold_tns [picoseconds [sta::total_negative_slack_cmd min]]
    report_line "setup WNS $setup_wns ps, TNS $setup_tns ps"
    report_line "hold WNS $hold_wns ps, TNS $hold_tns ps"
    set ::figures [list $setup_wns $setup_tns $hold_wns $hold_tns - - - -]
    if {$setup_wns < 0} {
        fail "setup slack $setup_wns ps"
    }
    if {$hold_wns < 0} {
        fail "hold slack $hold_wns ps"
    }
    report_paths "Worst setup endpoints" -path_delay max -group_path_count $path_count -format end
    report_paths "Worst hold endpoints" -path_delay min -group_path_count $path_count -format end
    report_paths "Worst setup path" -path_delay max -format full_clock_expanded
    report_paths "Worst hold path" -path_delay min -format full_clock_expanded

    # Across each copy's boundary, and hold between the copy's own registers
    set registers [all_registers -cells]
    set across_setup {}
    set across_hold {}
    set inside_hold {}
    foreach instance $instances {
        set pins [get_pins $instance/*]
        set own {}
        foreach register $registers {
            if {[string match $instance/* [get_full_name $register]]} {
                lappend own $register
            }
        }
        set setup [report_paths "Worst setup path across $instance" \
            -path_delay max -through $pins -format full_clock_expanded]
        set hold [report_paths "Worst hold path across $instance" \
            -path_delay min -through $pins -format full_clock_expanded]
        set inside [report_paths "Worst hold endpoints inside $instance" \
            -path_delay min -from $own -to $own -group_path_count $path_count -format end]
        report_paths "Worst hold path inside $instance" -path_delay min -from $own -to $own -format full_clock_expanded
        set inside_setup [report_paths "Worst setup endpoints inside $instance" \
            -path_delay max -from $own -to $own -group_path_count $path_count -format end]
        report_paths "Worst setup path inside $instance" -path_delay max -from $own -to $own -format full_clock_expanded
        report_line "$instance: setup across [least $setup] ps, hold across [least $hold] ps, setup inside [least $inside_setup] ps, hold inside [least $inside] ps"
        if {$setup eq "" || $hold eq "" || $inside eq "" || $inside_setup eq ""} {
            fail "$instance: no timed path across its boundary or between its registers"
        }
        lappend across_setup {*}$setup
        lappend across_hold {*}$hold
        lappend inside_hold {*}$inside
    }

    lset ::figures 4 [least $across_setup]
    lset ::figures 5 [least $across_hold]
    lset ::figures 6 [least $inside_hold]

    # Failing endpoints by region, and the clock that each copy and the top see
    report_regions $instances max $setup_tns
    report_regions $instances min $hold_tns
    report_clocks $instances
}

proc owner {name instances} {
    foreach instance $instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

# Each failing endpoint counts once, in the region of its worst path: inside a
# copy, across a copy's boundary, or in the top only. The sum must give the TNS.
proc report_regions {instances side tns} {
    sta::redirect_string_begin
    report_checks -path_delay $side -format summary -group_path_count 10000000 -slack_max 0 -digits 1
    set text [sta::redirect_string_end]
    set worst [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)$} $line -> start end slack] || $slack >= 0} {
            continue
        }
        if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
            dict set worst $end [list $slack $start]
        }
    }
    set regions [list "top only"]
    foreach instance $instances {
        lappend regions "inside $instance" "across $instance"
    }
    set count [dict create]
    set total [dict create]
    foreach region $regions {
        dict set count $region 0
        dict set total $region 0.0
    }
    dict for {end found} $worst {
        lassign $found slack start
        set to [owner $end $instances]
        set from [owner $start $instances]
        if {$to eq "top" && $from eq "top"} {
            set region "top only"
        } elseif {$to eq $from} {
            set region "inside $to"
        } else {
            set region "across [expr {$to eq "top" ? $from : $to}]"
        }
        dict incr count $region
        dict set total $region [expr {[dict get $total $region] + $slack}]
    }
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    set sum 0.0
    foreach region $regions {
        report_line [format "%s failing endpoints %s: %d, %.1f ps" $kind $region [dict get $count $region] [dict get $total $region]]
        set sum [expr {$sum + [dict get $total $region]}]
    }
    if {abs($sum - $tns) > 0.05 * [dict size $worst] + 0.1} {
        fail "$kind endpoints by region add up to [format %.1f $sum] ps, not the TNS of $tns ps"
    }
}

# Arrival at each copy's clock pin net, early and late, with its slew, and the
# mean arrival at the flip-flops of each level. Every flip-flop must have one.
proc report_clocks {instances} {
    set block_clock [expr {[info exists ::env(FLAT_BLOCK_CLOCK)] ? $::env(FLAT_BLOCK_CLOCK) : "clk"}]
    foreach instance $instances {
        set outer [get_nets -of_objects [get_pins $instance/$block_clock]]
        set inner [get_nets $instance/$block_clock]
        foreach pin [concat [get_pins -of_objects $outer] [get_pins -of_objects $inner]] {
            if {[get_property $pin is_hierarchical]} {
                continue
            }
            report_line [format "clock at %s: %s early %.1f late %.1f slew %.1f ps" $instance [get_full_name $pin] \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
        }
    }
    set sum [dict create]
    set count [dict create]
    set unclocked 0
    set flops 0
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell] || $cell in $::platform_macros} {
            continue
        }
        incr flops
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
            incr unclocked
            continue
        }
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            incr unclocked
            continue
        }
        set key "[owner [get_full_name $pin] $instances] [get_name [lindex $clocks 0]]"
        dict set sum $key [expr {([dict exists $sum $key] ? [dict get $sum $key] : 0.0) + ($early + $late) / 2}]
        dict incr count $key
    }
    foreach key [lsort [dict keys $sum]] {
        report_line [format "flip-flop clock arrival %s: mean %.1f ps over %d" $key \
            [expr {[dict get $sum $key] / [dict get $count $key]}] [dict get $count $key]]
    }
    report_line "flip-flops without a clock arrival: $unclocked of $flops"
    lset ::figures 7 $unclocked
    if {!$flops} {
        fail "no flip-flop found"
    } elseif {$unclocked} {
        fail "$unclocked of $flops flip-flops without a clock arrival"
    }

    # Mean over the top's own registers, which the budgets use, and over the whole unit's
    foreach clock [all_clocks] {
        set chosen [array names ::clock_arrival::chosen [get_name $clock],*]
        if {[llength $chosen] != 1} {
            fail "port budgets of [get_name $clock] count from [llength $chosen] reference registers"
        }
        foreach name $chosen {
            report_line "port budget reference [get_name $clock]: [get_full_name $::clock_arrival::chosen($name)]"
        }
    }
    foreach clock [all_clocks] {
        set ::top_registers_only 0
        set unit [mean_clock_arrival [get_name $clock]]
        set ::top_registers_only 1
        report_line [format "port budget reference %s: mean %.1f ps over the top's registers, %.1f ps over the unit's" \
            [get_name $clock] [mean_clock_arrival [get_name $clock]] $unit]
    }
}

set figures {- - - - - - - -}
if {[catch run message]} {
    fail "error: $message"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
report_line "FLAT TIMING $verdict"
close $report

set summary [open $summary_file w]
puts $summary [join [concat $corner $mode $figures $verdict] " "]
close $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
