# Slice clock tree, balanced by hand, then setup and hold repair at both corners

source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] straps.tcl]
set_thread_count $::env(THREADS)

platform_read_lefs
platform_read_libs {slow fast}
read_db $slice_build/resize.odb
slice_read_flow_constraints
platform_set_rc
foreach corner {slow fast} {
    set_wire_rc -clock -layer $slice_clock_layer -corner $corner
}
platform_apply_dont_use
set_routing_layers -signal $platform_min_signal_layer-$platform_max_signal_layer \
    -clock $platform_min_clock_layer-$platform_max_signal_layer
set block [ord::get_db_block]

# SRAM clock pins
#
# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well before the registers around them. Their clock pins leave the net
# while the tree is built and get a buffer of their own afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend sram_pins $iterm
        $iterm disconnect
    }
}

# Tree
#
# The builder sees every clock gate and balances the gated branches against
# the free registers by their mean arrival; the spread that it leaves is
# taken out below.
repair_clock_inverters
clock_tree_synthesis -root_buf $slice_tree_root_buffer -buf_list $slice_tree_buffers \
    -sink_clustering_enable -balance_levels -repair_clock_nets
estimate_parasitics -placement
clock_report_arrivals "tree as built"

clock_split_long_leaves
clock_report_arrivals "long leaves split"

# Early leaves get delay buffers in front of their drivers
clock_balance_leaves
clock_report_arrivals "balanced"

# SRAM clocks
foreach iterm $sram_pins {
    clock_hang_sram $iterm
}

# Fences end here
#
# Tree and repair cells join no group, and legalization pushes them out of
# an exclusive fence, up to 50 um from the registers that they clock. The
# fenced cells are placed by now, so the fences are dropped and those cells
# move no further than any other in legalization.
foreach name {tile_buffer lanes} {
    set region [$block findRegion $name]
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

slice_legalize
estimate_parasitics -placement
clock_report_arrivals "legalized"

# Scan chains follow the leaves, so that a shift hop stays under one leaf
source [file join [file dirname [info script]] scan_order.tcl]

# Repair against the built tree
#
# With the tree built, the constraints are read again so that the port
# delays count from the registers' mean clock arrival. Hold is repaired
# only after setup, so that its buffers see the final gates.
set ::clock_tree_built 1
slice_read_flow_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $slice_setup_margin -max_utilization $slice_max_utilization
repair_timing -hold -setup_margin $slice_setup_margin -hold_margin $slice_hold_margin \
    -max_utilization $slice_max_utilization -max_buffer_percent $slice_max_buffer_percent

slice_legalize
check_placement -verbose
estimate_parasitics -placement
clock_report_arrivals "repaired"

# Straps at the upper tree
#
# The register tree's upper buffers switch every cycle into the largest
# loads, and the routed fifth pass dropped 0.53% of VSS at one of them
# (clkbuf_4_1__f_clk_regs), against the 0.4% share. Each gets a short M5
# pair midway between the core straps, which halves its rails' run to a
# strap. Gated branches switch less and are left on the core grid.
set strap_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUFx* $master] || $master eq $slice_clock_delay_buffer} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![clock_ungated $net]} {
        continue
    }
    set drives_tree 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
            set drives_tree 1
        }
    }
    if {$drives_tree} {
        set box [$inst getBBox]
        incr strap_count [add_strap_pair_near [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] 5400]
    }
}
puts "local straps at the upper clock tree: $strap_count"
pdngen -reset
define_pdn_grid -name local -existing
add_pdn_connect -grid local -layers {M2 M5}
add_pdn_connect -grid local -layers {M5 M6}
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $slice_build/cts.odb
write_verilog $slice_build/cts.v

set report_stage cts
source [file join [file dirname [info script]] report.tcl]
