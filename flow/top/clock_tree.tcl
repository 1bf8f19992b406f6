# Clock tree work of the top: arrivals, the slice trunk, delay buffers and SRAM clocks

# Trunk and delay buffers
set top_trunk_buffer BUFx24_ASAP7_75t_L
set top_tree_root_buffer BUFx24_ASAP7_75t_L
set top_tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set top_clock_delay_buffer BUFx2_ASAP7_75t_L

# Leaves that start more than this ahead of their clock's latest register get
# delay buffers, in ps. At 45 ps the second top pass's port registers stood
# 62.9 ps from their mean at sign-off (47.15 ps allowed), and the port inputs'
# hold took 2,562 buffers.
set top_clock_skew_goal 30

# A register stays within this many um of its leaf's driver, where a nearer
# leaf of its clock gates lies within it
set top_clock_leaf_reach 40.0

# SRAMs are clocked this far ahead of the registers' median, which covers
# most of their input hold and gives their read paths time, in ps
set top_sram_clock_lead 40
set top_sram_clock_buffer BUFx4_ASAP7_75t_L

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The input of a buffer, inverter or clock gate that carries the clock
proc clock_input {inst} {
    foreach pin {CLK A} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock input"
}

# Clock port behind a net, and whether only buffers lie between them
proc clock_source {net} {
    set buffered 1
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $buffered]
        }
        set driver [clock_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            set buffered 0
        }
        set net [[clock_input $inst] getNet]
    }
    return [list "" 0]
}

proc clock_new_buffer {name master_name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# A buffer in front of an input pin, at the pin's instance or at the given place
proc clock_insert_before {iterm name master_name {location {}}} {
    if {$location eq ""} {
        set location [[$iterm getInst] getLocation]
    }
    set source [$iterm getNet]
    set buffer [clock_new_buffer $name $master_name {*}$location]
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    [$buffer findITerm A] connect $source
    return $buffer
}

# Register clock pins by leaf net, with their slow-corner arrivals in ps,
# for the registers of one clock port
proc clock_leaf_arrivals {port} {
    set leaves {}
    set sources {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set net [$iterm getNet]
        if {![dict exists $sources $net]} {
            dict set sources $net [lindex [clock_source $net] 0]
        }
        if {[dict get $sources $net] ne $port} continue
        dict lappend leaves $net [get_property $pin arrival_max_rise]
    }
    return $leaves
}

proc clock_register_spread {port} {
    set all {}
    dict for {net arrivals} [clock_leaf_arrivals $port] {
        lappend all {*}$arrivals
    }
    set all [lsort -real $all]
    set sum 0.0
    foreach value $all {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $all 0] [lindex $all [expr {[llength $all] / 2}]] [lindex $all end] \
        [expr {$sum / [llength $all]}] [llength $all]]
}

proc clock_report_arrivals {label} {
    foreach port {clk hclk} {
        lassign [clock_register_spread $port] earliest median latest mean count
        set line [format "clock %s %s: %d registers from %.1f to %.1f ps, median %.1f, mean %.1f, skew %.1f" \
            $port $label $count $earliest $latest $median $mean [expr {$latest - $earliest}]]
        if {$port eq "clk"} {
            foreach inst [[ord::get_db_block] getInsts] {
                if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] ne "NULL"} {
                    append line [format ", %s %.1f" [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
                }
            }
        }
        puts $line
    }
}

# Clock gates above a clock net, the nearest first, up to its port
proc clock_gates_above {net} {
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [clock_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
        set net [[clock_input $inst] getNet]
    }
    return $gates
}

