# Slice placement: timing-driven global placement, scan stitching, repair, detailed placement

source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
set_thread_count $::env(THREADS)

platform_read_lefs
platform_read_libs slow
read_db $slice_build/pdn.odb
slice_read_flow_constraints
platform_set_rc
platform_apply_dont_use
set_routing_layers -signal $platform_min_signal_layer-$platform_max_signal_layer \
    -clock $platform_min_clock_layer-$platform_max_signal_layer

# Ports get a buffer each, so that the port registers see one short load.
# buffer_ports skips inputs held by case analysis, so bist_mode, which the flow
# holds at 0, gets its buffer by name.
buffer_ports
set bist_mode_loads [get_pins -of_objects [get_nets bist_mode] -filter "direction == input"]
if {[llength $bist_mode_loads] == 0} {
    error "bist_mode drives no cell"
}
insert_buffer -buffer_cell [lindex $platform_buffer 0] -net bist_mode \
    -buffer_name bist_mode_port_buffer -net_name bist_mode_buffered

global_placement -timing_driven -density $slice_place_density \
    -pad_left $slice_place_padding -pad_right $slice_place_padding

# Scan chains, then the chain ends are timed like any other port path
source [file join [file dirname [info script]] scan_chains.tcl]
unset_case_analysis [get_ports scan_in*]

# A tie cell for each load, beside it. Synthesis gives each module one tie
# cell for all its constants, and on the routed slice of b3c764f one such net
# ran 90 um to 22 loads, 14 of them over the slew limit.
foreach tie [list $platform_tie_low $platform_tie_high] {
    lassign $tie tie_cell tie_port
    set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
    repair_tie_fanout $tie_library/$tie_cell/$tie_port
}
# A tie cell whose load stands in a fence joins that fence, so that
# legalization keeps it beside the load
set tie_masters [list [lindex $platform_tie_low 0] [lindex $platform_tie_high 0]]
set fenced_ties 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $tie_masters || [$inst getGroup] ne "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set group [[$load getInst] getGroup]
            if {$load ne $iterm && $group ne "NULL"} {
                $group addInst $inst
                incr fenced_ties
                break
            }
        }
    }
}
puts "tie cells added to their loads' fences: $fenced_ties"

estimate_parasitics -placement
repair_design

# Buffers that repair left without a load
set unloaded {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend unloaded $inst
    }
}
foreach inst $unloaded {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
puts "unloaded buffers removed: [llength $unloaded]"

slice_legalize $slice_place_padding
slice_legalize
check_placement -verbose

write_db $slice_build/place.odb
write_verilog $slice_build/place.v

set report_stage place
source [file join [file dirname [info script]] report.tcl]
