# Clock tree fixes after the tree builder: arrivals, SRAM clocks, early leaves

# Tree buffers. Against BUFx4 to BUFx12, the larger ones took 11 ps off the
# latest register and left 50 ps of skew instead of 81 before balancing.
set slice_tree_root_buffer BUFx24_ASAP7_75t_L
set slice_tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Leaves that start more than the skew goal ahead of the latest register get
# delay buffers of about this delay each, in ps. The goal is kept below the
# port registers' 47 ps allowance around their mean, since routing spreads
# the arrivals: with a 45 ps goal the routed slice of 95335b7 had response
# registers 56 ps after the port registers' mean at the slow corner.
set slice_clock_skew_goal 30
set slice_clock_delay_buffer BUFx2_ASAP7_75t_L
set slice_clock_delay_ps 18

# SRAMs are clocked this far ahead of the registers' median, in ps. The
# fifth pass clocked them 40 ps ahead, and its routed write data into bank 0
# lost about 85 ps to that lead while the banks' read paths kept over 170 ps
# of slack, so they are now balanced with the registers. Hold repair covers
# their 55 ps input hold.
set slice_sram_clock_lead 0
set slice_sram_clock_buffer BUFx4_ASAP7_75t_L
set slice_sram_clock_tolerance_ps 8

# The first guess at a feed's delay to the SRAM pin, and what a micron of
# distance to the feed's driver counts against its timing in the choice
set slice_sram_clock_offset_ps 40
set slice_sram_clock_distance_ps 0.2

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The input of a clock buffer or clock gate that carries the clock
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock input"
}

# A net that reaches the clk port through buffers alone
proc clock_ungated {net} {
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[clock_input $inst] getNet]
    }
}

# Register clock pins by the leaf net that drives them, with their arrivals
# at the slow corner in ps
proc clock_leaf_arrivals {} {
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        dict lappend leaves [$iterm getNet] [get_property $pin arrival_max_rise]
    }
    return $leaves
}

proc clock_register_median {} {
    set all {}
    dict for {net arrivals} [clock_leaf_arrivals] {
        lappend all {*}$arrivals
    }
    set all [lsort -real $all]
    return [list [lindex $all 0] [lindex $all [expr {[llength $all] / 2}]] [lindex $all end] [llength $all]]
}

proc clock_report_arrivals {label} {
    lassign [clock_register_median] earliest median latest count
    set line [format "clock %s: %d registers from %.1f to %.1f ps, median %.1f, skew %.1f" \
        $label $count $earliest $latest $median [expr {$latest - $earliest}]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [get_pins [$inst getName]/clk]
            append line [format ", %s %.1f" [$inst getName] [get_property $pin arrival_max_rise]]
        }
    }
    puts $line
}

proc clock_new_buffer {name master_name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# SRAM clock
#
# Each SRAM gets a buffer beside its clock pin, fed from the net of the
# register tree that brings its clock closest to the registers' median less
# the lead. The first try is the nearest net whose driver switches about a
# buffer and a wire ahead of the target; each later try corrects that offset
# by what the last one measured.
proc clock_hang_sram {iterm} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sram [$iterm getInst]
    set target [expr {[lindex [clock_register_median] 1] - $::slice_sram_clock_lead}]

    set box [$iterm getBBox]
    set pin_x [expr {[$box xMax] + round(($::slice_macro_halo + 0.5) * $dbu)}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name "clkbuf_[string map {. _} [$sram getName]]"
    set buffer [clock_new_buffer $name $::slice_sram_clock_buffer $pin_x $pin_y]
    set own_net [[$buffer findITerm Y] getNet]
    $iterm connect $own_net
    set input [$buffer findITerm A]

    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $own_net || ![clock_ungated $net]} {
            continue
        }
        set driver [clock_driver $net]
        if {$driver eq ""} {
            continue
        }
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        lappend candidates [list $net $arrival $distance]
    }

    set offset $::slice_sram_clock_offset_ps
    set best ""
    set tried {}
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set choice ""
        set choice_cost 0
        foreach candidate $candidates {
            lassign $candidate net arrival distance
            if {$net in $tried} {
                continue
            }
            set cost [expr {abs($arrival + $offset - $target) + $::slice_sram_clock_distance_ps * $distance}]
            if {$choice eq "" || $cost < $choice_cost} {
                set choice $candidate
                set choice_cost $cost
            }
        }
        if {$choice eq ""} {
            break
        }
        lassign $choice net arrival distance
        lappend tried $net
        $input connect $net
        estimate_parasitics -placement
        set measured [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
        $input disconnect
        if {$best eq "" || abs($measured - $target) < abs([lindex $best 0] - $target)} {
            set best [list $measured $net]
        }
        if {abs($measured - $target) < $::slice_sram_clock_tolerance_ps} {
            break
        }
        set offset [expr {$measured - $arrival}]
    }
    $input connect [lindex $best 1]
    estimate_parasitics -placement
    puts [format "%s clock from %s: %.1f ps against %.1f" [$sram getName] [[lindex $best 1] getName] \
        [lindex $best 0] $target]
}

