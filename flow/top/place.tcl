# dsu_top placement of the spine's cells around the fixed slices and SRAMs

source [file join [file dirname [info script]] setup.tcl]

load_stage pdn
platform_apply_dont_use
set block [ord::get_db_block]

# Pins follow a first placement without them, within the edge spans of the floorplan
set placement_density 0.70
global_placement -skip_io -density $placement_density
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance $pin_spacing_tracks -min_distance_in_tracks

# Timing-driven placement at the slow corner, with routability
estimate_parasitics -placement
global_placement -timing_driven -routability_driven -density $placement_density

# Scan chains, then the chain ends are timed like any other port path
source [file join [file dirname [info script]] scan_chains.tcl]
unset_case_analysis [get_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]

# Ports get a buffer each beside their pin, once the chains are stitched, since
# stitching takes the feed-through buffers of the top's chains away. The
# routed top had 100 ports that met logic directly (the AHB address among
# them). buffer_ports skips inputs held by case analysis, so bist_mode is let
# free while it runs.
unset_case_analysis [get_ports bist_mode]
buffer_ports
set_case_analysis 0 [get_ports bist_mode]

# Electrical repair, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage_figures place
write_db $out/place.odb
write_verilog $out/place.v
