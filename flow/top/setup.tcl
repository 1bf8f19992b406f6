# Session start shared by the dsu_top stages: views, corner and settings

source [file join [file dirname [info script]] .. platform.tcl]

set out $::env(TOP_OUT)
set_thread_count $::env(TOP_THREADS)

# Top routes signals on M2 to M7; M8 and M9 carry only the grid
set top_min_signal_layer M2
set top_max_signal_layer M7

# Spine and channel
# The spine is 24 um wider than the plan's 56 um. Beside the hier-Z SRAMs only
# two lanes and the SRAMs' M5 and M7 carry the spine's vertical nets, about
# 2,200 of them at the SRAMs' lower edge, and at 56 um global routing still
# left 598 overflows there after 50 iterations. At 68 um about 3,400 nets
# crossed the spine's middle on some 3,975 free vertical tracks of M3, M5 and
# M7, and detailed routing still had 45,006 violations after two iterations.
set spine_width 80.0

# Port pins stand at least this many tracks apart. One track apart, the pins
# crowded into the spine's corners beside the upper and lower left slices (451
# pins in two 14 um spans), and detailed routing stalled at some 170 markers
# there. Three tracks leave room for every port on each end of the spine.
set pin_spacing_tracks 3
set channel_limit 12.0
set macro_halo 2.0

# Clock wires on M5 and M6, whose resistance is well below the default estimate
set top_clock_layer M5

# Routing capacity that global routing leaves to the detailed router, by
# layer, and the iterations after which detailed routing gives up. With
# nothing held back, global routing filled M3 in the spine's middle to 94 to
# 98% of its tracks while M7 stayed under half used; these shares move the
# long vertical runs onto M5 and M7.
set top_route_adjustments {M2 0.15 M3 0.25 M4 0.15 M5 0.10 M6 0.05 M7 0.0}
set top_route_iterations 30

# Fill, largest first
set top_fill_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# Repair margins in ps, and hold buffers in percent of the cells. Repair's
# utilization limit is left at its default, since it counts the slices too.
# The routed top's hold misses at the fast corner (third slice pass's views)
# were on port paths: req_data into the crossbar's skid registers (-14.1 ps,
# where global routing had estimated +3.1 ps) and the slices' chain inputs
# (-15.1 ps). Port inputs are repaired with this much more hold in hand, as a
# negative minimum input delay. A 15 ps margin on every path instead put
# 10,969 hold buffers in at the tree stage, and two cells then found no place.
set top_setup_margin 20
set top_hold_margin 5
set top_port_hold_margin 10

# Slew and capacitance margins in percent of the electrical repair before
# detailed routing. Repair inside the incremental global route reroutes the
# changed nets for each buffer it puts in, and on the spine's long nets it
# had not finished after 80 minutes, so the setup repair stage takes them
# first on placement parasitics, with the same margin.
set top_slew_margin 20
set top_cap_margin 10

# Setup repair keeps every buffer: its buffer removal took out port buffers
# (35 buffers at the resize stage), which sign-off asks for on every port.
set top_repair_keep {-skip_buffer_removal}

# Slew margin in percent of the repair on the routed database, where the
# new nets' parasitics are estimates until they are routed and extracted
set top_eco_slew_margin 20
set top_max_buffer_percent 30

# The plan's clock insertion limit, root to any register, and the margin that
# the last repair on the routed database keeps below it, in ps
set top_clock_insertion_limit 600.0
set top_clock_insertion_margin 5.0

# Rounds and failing paths of the flavour swaps after the last rerouting round
set top_eco_vt_rounds 4
set top_eco_vt_paths 1000
# Setup paths within this many ps of failing also take swaps: sign-off
# extracts the layout itself and chose its own reference register for the port
# budgets, and read the slice 7.7 ps worse than its flow did
set top_eco_vt_setup_target 10

proc read_lefs {} {
    platform_read_lefs
    read_lef $::env(SLICE_LEF)
}

