# dsu_top setup repair on the placed design, against the planned clock arrivals

source [file join [file dirname [info script]] setup.tcl]

load_stage place
platform_apply_dont_use
plan_slice_clock_arrival
plan_gate_clock_arrival

estimate_parasitics -placement
repair_design -slew_margin $top_slew_margin -cap_margin $top_cap_margin
repair_timing {*}$top_repair_keep -setup -setup_margin $top_setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_figures resize
write_db $out/resize.odb
write_verilog $out/resize.v
