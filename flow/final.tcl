# TPMI selector final database and reports

source flow/load.tcl
source flow/save.tcl
source flow/balance.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set build $::env(BUILD_DIR)
set reports $build/reports
set block [ord::get_db_block]

# write the layout, which the extraction reads
save_stage final
write_verilog $build/final.v

# rule check of the routed layout
drt::check_drc -output_file $reports/final_drc.rpt

# parasitics from the routed wires, read back at each corner
extract_stage final
foreach corner {slow fast} { read_spef -corner $corner $build/final.spef }
read_constraints_over {foreach corner {slow fast} { read_spef -corner $corner $::env(BUILD_DIR)/final.spef }}

report_stage_timing final
foreach corner {slow fast} {
  foreach clock {clk cfg_clk} {
    puts [format "flow: %s mean arrival %.1f ps at the %s corner" $clock [mean_clock_arrival $clock $corner] $corner]
  }
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_power -scene slow
