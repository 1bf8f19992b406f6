# dsu_top constraints shared by every mode, in ps and fF

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Drivers and loads. Timing models are written without the drivers, since
# the model would count their delay into every arc.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The hier-Z SRAM has a typical view only, so its cell delays take 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set fabric_reference [at_mean_arrival hclk]

# Shader pipe
set shader_inputs [get_ports {req_valid req_data[*] rsp_ready}]
set shader_outputs [get_ports {req_ready rsp_valid rsp_data[*]}]
set_input_delay {*}$core_reference -max 380 $shader_inputs
set_input_delay {*}$core_reference -min 0 $shader_inputs
set_output_delay {*}$core_reference -max 380 $shader_outputs
set_output_delay {*}$core_reference -min 0 $shader_outputs

# L2 port
set l2_inputs [get_ports {l2_req_credit l2_rsp_valid l2_rsp_tag[*] l2_rsp_data[*]}]
set l2_outputs [get_ports {l2_req_valid l2_req_write l2_req_addr[*] l2_req_be[*] l2_req_data[*] l2_req_tag[*] l2_link_up}]
set_input_delay {*}$core_reference -max 500 $l2_inputs
set_input_delay {*}$core_reference -min 0 $l2_inputs
set_output_delay {*}$core_reference -max 500 $l2_outputs
set_output_delay {*}$core_reference -min 0 $l2_outputs

# AHB-Lite, with hrst_n released in step with hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hrst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_reference -max 1000 $ahb_inputs
set_input_delay {*}$fabric_reference -min 0 $ahb_inputs
set_output_delay {*}$fabric_reference -max 1000 $ahb_outputs
set_output_delay {*}$fabric_reference -min 0 $ahb_outputs

# Test ports get half of their clock's period, except the core chains'
# outputs in the at-speed modes: there the chip ignores scan_out (the mode
# table of the integration notes), so the mode file sets how much of the
# period is left outside (scan_out_outside)
set core_test_inputs [get_ports {scan_in[19] scan_in[18] scan_in[17] scan_in[16] scan_in[15] scan_in[14] scan_in[13] scan_in[12] scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[0] bist_start}]
set core_scan_outputs [get_ports {scan_out[19] scan_out[18] scan_out[17] scan_out[16] scan_out[15] scan_out[14] scan_out[13] scan_out[12] scan_out[11] scan_out[10] scan_out[9] scan_out[8] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1] scan_out[0]}]
set core_test_outputs [get_ports {bist_done bist_fail[*]}]
set_input_delay {*}$core_reference -max [expr {$clk_period / 2}] $core_test_inputs
set_input_delay {*}$core_reference -min 0 $core_test_inputs
set_output_delay {*}$core_reference -max $scan_out_outside $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_output_delay {*}$core_reference -max [expr {$clk_period / 2}] $core_test_outputs
set_output_delay {*}$core_reference -min 0 $core_test_outputs
set_input_delay {*}$fabric_reference -max [expr {$hclk_period / 2}] [get_ports {scan_in[20]}]
set_input_delay {*}$fabric_reference -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric_reference -max [expr {$hclk_period / 2}] [get_ports {scan_out[20]}]
set_output_delay {*}$fabric_reference -min 0 [get_ports {scan_out[20]}]

# rst_n is asynchronous at the port and enters a two-flop synchronizer, so its
# only bound is one core period to the first stage, with no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. Every crossing is a synchronized level or a
# descriptor held stable by the commit handshake, so each direction is bounded
# to one core period to keep the bits of one transfer together, without hold.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
