# dsu_top fill, final database, netlist and parasitics, final timing

source [file join [file dirname [info script]] setup.tcl]

load_stage eco_abstract {slow fast}
set block [ord::get_db_block]

# Every empty site of the spine gets a decap or filler cell. The placer fills
# each gap in its neighbours' implant, so every flavour is offered (DPL-0050
# with one).
set fill_masters {}
foreach vt $platform_vt_tags {
    foreach name $top_fill_masters {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
check_placement
global_connect

# Clock buffers take their names from the nets they drive, with escaped
# brackets and dots of hierarchical names (clkbuf_2_0_0_u_table.g_slot\[5\].slot_clk).
# SPEF takes no backslash before a plain character, and with the brackets
# left in, sign-off's power and IR runs did not find such nets in the
# netlist, so the tree's names keep letters, digits and underscores only.
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string match clkbuf_* $name] && [regexp {[][\\.]} $name]} {
        $object rename [string map {\\ {} [ _ ] _ . _} $name]
    }
}

# The database and the DEF are written ahead of extraction, which drops the
# router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef

# Final timing from the extracted parasitics, each corner from its own read
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}
report_stage_figures final
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -format end > $out/reports/final.setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -format end > $out/reports/final.hold_$corner.rpt
    puts [format "final %s: setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
        [corner_worst_slack $corner max] [corner_worst_slack $corner min]]
}
