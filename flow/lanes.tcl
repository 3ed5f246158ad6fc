# Lane regions

# Label every register and macro by its lane, or as shared, and carry the labels back through the
# logic that feeds them, up to the next registers. A cell that feeds one lane alone belongs to it.
set shared_bit [expr {1 << $lanes}]
set fanout_limit 64
proc is_anchor {master} { expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [$master getName]]} }
array unset label
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_anchor $master]} continue
  set bit $shared_bit
  if {[regexp {^g_lane\[(\d+)\]\.} [plain_name $inst] -> lane]} { set bit [expr {1 << $lane}] }
  set label($inst) $bit
  lappend queue $inst
}
set anchors [llength $queue]

# output ports count as shared
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [is_anchor [[$driver getInst] getMaster]]} continue
  set inst [$driver getInst]
  set label($inst) [expr {([info exists label($inst)] ? $label($inst) : 0) | $shared_bit}]
  lappend queue $inst
}

while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set bits $label($inst)
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > $fanout_limit} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[is_anchor [$source getMaster]]} continue
      set old [expr {[info exists label($source)] ? $label($source) : 0}]
      set new [expr {$old | $bits}]
      if {$new == $old} continue
      set label($source) $new
      lappend next $source
    }
  }
  set queue [lsort -unique $next]
}

# Size each region to its members at LANE_UTILIZATION, up from the bottom edge of the column.
set lane_utilization [expr {$::env(LANE_UTILIZATION) / 100.0}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set bit [expr {1 << $lane}]
  set members {}
  set area 0.0
  foreach inst [array names label] {
    if {$label($inst) != $bit || [[$inst getMaster] isBlock]} continue
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  set left [expr {$lane * $column_width}]
  set right [expr {($lane + 1) * $column_width}]
  set blocked 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] / double($dbu) < $left || [$box xMin] / double($dbu) >= $right || [$box yMin] > 0} continue
    set blocked [expr {$blocked + ([$box getDX] / double($dbu) + 2 * $halo) * ([$box getDY] / double($dbu) + $halo)}]
  }
  set top [expr {min([snap [expr {($area / $lane_utilization + $blocked) / $column_width}] 2.16] + 2.16, $notch_y)}]

  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  foreach inst $members { $region addInst $inst }
  puts [format "floorplan: lane %d region x %.3f to %.3f, y 0 to %.3f, %d cells (%.0f um2)" \
    $lane $left $right $top [llength $members] $area]
}
puts "floorplan: $anchors registers and macros labeled, [array size label] cells reached"
