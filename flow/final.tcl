# TPMI selector final reports

source flow/load.tcl
source flow/save.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# parasitics from the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef

report_stage_timing final
report_clock_skew
report_power -scene slow
save_stage final
