# TPMI selector routing

source flow/load.tcl
source flow/save.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# signals on M2 to M7, clocks from M4; M8 and M9 carry the grid alone
set_routing_layers -signal M2-M7 -clock M4-M7

# global route and repair on its wires
global_route -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing global_route

# detailed route
detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# fill the rows
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage route
