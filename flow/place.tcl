# TPMI selector placement

source flow/load.tcl
source flow/save.tcl
source flow/scan.tcl
set density $::env(PLACE_DENSITY)

# first placement, for the spares and the order of the scan chains
global_placement -skip_io -density $density

# spare groups beside the cells of each unit, flops on the chains
source flow/spares.tcl
set spares [spare_insert $::env(SPARE_GROUPS)]
global_connect
scan_stitch_chains
spare_keep $spares 0

# timing-driven placement
global_placement -timing_driven -routability_driven -density $density

# port buffers and electrical repair, with the scan enable tree
estimate_parasitics -placement
buffer_ports

# Keep the wire from each port to its buffer as it is, so that later repair neither takes the
# buffer out nor hangs logic on the port.
set port_nets {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in {clk cfg_clk}} continue
  lappend port_nets [get_nets -of_objects $port]
}
set_dont_touch $port_nets
puts "flow: [llength $port_nets] port nets kept"
scan_enable_tree_build
repair_design
report_net -digits 1 [get_nets -of_objects [get_ports scan_en]]

# setup repair ahead of the clock tree
repair_setup -skip_last_gasp

# legal placement, the spares with the rest, and then held where they stand
foreach inst $spares { $inst setPlacementStatus PLACED }
revision_pairs
detailed_placement
foreach inst $spares { $inst setPlacementStatus LOCKED }
revision_lock
improve_placement
check_placement -verbose

# cell density of each lane column, over the rows that macros leave free
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set free [expr {double([$box getDX]) * [$box getDY]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    if {[$bounds xMin] < [$box xMin] || [$bounds xMin] >= [$box xMax] || [$bounds yMin] < [$box yMin] || [$bounds yMin] >= [$box yMax]} continue
    set area [expr {double([$bounds getDX]) * [$bounds getDY]}]
    if {[[$inst getMaster] isBlock]} { set free [expr {$free - $area}] } else { set used [expr {$used + $area}] }
  }
  puts [format "flow: %s column %.1f%% dense, %d members" [$region getName] [expr {100.0 * $used / $free}] [llength [$region getRegionInsts]]]
}

estimate_parasitics -placement
report_stage_timing place
save_stage place
