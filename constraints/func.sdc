# TPMI selector, mission mode
# Times in ps, capacitance in fF.

# speed grade
# The grade's core period comes from the environment: 678.168 ps at 1474.56 MHz (48 times the 30.72 MHz
# sample clock) or 626.001 ps at 1597.44 MHz (52 times). One layout is signed off at both.
if {![info exists ::env(CORE_PERIOD)]} {
  error "func.sdc: set CORE_PERIOD to the grade's core period in ps (678.168 or 626.001)"
}
set core_period $::env(CORE_PERIOD)

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# configuration clock
# cfg_clk is clk divided by two in the SoC and rises with it at time 0, so paths between the two are
# ordinary single-cycle paths and are timed as such.
create_clock -name cfg_clk -period [expr {2 * $core_period}] [get_ports cfg_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Hold scan shift and the reset bypass off in mission mode. The layout flow sets scan_free to leave
# scan_en open, so that the shift paths between flops get hold repair there too.
if {![info exists ::scan_free] || !$::scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}
# Keep the reset synchronizers in the reset path in mission mode.
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Give the SRAMs twice the margin because their views are typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# board environment
# The hand-off timing views are written without the driver, which would count its delay into every arc.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# channel stream
set stream_in [get_ports {ch_valid ch_data[*] ch_last}]
set_input_delay {*}$core -max 270 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 270 [get_ports ch_ready]
set_output_delay {*}$core -min 0 [get_ports ch_ready]

# result stream
set_input_delay {*}$core -max 340 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set result_out [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -max 340 $result_out
set_output_delay {*}$core -min 0 $result_out

# AXI4-Lite slave
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$config -max 610 $axil_in
set_input_delay {*}$config -min 0 $axil_in
set_output_delay {*}$config -max 610 $axil_out
set_output_delay {*}$config -min 0 $axil_out

# scan ports, timed as the far result stream
# Chain 15 holds the cfg_clk flops, the others the clk flops.
set core_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 340 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 340 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$config -max 340 [get_ports {scan_in[15]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config -max 340 [get_ports {scan_out[15]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# rst_n is sampled on assertion and release by the two flops of the core reset synchronizer, so only
# the delay of its wire to the first flop is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The pin is asynchronous to clk and is taken by a synchronizer, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n enters through the configuration reset synchronizer in the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
