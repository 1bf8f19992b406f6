# dsu_top hold into the slices on the routed database, by threshold-voltage
# swaps alone, which keep every wire
#
# The top is timed on the slice's Liberty views, whose arcs are scalar
# (flow/slice/view_clock.tcl). Flat timing of the tenth passes, with the four
# copies read as netlists with their own parasitics, read less hold across a
# slice's input pins than the top's own timing did. Hold paths that end at a
# slice input pin and read below top_slice_pin_hold_target at the fast
# corner take a slower flavour along them, one step at a time, each cell only
# while its pins keep top_slice_pin_hold_setup_margin of setup, the worst hold slack gets no
# worse and its output's slew stays under the repair's target. The stage runs
# after the last routing stage, so that nothing it swaps is routed again.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco_vt.tcl]

# Hold target at slice input pins, in ps: the difference that flat timing
# showed on the tenth passes with the views of flow/slice/view_clock.tcl
# (6.8 ps at u_slice0 req_depth[23]), and 3 ps for the other pins' spread
set top_slice_pin_hold_target 10.0
# Setup kept on each swapped cell's pins, in ps. The final stage's timing read
# setup within 1.7 ps of sign-off's on the tenth top pass (+1.9 against
# +0.2 ps at the slow corner), which the repair's margin of top_setup_margin
# covers many times over; at 20 ps it kept crossbar out_depth[23] from its
# swap (15.5 ps left).
set top_slice_pin_hold_setup_margin 10.0
set top_slice_pin_hold_rounds 4
set top_slice_pin_hold_paths 2000

load_stage edge_fixed {slow fast}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(HOLD_SWAP_SPEF)
}

set slice_inputs {}
foreach inst [get_cells -filter "ref_name == dsu_slice"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![string match */clk [get_full_name $pin]]} {
            lappend slice_inputs $pin
        }
    }
}
set slew_limit [expr {320.0 * (100 - $top_slew_margin) / 100.0}]

proc slice_pin_worst_hold {} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay min -scenes fast -to $::slice_inputs -group_path_count 1 \
            -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

proc slice_pin_hold_cells {} {
    set cells [dict create]
    foreach path_end [find_timing_paths -path_delay min -scenes fast -to $::slice_inputs \
            -group_path_count $::top_slice_pin_hold_paths -endpoint_path_count 1 \
            -slack_max $::top_slice_pin_hold_target -sort_by_slack] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [get_cells -of_objects $pin]
            if {[get_property $inst ref_name] eq "dsu_slice"} continue
            set name [get_full_name $inst]
            if {![dict exists $cells $name] && ![eco_vt_drives_clock $inst]} {
                dict set cells $name $inst
            }
        }
    }
    return [dict values $cells]
}

proc output_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set before_pins [slice_pin_worst_hold]
puts [format "hold swap before: slice pin hold_wns_ps %.1f, setup_wns_ps %.1f, hold_wns_ps %.1f" $before_pins \
    [corner_worst_slack slow max] [corner_worst_slack fast min]]
set swapped 0
for {set round 0} {$round < $top_slice_pin_hold_rounds} {incr round} {
    set changed 0
    foreach inst [slice_pin_hold_cells] {
        set master [get_property $inst ref_name]
        set parts [eco_vt_parts $master]
        if {$parts eq {}} continue
        lassign $parts stem flavour
        set target [eco_vt_step $flavour slower]
        if {$target eq "" || [get_lib_cells -quiet */${stem}$target] eq ""} continue
        set hold_before [worst_slack -min]
        set slew_before [output_slew $inst]
        replace_cell $inst ${stem}$target
        set setup 1e30
        foreach pin [get_pins -of_objects $inst] {
            set setup [expr {min($setup, [eco_vt_pin_slack $pin max])}]
        }
        set slew [output_slew $inst]
        set hold [worst_slack -min]
        if {$setup < $top_slice_pin_hold_setup_margin || $hold < $hold_before - 0.5 || ($slew > $slew_limit && $slew > $slew_before)} {
            replace_cell $inst $master
            puts [format "hold swap: %s kept %s (setup %.1f ps, worst hold %.1f ps, slew %.1f ps)" [get_full_name $inst] \
                $master $setup $hold $slew]
            continue
        }
        puts "hold swap: [get_full_name $inst] $master to ${stem}$target"
        incr changed
    }
    incr swapped $changed
    puts [format "hold swap round %d: %d swaps, slice pin hold_wns_ps %.1f" $round $changed [slice_pin_worst_hold]]
    if {$changed == 0} {
        break
    }
}
puts [format "hold swap after: %d cells to a slower flavour; slice pin hold_wns_ps %.1f, setup_wns_ps %.1f, hold_wns_ps %.1f" \
    $swapped [slice_pin_worst_hold] [corner_worst_slack slow max] [corner_worst_slack fast min]]

# Slice pins left under the target, for flat timing to judge
foreach path_end [find_timing_paths -path_delay min -scenes fast -to $slice_inputs -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $top_slice_pin_hold_target -sort_by_slack] {
    set pin [get_property $path_end endpoint]
    puts [format "hold swap: under target %s %.1f ps from %s" [get_full_name $pin] [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]]]
}

write_db $::env(HOLD_SWAP_OUT)
