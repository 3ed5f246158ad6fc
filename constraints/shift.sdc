# TPMI selector, scan shift
# Times in ps, capacitance in fF.

# speed grade
# The reset pins keep the bound of the grade's core period (see func.sdc).
if {![info exists ::env(CORE_PERIOD)]} {
  error "shift.sdc: set CORE_PERIOD to the grade's core period in ps (678.168 or 626.001)"
}
set core_period $::env(CORE_PERIOD)

# tester clocks
# The tester drives both clock ports at 100 MHz, rising together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Hold the flops in shift and open every lane clock gate.
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers, as the tester drives the resets directly.
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Give the SRAMs twice the margin because their views are typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# tester environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# core clock ports
set core_in [get_ports {ch_valid ch_data[*] ch_last res_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {ch_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# configuration clock ports, with scan chain 15
set config_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready scan_in[15]}]
set config_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[15]}]
set_input_delay {*}$config -max 2000 $config_in
set_input_delay {*}$config -min 0 $config_in
set_output_delay {*}$config -max 2000 $config_out
set_output_delay {*}$config -min 0 $config_out

# asynchronous resets
# rst_n is asserted asynchronously and, with the synchronizer bypassed, reaches the flops' synchronous
# reset logic; it is bounded like in mission mode and needs no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The reset changes only while the clocks are stopped, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n gets the same bound as rst_n.
set_max_delay $core_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n changes only while the clocks are stopped too.
set_false_path -hold -from [get_ports cfg_rst_n]
