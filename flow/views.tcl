# Hand-off views of one corner

set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
puts "views: $corner corner started"

# kit views of this corner alone, so that the timing model takes no delay of another
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libs { read_liberty $lib }

# routed layout with its parasitics
read_db $build/final.odb
set ::clock_tree_built 1
set ::views_without_driver 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# timing model
write_timing_model -library_name tpmi_sel_$corner $views/tpmi_sel_$corner.lib
puts "views: wrote $views/tpmi_sel_$corner.lib"

# abstract, netlist and constraints once, from the slow session
if {$corner eq "slow"} {
  # free the notch for the neighbouring block: its blockages serve this block's own layout only
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
  foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
  write_abstract_lef $views/tpmi_sel.lef
  write_verilog $views/tpmi_sel.v
  write_sdc $views/tpmi_sel.sdc
  puts "views: wrote $views/tpmi_sel.lef, tpmi_sel.v and tpmi_sel.sdc"
}
