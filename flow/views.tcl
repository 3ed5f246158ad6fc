# Hand-off views of one corner and mode

set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
# the grade's name: tpmi_sel at the base clock, tpmi_sel_1597 at the faster one
set grade $::env(VIEW_GRADE)
set views $build/views
file mkdir $views
puts "views: $grade, $corner corner, $mode mode started"

# kit views of this corner alone, so that the timing model takes no delay of another
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libs { read_liberty $lib }

# routed layout with its parasitics
# The parasitics go in ahead of the constraints, so that the port budgets take their reference
# register from the extracted clock trees.
read_db $build/final.odb
read_spef $build/final.spef

# constraints of the mode, without any driving cell
# A driver on the ports would count its own delay into every arc of the timing model and into
# the top's view of the ports. The mission mode leaves it out by the switch below, and the shift
# mode's lines are dropped from a copy.
set ::clock_tree_built 1
set ::views_without_driver 1
set sdc $::env(VIEW_SDC)
if {$mode eq "shift"} {
  set source [open $sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell\s}]
  close $source
  set sdc $build/shift_without_driver.sdc
  set copy [open $sdc w]
  puts $copy [join $lines "\n"]
  close $copy
}
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc $views/${grade}_$mode.sdc
puts "views: wrote $views/${grade}_$mode.sdc"

# Stop here for the faster grade, whose only own views are its constraints: the timing models hold
# no period, and the layout, abstract and netlist are shared.
if {$grade ne "tpmi_sel"} {
  exit 0
}

# timing model of the mission mode
if {$mode eq "func"} {
  write_timing_model -library_name tpmi_sel_$corner $views/tpmi_sel_$corner.lib
  puts "views: wrote $views/tpmi_sel_$corner.lib"
}

# abstract and netlist once, from the slow mission session
if {$mode eq "func" && $corner eq "slow"} {
  # free the notch for the neighbouring block: its blockages serve this block's own layout only
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
  foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
  write_abstract_lef $views/tpmi_sel.lef
  write_verilog $views/tpmi_sel.v
  puts "views: wrote $views/tpmi_sel.lef and tpmi_sel.v"
}
