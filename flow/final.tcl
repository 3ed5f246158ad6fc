# TPMI selector final ECO and reports

source flow/load.tcl
source flow/save.tcl
source flow/balance.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set build $::env(BUILD_DIR)
set reports $build/reports
set block [ord::get_db_block]

# extracted parasitics of the routed layout
foreach corner {slow fast} { read_spef -corner $corner $build/route.spef }

# Match the trees again on the extracted wires: the estimates before routing put the long clk
# wires about 30 ps slower than extraction does, but not the short cfg_clk tree.
if {[worst_gap [clock_gaps]] > $::balance_tolerance} {
  puts "flow: clock trees apart on extracted wires, rebalancing"
  remove_fillers
  global_route -start_incremental

  # only the delay buffers move in legalization
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend fixed [$inst getName] }
  }
  set nets [balance_clocks {}]
  detailed_placement
  foreach name $fixed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }

  # reroute the nets whose pins changed
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/final_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  check_wiring
}

# Write the layout before extraction, which drops the router's patches from the database.
save_stage final
write_verilog $build/final.v

# rule check of the routed layout
drt::check_drc -output_file $reports/final_drc.rpt

# parasitics from the routed wires, read back at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} { read_spef -corner $corner $build/final.spef }

report_stage_timing final
foreach corner {slow fast} {
  foreach clock {clk cfg_clk} {
    puts [format "flow: %s mean arrival %.1f ps at the %s corner" $clock [mean_clock_arrival $clock $corner] $corner]
  }
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_power -scene slow
