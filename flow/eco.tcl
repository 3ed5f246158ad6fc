# TPMI selector ECO on the routed layout

source flow/load.tcl
source flow/save.tcl
source flow/balance.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set build $::env(BUILD_DIR)
set reports $build/reports
set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# extracted parasitics of the routed layout
foreach corner {slow fast} { read_spef -corner $corner $build/route.spef }
read_constraints_over {foreach corner {slow fast} { read_spef -corner $corner $::env(BUILD_DIR)/route.spef }}
report_stage_timing eco_before

# note every cell's master and every net's pin count, to find the edits afterwards
proc is_fill {master} { regexp {^(FILLER|DECAP)} $master }
set masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_fill $master]} { dict set masters [$inst getName] $master }
}
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# what is left to fix
set trees_apart [expr {[worst_gap [clock_gaps]] > $::balance_tolerance}]
set setup_misses [expr {[worst_slack -max -corner slow] < $setup_margin}]
set hold_misses [expr {[worst_slack -min -corner fast] < $hold_margin}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: trees apart $trees_apart, setup under the margin $setup_misses, hold under the margin $hold_misses, electrical violations $electrical"
if {!$trees_apart && !$setup_misses && !$hold_misses && !$electrical} {
  puts "eco: nothing to fix, the routed layout is kept unchanged"
  save_stage eco
  file copy -force $build/route.spef $build/eco.spef
  file copy -force $reports/route_drc.rpt $reports/eco_route_drc.rpt
  return
}

remove_fillers
global_route -start_incremental

# keep the routed cells where they stand: only new and resized cells may move
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend fixed [$inst getName] }
}

# Match the trees again on the extracted wires: the estimates before routing put the long clk
# wires about 30 ps slower than extraction does, but not the short cfg_clk tree.
if {$trees_apart} { balance_clocks {} }

# repair on the extracted wires
if {$electrical} { repair_design }
if {$setup_misses} { repair_setup -setup_margin $setup_margin }
# Hold is repaired to a small margin here, since this timing matches sign-off's: see the margin's
# reason where it is set.
repair_hold $hold_margin $setup_margin

detailed_placement
foreach name $fixed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# report each edit
set added 0
set resized 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[is_fill $master]} continue
  if {![dict exists $masters $name]} {
    incr added
    puts "eco: added $name ($master)"
  } elseif {[dict get $masters $name] ne $master} {
    incr resized
    puts "eco: resized $name from [dict get $masters $name] to $master"
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [[$iterm getNet] getName] }
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    puts "eco: removed $name ($master)"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![dict exists $pin_counts [$net getName]] || [dict get $pin_counts [$net getName]] != $count} { lappend touched [$net getName] }
}
set touched [lsort -unique $touched]
puts "eco: $added cells added, $resized resized, $removed removed, [llength $touched] nets rerouted"

# reroute the nets whose pins changed
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_wiring

# write the layout, which the extraction reads
save_stage eco

# timing after the ECO on its own extraction
extract_stage eco
foreach corner {slow fast} { read_spef -corner $corner $build/eco.spef }
read_constraints_over {foreach corner {slow fast} { read_spef -corner $corner $::env(BUILD_DIR)/eco.spef }}
report_stage_timing eco