# Far sinks
# A leaf of the second top pass drove eight registers beside its buffer and
# four hier-Z write data registers 92 um away across the SRAMs, and those four
# had 85.3 ps of clock slew at the typical corner against 60 ps. A register
# farther than the reach from its leaf's driver moves to the nearest leaf
# behind the same clock gates, when that leaf's driver is within the reach.
proc clock_rehome_far_sinks {port reach} {
    set block [ord::get_db_block]
    set leaves [clock_leaf_arrivals $port]
    set drivers {}
    set domains {}
    dict for {net arrivals} $leaves {
        set driver [clock_driver $net]
        if {$driver eq ""} continue
        dict set drivers $net [[$driver getInst] getLocation]
        dict lappend domains [clock_gates_above $net] $net
    }
    set moved 0
    set kept 0
    dict for {net location} $drivers {
        lassign $location driver_x driver_y
        set domain [dict get $domains [clock_gates_above $net]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]] || [$master getType] ne "CORE"} continue
            lassign [$inst getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
            set best ""
            set best_distance 0
            foreach other $domain {
                if {$other eq $net} continue
                lassign [dict get $drivers $other] other_x other_y
                set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq "" || $best_distance > $reach} {
                incr kept
                continue
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
    puts "clock $port far sinks: $moved moved to a nearer leaf, $kept left with no leaf in reach"
}

# Early leaves
# The builder balances each gated branch by its mean arrival, so whole
# branches stay early. Every leaf whose first register is more than the skew
# goal ahead of its clock's latest gets delay buffers, a few rounds of whole
# buffers that never push its own latest register past the clock's latest.
# When every leaf behind a clock gate has that room, the buffers go in front
# of the gate's clock pin instead of in front of each leaf's driver, so that
# the gate's clock comes as late as its registers' and its enable keeps its
# time: on the second top pass the gates stood about 170 ps ahead of their
# registers, and port inputs into gate enables missed setup by 47 ps.
proc clock_balance_leaves {port} {
    set added 0
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set leaves [clock_leaf_arrivals $port]
        set latest 0.0
        dict for {net arrivals} $leaves {
            set latest [tcl::mathfunc::max $latest {*}$arrivals]
        }
        set floor [expr {$latest - $::top_clock_skew_goal}]
        set step [clock_delay_step]
        set rooms {}
        set above {}
        set gate_rooms {}
        set gate_depth {}
        dict for {net arrivals} $leaves {
            set room [expr {min($floor - [tcl::mathfunc::min {*}$arrivals], $latest - [tcl::mathfunc::max {*}$arrivals])}]
            dict set rooms $net $room
            set gates [clock_gates_above $net]
            dict set above $net $gates
            set depth [llength $gates]
            foreach gate $gates {
                incr depth -1
                dict set gate_depth $gate $depth
                if {![dict exists $gate_rooms $gate] || $room < [dict get $gate_rooms $gate]} {
                    dict set gate_rooms $gate $room
                }
            }
        }
        # Outer gates first; a gate under a gate padded in this round waits for the next
        set inserted 0
        set gated {}
        foreach gate [lsort -command [list clock_compare_depth $gate_depth] [dict keys $gate_rooms]] {
            set count [expr {int([dict get $gate_rooms $gate] / $step)}]
            if {$count < 1} continue
            set skip 0
            foreach net [dict keys $above] {
                set gates [dict get $above $net]
                set at [lsearch -exact $gates $gate]
                if {$at < 0} continue
                foreach outer [lrange $gates [expr {$at + 1}] end] {
                    if {$outer in $gated} {
                        set skip 1
                    }
                }
                break
            }
            if {$skip} continue
            lappend gated $gate
            set input [clock_input $gate]
            for {set index 0} {$index < $count} {incr index} {
                clock_insert_before $input "clkdelay_${port}_[incr added]" $::top_clock_delay_buffer
                incr inserted
            }
        }
        dict for {net room} $rooms {
            set covered 0
            foreach gate [dict get $above $net] {
                if {$gate in $gated} {
                    set covered 1
                }
            }
            if {$covered} continue
            set count [expr {int($room / $step)}]
            if {$count < 1} continue
            set input [clock_input [[clock_driver $net] getInst]]
            for {set index 0} {$index < $count} {incr index} {
                clock_insert_before $input "clkdelay_${port}_[incr added]" $::top_clock_delay_buffer
                incr inserted
            }
        }
        if {$inserted == 0} break
        puts "clock $port balance round $round: $inserted delay buffers ([llength $gated] gates padded at their clock pin), floor [format %.1f $floor] ps"
    }
    estimate_parasitics -placement
}

proc clock_compare_depth {depths first second} {
    return [expr {[dict get $depths $first] - [dict get $depths $second]}]
}

# Delay of one delay buffer at the slow corner, in ps
proc clock_delay_step {} {
    return 18.0
}

