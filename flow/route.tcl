# TPMI selector routing

source flow/load.tcl
source flow/save.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set reports $::env(BUILD_DIR)/reports

# signals on M2 to M7 with M1 for pin access, clocks from M4; M8 and M9 carry the grid alone
set_routing_layers -signal M2-M7 -clock M4-M7

# global route and repair on its wires
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
read_constraints_over {estimate_parasitics -global_routing}
repair_design
repair_setup
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing global_route

# fill the rows ahead of detailed routing
# Decap cells carry M1 obstructions, so the router has to see them.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL}
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $reports/antenna.rpt
check_wiring

save_stage route

# extracted parasitics for the ECO stage, once the database is written
extract_stage route
foreach corner {slow fast} { read_spef -corner $corner $::env(BUILD_DIR)/route.spef }
report_stage_timing route
