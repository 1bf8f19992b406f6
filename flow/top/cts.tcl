# dsu_top clock trees: the register trees, a balanced trunk to the slices,
# SRAM clocks, then setup and hold repair at both corners

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

load_stage resize {slow fast}
foreach corner {slow fast} {
    set_wire_rc -clock -layer $top_clock_layer -corner $corner
}
platform_apply_dont_use
set block [ord::get_db_block]

# Macro clock pins
# The tree builder would give the slices and the SRAMs a macro tree of its
# own, clocked apart from the registers. Their pins leave the net while the
# register trees are built and are joined to the trunk and the register
# tree afterwards.
set slice_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "dsu_slice"} {
        lappend slice_pins [$inst findITerm clk]
    } elseif {[[$inst getMaster] isBlock]} {
        lappend sram_pins [$inst findITerm clk]
    }
}
foreach iterm [concat $slice_pins $sram_pins] {
    $iterm disconnect
}

# Register trees of clk and hclk
# The builder's dummy loads stop it here (CTS-0118, no physical master for
# its chosen inverter), and the leaves are balanced by delay buffers below.
repair_clock_inverters
clock_tree_synthesis -root_buf $top_tree_root_buffer -buf_list $top_tree_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report_arrivals "tree as built"
foreach port {clk hclk} {
    clock_rehome_far_sinks $port [dbu $top_clock_leaf_reach]
}
estimate_parasitics -placement
clock_report_arrivals "far sinks moved"
foreach port {clk hclk} {
    clock_balance_leaves $port
}
clock_report_arrivals "balanced"

# Slice trunk, then the top's registers at the slices' mean register arrival
# The view gives the slice's earliest and latest register after its pin.
# The side that arrives early gets delay buffers at its root: the register
# tree after the port, or the trunk after its head.
clock_build_slice_trunk $slice_pins
lassign [slice_clock_latency $::env(SLICE_LIB)] slice_early slice_late
set slice_mean [expr {($slice_early + $slice_late) / 2.0}]
set register_root {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[$iterm getInst] getName] ne "clktrunk_head"} {
        lappend register_root $iterm
    }
}
if {[llength $register_root] != 1} {
    error "the clk port drives [llength $register_root] register trees, expected one"
}

# The port's driver sees only the trunk's head beside it, which drives the
# register tree's root as well
set register_root [lindex $register_root 0]
$register_root disconnect
$register_root connect [[[$block findInst clktrunk_head] findITerm Y] getNet]
set trunk_root [[$block findInst clktrunk_middle] findITerm A]
set step [clock_delay_step]
set padded 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set pins 0.0
    foreach iterm $slice_pins {
        set pins [expr {$pins + [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise]}]
    }
    set pins [expr {$pins / [llength $slice_pins]}]
    lassign [clock_register_spread clk] earliest median latest mean
    set gap [expr {$pins + $slice_mean - $mean}]
    puts [format "clock round %d: slice pins %.1f ps, slice registers %.1f, top registers %.1f, gap %.1f" \
        $round $pins [expr {$pins + $slice_mean}] $mean $gap]
    set count [expr {int(round(abs($gap) / $step))}]
    if {$count == 0} break
    set target [expr {$gap > 0 ? $register_root : $trunk_root}]
    for {set index 0} {$index < $count} {incr index} {
        clock_insert_before $target "clkpad_[incr padded]" $top_clock_delay_buffer
    }
}

# SRAM clocks
foreach iterm $sram_pins {
    clock_hang_sram $iterm $macro_halo
}
detailed_placement
check_placement
estimate_parasitics -placement
clock_report_arrivals "legalized"

# Scan chains follow the leaves, so that a shift hop stays under one leaf
source [file join [file dirname [info script]] scan_order.tcl]

# Repair against the built tree
# With the tree built, the constraints are read again so that the port
# delays count from the registers' mean clock arrival. Hold is repaired
# after setup, so that its buffers see the final gates.
set ::clock_tree_built 1
odb::dbBoolProperty_create $block clock_tree_built 1
estimate_parasitics -placement
read_top_flow_sdc
estimate_parasitics -placement
repair_timing {*}$top_repair_keep -setup -setup_margin $top_setup_margin

# Checkpoint ahead of hold repair
write_db $out/cts_setup.odb

# Hold buffers may be the kit's delay cell, which the platform's list of cells
# not to use leaves out with the other weak cells. With the smallest buffer
# alone, hold repair put in 5,635 buffers, most of them along the port edges
# where the routed second pass kept its markers; the delay cell needs 2,794.
set top_hold_cell HB4xp67_ASAP7_75t_R
unset_dont_use [get_lib_cells $top_hold_cell]
repair_timing {*}$top_repair_keep -hold -setup_margin $top_setup_margin -hold_margin $top_hold_margin \
    -max_buffer_percent $top_max_buffer_percent
platform_apply_dont_use
detailed_placement
check_placement
estimate_parasitics -placement
clock_report_arrivals "repaired"

report_stage_figures cts
write_db $out/cts.odb
write_verilog $out/cts.v