# Slice trunk
# One buffer beside the clk port drives a buffer at the middle of the die,
# which drives one buffer level with each pair of slice clock pins. Each
# slice sees the same buffers and the same wire, so the slices' pins share
# one arrival.
proc clock_build_slice_trunk {slice_pins} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk] getNet]
    set die [$block getDieArea]
    set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set centre_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

    # Pin rows of the upper and lower pairs
    set rows {}
    foreach iterm $slice_pins {
        set box [$iterm getBBox]
        dict lappend rows [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
    }
    if {[dict size $rows] != 2} {
        error "the slice clock pins lie on [dict size $rows] rows, expected two"
    }
    set levels [lsort -integer [dict keys $rows]]
    set middle_y [expr {([lindex $levels 0] + [lindex $levels 1]) / 2}]
    set offset [dbu 3.0]

    set head [clock_new_buffer clktrunk_head $::top_trunk_buffer $centre_x [expr {[$die yMax] - $offset - [dbu 1.0]}]]
    [$head findITerm A] connect $port_net
    set middle [clock_new_buffer clktrunk_middle $::top_trunk_buffer $centre_x $middle_y]
    [$middle findITerm A] connect [[$head findITerm Y] getNet]
    set index 0
    foreach level $levels {
        set branch [clock_new_buffer clktrunk_branch[incr index] $::top_trunk_buffer $centre_x $level]
        [$branch findITerm A] connect [[$middle findITerm Y] getNet]
        foreach iterm [dict get $rows $level] {
            $iterm connect [[$branch findITerm Y] getNet]
        }
    }
    return $middle
}

# SRAM clock
# Each SRAM gets a buffer beside its clock pin, fed from the ungated net of
# the clk register tree whose driver's arrival plus a first guess at the
# buffer and wire comes closest to the registers' median less the lead. The
# guess is corrected by what each try measures.
proc clock_hang_sram {iterm halo} {
    set block [ord::get_db_block]
    set sram [$iterm getInst]
    lassign [clock_register_spread clk] earliest median
    set target [expr {$median - $::top_sram_clock_lead}]

    set box [$iterm getBBox]
    set orient [$sram getOrient]
    set side [expr {[$box xMin] <= [[$sram getBBox] xMin] ? -1 : 1}]
    set pin_x [expr {$side < 0 ? [$box xMin] - [dbu [expr {$halo + 1.0}]] : [$box xMax] + [dbu [expr {$halo + 0.5}]]}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name "clkbuf_[string map {. _ \[ _ \] _ \\ {}} [$sram getName]]"
    set buffer [clock_new_buffer $name $::top_sram_clock_buffer $pin_x $pin_y]
    set own_net [[$buffer findITerm Y] getNet]
    $iterm connect $own_net
    set input [$buffer findITerm A]

    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $own_net || [string match clktrunk_* [$net getName]]} continue
        lassign [clock_source $net] port buffered
        if {$port ne "clk" || !$buffered} continue
        set driver [clock_driver $net]
        if {$driver eq ""} continue
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        lappend candidates [list $net $arrival [microns $distance]]
    }

    set offset 40.0
    set best ""
    set tried {}
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set choice ""
        set choice_cost 0
        foreach candidate $candidates {
            lassign $candidate net arrival distance
            if {$net in $tried} continue
            set cost [expr {abs($arrival + $offset - $target) + 0.2 * $distance}]
            if {$choice eq "" || $cost < $choice_cost} {
                set choice $candidate
                set choice_cost $cost
            }
        }
        if {$choice eq ""} break
        lassign $choice net arrival distance
        lappend tried $net
        $input connect $net
        estimate_parasitics -placement
        set measured [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
        $input disconnect
        if {$best eq "" || abs($measured - $target) < abs([lindex $best 0] - $target)} {
            set best [list $measured $net]
        }
        if {abs($measured - $target) < 8.0} break
        set offset [expr {$measured - $arrival}]
    }
    $input connect [lindex $best 1]
    estimate_parasitics -placement
    puts [format "%s clock from %s: %.1f ps against %.1f" [$sram getName] [[lindex $best 1] getName] \
        [lindex $best 0] $target]
}