# Slow corner only until the tree: placement is timed where setup binds
proc read_libs {{corners slow}} {
    platform_read_libs $corners
    if {[llength $corners] == 1} {
        read_liberty $::env(SLICE_LIB)
        return
    }
    read_liberty -corner slow $::env(SLICE_LIB)
    read_liberty -corner fast $::env(SLICE_LIB_FAST)
}

proc read_top_sdc {} {
    read_sdc constraints/dsu_top_func.sdc
}

# The flow times the functional period with scan_en and test_mode left free,
# so that hold repair sees the shift paths; sign-off's modes hold them by
# case analysis. The slices' chains on scan_in[15:0] pass through the top to
# the slices' scan_in pins, and their hold at the fast corner is repaired
# here: left out, they missed hold by 15.1 ps in the shift mode on the routed
# top. Until the top's own chains are stitched, their scan_in bits only feed
# through to scan_out, so those are not a path the flow repairs.
proc top_chains_stitched {} {
    return [expr {[odb::dbBoolProperty_find [ord::get_db_block] scan_stitched] ne "NULL"}]
}

proc read_top_flow_sdc {} {
    global clk_period hclk_period scan_out_outside
    set clk_period 943
    set hclk_period 2000
    set scan_out_outside 100
    set_case_analysis 0 [get_ports bist_mode]
    for {set bit 0} {$bit < 21} {incr bit} {
        if {$bit >= 16 && ![top_chains_stitched]} {
            set_case_analysis 0 [get_ports "scan_in\[$bit\]"]
        }
    }

    # The slices' bist_mode comes from the top's register that follows the
    # port, and ends at a register beside the slice's port (RTL of 95335b7),
    # so it is timed like any other slice input.
    source constraints/dsu_top_common.sdc

    # The kit's slew limit of 320 ps is a Liberty default, and a pin limit on
    # inputs only. repair_design then sizes no driver for slew and buffers a
    # net against its loads' limits, which the slices' pins lack: at global
    # routing of the fourth pass it found 251 nets over its target and changed
    # none (a BUFx2 driving 245 um to two slices read 279 ps there and 454 ps
    # routed). Set on the design, the same limit reaches every pin.
    set_max_transition 320 [current_design]

    # Port inputs: the hold margin of top_port_hold_margin
    foreach {reference ports} [list $core_reference $shader_inputs $core_reference $l2_inputs \
            $core_reference $core_test_inputs $fabric_reference $ahb_inputs] {
        set_input_delay {*}$reference -min [expr {-$::top_port_hold_margin}] $ports
    }

    # scan_en and test_mode change only around shift, which the shift mode
    # times at 10 ns, so only their hold paths are repaired here. The same
    # holds for the slices' chain inputs, which the functional mode holds at 0:
    # at the functional period their half-period budget left up to 240 ps of
    # setup to repair at the slices' scan_in pins, which would have kept their
    # hold buffers out.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
    set slice_chain_inputs {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend slice_chain_inputs "scan_in\[$bit\]"
    }
    set_false_path -setup -from [get_ports $slice_chain_inputs]
}