# Early leaves
#
# The builder balances each gated branch by its mean arrival, so whole
# branches stay early. Every leaf whose first register is more than the skew
# goal ahead of the latest gets delay buffers in front of its driver, a few
# rounds of whole buffers that never overshoot.
proc clock_balance_leaves {} {
    set block [ord::get_db_block]
    set added 0
    for {set round 0} {$round < 3} {incr round} {
        set leaves [clock_leaf_arrivals]
        set latest 0.0
        dict for {net arrivals} $leaves {
            set latest [tcl::mathfunc::max $latest {*}$arrivals]
        }
        set floor [expr {$latest - $::slice_clock_skew_goal}]
        set inserted 0
        dict for {net arrivals} $leaves {
            set earliest [tcl::mathfunc::min {*}$arrivals]
            set count [expr {int(($floor - $earliest) / $::slice_clock_delay_ps)}]
            if {$count < 1} {
                continue
            }
            set driver [[clock_driver $net] getInst]
            set input [clock_input $driver]
            lassign [$driver getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                set source [$input getNet]
                set buffer [clock_new_buffer "clkdelay_[incr added]" $::slice_clock_delay_buffer $x $y]
                $input disconnect
                $input connect [[$buffer findITerm Y] getNet]
                [$buffer findITerm A] connect $source
                incr inserted
            }
        }
        if {$inserted == 0} {
            break
        }
        estimate_parasitics -placement
        puts "clock balance round $round: $inserted delay buffers, floor [format %.1f $floor] ps"
    }
}

# Long leaves
#
# A leaf buffer at one end of a long row of registers drives a long wire:
# on the fifth pass the decompressor's output leaf spread 53 um and read
# 85.6 ps of clock slew at TT, against 60 ps. A leaf whose registers span
# more than this many um gets a second buffer of the same size, fed from the
# same net, and each buffer takes one half of the registers and moves to
# their middle.
set slice_clock_leaf_span 40

proc clock_sink_middle {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc clock_split_long_leaves {} {
    set block [ord::get_db_block]
    set span_limit [expr {$::slice_clock_leaf_span * [$block getDbUnitsPerMicron]}]
    set split 0
    dict for {net arrivals} [clock_leaf_arrivals] {
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set registers {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ![$master isBlock] && ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
                lappend registers [list $iterm {*}[[$iterm getInst] getLocation]]
            }
        }
        if {[llength $registers] < 4} {
            continue
        }
        set xs [lmap register $registers {lindex $register 1}]
        set ys [lmap register $registers {lindex $register 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width + $height <= $span_limit} {
            continue
        }

        set axis [expr {$width > $height ? 1 : 2}]
        set registers [lsort -integer -index $axis $registers]
        set half [expr {[llength $registers] / 2}]
        set first [lmap register [lrange $registers 0 [expr {$half - 1}]] {lindex $register 0}]
        set second [lmap register [lrange $registers $half end] {lindex $register 0}]

        set buffer [$driver getInst]
        set twin [clock_new_buffer "clksplit_[incr split]" [[$buffer getMaster] getName] \
            {*}[clock_sink_middle $second]]
        [$twin findITerm A] connect [[clock_input $buffer] getNet]
        set twin_net [[$twin findITerm Y] getNet]
        foreach iterm $second {
            $iterm disconnect
            $iterm connect $twin_net
        }
        $buffer setLocation {*}[clock_sink_middle $first]
    }
    estimate_parasitics -placement
    puts "clock leaves split in two: $split"
}
