# Threshold-voltage swaps on a routed database
#
# ASAP7's L, R and SL cells of one name share their LEF size and pins, so a
# swap leaves every routed wire valid and needs no reroute. Setup paths take
# the faster flavour (R to L to SL) and hold paths the slower one, each cell
# only while the other check keeps its margin. Slacks are in ps, the unit of
# the kit's Liberty.

proc eco_vt_parts {master} {
    if {![regexp {^(.+_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
        return {}
    }
    return [list $stem $flavour]
}

# Setup goes straight to the fastest flavour, hold one step slower at a time
proc eco_vt_step {flavour direction} {
    if {$direction eq "faster"} {
        return [expr {$flavour eq "SL" ? "" : "SL"}]
    }
    return [dict get {SL L L R R {}} $flavour]
}

proc eco_vt_pin_slack {pin kind} {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e30
    }
    return $slack
}

# Clock buffers and clock gates keep their cells, so the tree stays as built
proc eco_vt_drives_clock {sta_inst} {
    set inst [sta::sta_to_db_inst $sta_inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Instances on the failing paths of one kind, worst paths first
proc eco_vt_path_cells {kind scene path_count target_ps} {
    set cells [dict create]
    foreach path_end [find_timing_paths -path_delay $kind -scenes $scene -group_path_count $path_count \
            -endpoint_path_count 1 -slack_max $target_ps -sort_by_slack] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {![dict exists $cells $name] && ![eco_vt_drives_clock $inst]} {
                dict set cells $name $inst
            }
        }
    }
    return [dict values $cells]
}

# Rounds of swaps on the paths below target_ps; each swap must keep the
# cell's pins at least margin_ps of slack in the other check, and is undone
# otherwise
proc eco_vt_repair {kind scene other_scene margin_ps rounds path_count {target_ps 0}} {
    set direction [expr {$kind eq "max" ? "faster" : "slower"}]
    set other [expr {$kind eq "max" ? "min" : "max"}]
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set changed 0
        foreach inst [eco_vt_path_cells $kind $scene $path_count $target_ps] {
            set master [get_property $inst ref_name]
            set parts [eco_vt_parts $master]
            if {$parts eq {}} {
                continue
            }
            lassign $parts stem flavour
            set target [eco_vt_step $flavour $direction]
            if {$target eq "" || [get_lib_cells -quiet */${stem}$target] eq ""} {
                continue
            }
            set before [worst_slack -$kind]
            replace_cell $inst ${stem}$target
            set worst 1e30
            foreach pin [get_pins -of_objects $inst] {
                set worst [expr {min($worst, [eco_vt_pin_slack $pin $other])}]
            }
            # A faster cell loads its driver more, and a swap may also reach
            # a clock path that the tree's nets don't mark, so the check's own
            # worst slack must not get worse either
            if {$worst < $margin_ps || [worst_slack -$kind] < $before - 0.5} {
                replace_cell $inst $master
                continue
            }
            incr changed
        }
        incr swapped $changed
        puts [format "eco vt %s round %d: %d swaps, worst %s slack %.1f ps" $kind $round $changed $kind \
            [worst_slack -$kind]]
        if {$changed == 0} {
            break
        }
    }
    return $swapped
}