proc set_top_rc {} {
    platform_set_rc
    set_routing_layers -signal $::top_min_signal_layer-$::top_max_signal_layer -clock $::platform_min_clock_layer-$::top_max_signal_layer

    # The spine's long buses run on M5 and M7 between neighbours on both
    # sides, and their extracted capacitance is above the platform's figures
    # for those layers (fitted over the 23,410 nets of 5 um and more of the
    # fourth routed pass: M5 0.199 and M7 0.218 fF/um, against 0.172 and
    # 0.147). With the platform's figures a 245 um net on M6 and M7 read
    # 39 fF at global routing and 65 fF extracted. The other layers'
    # figures are within 5% of the extraction's or above it, and stay.
    set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.99E-01
    set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.18E-01

    # The platform leaves M8 and M9 without resistance, which stops the IR solver (PSM-0021).
    # These are the extraction rules' figures.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Instances of one master, sorted by name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A database past the tree reads the constraints with propagated clocks,
# once the wires are estimated, because the port delays then count from the
# register whose arrival is the mean, and without wires another one is chosen
proc load_stage {name {corners slow}} {
    read_db $::out/$name.odb
    read_libs $corners
    set_top_rc
    if {[odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built] ne "NULL"} {
        set ::clock_tree_built 1
        foreach corner $corners {
            set_wire_rc -clock -layer $::top_clock_layer -corner $corner
        }
        estimate_parasitics -placement
    }
    read_top_flow_sdc
}

# Stage figures to the log and to reports/STAGE.rpt: slack over the loaded
# corners, the top's own cells and their area over the spine rows
proc report_stage_figures {stage} {
    set block [ord::get_db_block]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set lines [list "stage $stage" \
        [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
        "cells $cells" \
        [format "cell_area_um2 %.1f" $cell_area] \
        [format "spine_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]]
    file mkdir $::out/reports
    set handle [open $::out/$stage.rpt w]
    foreach line $lines {
        puts $line
        puts $handle $line
    }
    close $handle
    report_checks -path_delay max -group_path_count 10 -format end > $::out/reports/$stage.setup_ends.rpt
    report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 > $::out/reports/$stage.setup_paths.rpt
    report_checks -path_delay min -fields {slew cap input_pins fanout} -digits 1 > $::out/reports/$stage.hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out/reports/$stage.electrical.rpt
}

# The slice view's clock latency inside the slice, {min max} in ps from
# the clock pin's clock-tree arcs (rising edge), the view's time unit
proc slice_clock_latency {lib_file} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set latency {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\(scalar\)[^"]*"([-0-9.eE+]+)"}]
        if {![regexp $pattern $text -> value]} {
            error "$lib_file gives no $kind clock tree latency at the clock pin"
        }
        lappend latency $value
    }
    return $latency
}

# Before the tree, the slices' clock pins get the planned arrival: the top's
# registers are clocked at the slices' mean register arrival, which the view
# places the slice's latency after its pin
proc plan_slice_clock_arrival {} {
    lassign [slice_clock_latency $::env(SLICE_LIB)] early late
    set mean [expr {($early + $late) / 2.0}]
    foreach inst [instances_of dsu_slice] {
        set_clock_latency [expr {-$mean}] [get_pins [$inst getName]/clk]
    }
    puts [format "slice clock pins planned %.1f ps ahead of the top's registers" $mean]
}

# Before the tree, each clock gate's clock pin is planned ahead of its
# registers by the gate and the tree that the builder will put below it,
# two levels of buffers up to 64 registers and three above at about 40 ps a
# level (fourth pass: 97 to 117 ps and 148 to 178 ps at placement
# parasitics). The enable check then sets the gate's early clock against
# the late clock of the register that the port budgets count from, and at
# about 500 ps of insertion the derates add another 50 ps. On the ninth
# slice pass's views the built gates stood 162 to 167 ps ahead of that
# register with up to 64 registers and mostly near 211 ps with more.
set top_gate_derate_lead 50.0

proc plan_gate_clock_arrival {} {
    set planned 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set registers 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                incr registers
            }
        }
        set levels [expr {$registers <= 64 ? 2 : 3}]
        set_clock_latency [expr {-40.0 * ($levels + 1) - $::top_gate_derate_lead}] [get_pins [$inst getName]/CLK]
        # The timer carries a pin's latency on to the registers behind the
        # gate, which stay at the tree's arrival
        set_clock_latency 0 [get_pins [$inst getName]/GCLK]
        incr planned
    }
    puts "clock gates planned ahead of their registers: $planned"
}

# Worst slack in ps of one corner, over its path groups
proc corner_worst_slack {corner min_max} {
    tee -quiet -variable text [list report_checks -scenes $corner -path_delay $min_max -format slack_only]
    set worst ""
    foreach {line value} [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $text] {
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        error "no slack in the $min_max report of $corner"
    }
    return $worst
}
