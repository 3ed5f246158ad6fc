# Spare cells for metal-only changes

# Each group holds the cells of a typical control or datapath fix. The kit has no 2-input
# multiplexer, so an AO22 with one of the group's inverters on the select stands in for it.
# The second word names the tie that holds the cell's inputs, which keeps each tie under the
# fanout limit of 24.
set spare_kinds {
  inv_0   INVx1_ASAP7_75t_L   low
  inv_1   INVx1_ASAP7_75t_L   low
  buf     BUFx2_ASAP7_75t_L   low
  nand2_0 NAND2x1_ASAP7_75t_L low
  nand2_1 NAND2x1_ASAP7_75t_L low
  nor2_0  NOR2x1_ASAP7_75t_L  high
  nor2_1  NOR2x1_ASAP7_75t_L  high
  aoi21   AOI21x1_ASAP7_75t_L low
  oai21   OAI21x1_ASAP7_75t_L high
  aoi22   AOI22x1_ASAP7_75t_L low
  oai22   OAI22x1_ASAP7_75t_L high
  xor2    XOR2x1_ASAP7_75t_L  high
  xnor2   XNOR2x1_ASAP7_75t_L high
  mux2    AO22x1_ASAP7_75t_L  high
  flop    SDFHx1_ASAP7_75t_L  low
}

# area of one group, ties included, in um2
proc spare_group_area {} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach master [concat TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L [lmap {kind master tie} $::spare_kinds { set master }]] {
    set cell [$db findMaster $master]
    set area [expr {$area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# units, first match wins; control units get more groups for their size
set spare_units {
  rotator      {^u_search\.u_gram\.u_store\.u_rot\.}        1
  gram         {^u_search\.u_gram\.}                        1
  recip        {^u_search\.u_recip\.}                       1
  sequencer    {^u_search\.(u_seq|u_loader)\.}              4
  pbuf         {^u_search\.u_pbuf\.}                        1
  lane0_argmax {^g_lane\[0\]\.u_lane\.u_argmax\.}           4
  lane0        {^g_lane\[0\]\.}                             1
  lane1_argmax {^g_lane\[1\]\.u_lane\.u_argmax\.}           4
  lane1        {^g_lane\[1\]\.}                             1
  chan_in      {^u_chan_in\.}                               1
  result       {^u_result\.}                                4
  counters     {^u_counters\.}                              4
  axil         {^u_axil\.}                                  4
}

proc spare_unit_of {name} {
  set name [string map {\\ {}} $name]
  foreach {unit pattern weight} $::spare_units {
    if {[regexp $pattern $name]} { return $unit }
  }
  return ""
}

# Give every cell the unit of its name, or else of a cell that it drives. Synthesis keeps the
# names of registers and kept cells only, so logic takes the unit of the registers it feeds.
proc spare_cell_units {block} {
  set units [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [spare_unit_of [$inst getName]]
    if {$unit ne ""} { dict set units $inst $unit } else { lappend open $inst }
  }
  for {set sweep 0} {$sweep < 64 && [llength $open]} {incr sweep} {
    set left {}
    foreach inst $open {
      set unit ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[dict exists $units [$load getInst]]} { set unit [dict get $units [$load getInst]]; break }
        }
        if {$unit ne ""} break
      }
      if {$unit ne ""} { dict set units $inst $unit } else { lappend left $inst }
    }
    if {[llength $left] == [llength $open]} break
    set open $left
  }
  puts "spares: [dict size $units] cells given a unit, [llength $open] left without one"
  return $units
}

# Share the groups among the units by weighted cell count, at least one a unit.
proc spare_shares {counts total} {
  set weights [dict create]
  set sum 0.0
  foreach {unit pattern weight} $::spare_units {
    set value [expr {[dict exists $counts $unit] ? [dict get $counts $unit] * $weight : 0}]
    dict set weights $unit $value
    set sum [expr {$sum + $value}]
  }
  set shares [dict create]
  set given 0
  dict for {unit value} $weights {
    set share [expr {$value > 0 ? max(1, int(round($total * $value / $sum))) : 0}]
    dict set shares $unit $share
    incr given $share
  }
  # trim or add on the largest unit to meet the total
  set largest [lindex [lsort -stride 2 -index 1 -real -decreasing $weights] 0]
  dict set shares $largest [expr {[dict get $shares $largest] + $total - $given}]
  return $shares
}

# Spread a unit's groups over its cells by halving: cut the cells along the longer side of their
# bounding box in proportion to the groups on each side, until each part has one group, which goes
# to the part's median cell.
proc spare_sites {locations count} {
  if {$count <= 1} {
    set sorted [lsort -integer -index 1 [lsort -integer -index 0 $locations]]
    return [list [lindex $sorted [expr {[llength $sorted] / 2}]]]
  }
  set xs [lmap location $locations { lindex $location 0 }]
  set ys [lmap location $locations { lindex $location 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $locations]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [spare_sites [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [spare_sites [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc spare_input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
  }
  return $pins
}

# Insert the spare groups beside the cells of their units, held in place through the next global
# placement. Returns the spare instances.
proc spare_insert {groups} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clocks [dict create clk [[$block findBTerm clk] getNet] cfg_clk [[$block findBTerm cfg_clk] getNet]]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # cells and places of each unit
  set units [spare_cell_units $block]
  set counts [dict create]
  set locations [dict create]
  dict for {inst unit} $units {
    dict incr counts $unit
    dict lappend locations $unit [$inst getLocation]
  }
  set shares [spare_shares $counts $groups]

  set spares {}
  foreach {unit pattern weight} $::spare_units {
    if {[dict get $shares $unit] == 0} continue
    set sites [spare_sites [dict get $locations $unit] [dict get $shares $unit]]
    set region NULL
    if {[regexp {^lane(\d)} $unit -> lane]} { set region [$block findRegion lane_$lane] }
    set index 0
    foreach site $sites {
      lassign $site x y
      set prefix spare_${unit}_$index

      # ties first, then the cells in two rows beside them
      set ties [dict create]
      foreach {tie master pin} {high TIEHIx1_ASAP7_75t_L H low TIELOx1_ASAP7_75t_L L} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_$tie]
        set net [odb::dbNet_create $block ${prefix}_$tie]
        [$inst findITerm $pin] connect $net
        dict set ties $tie $net
        lappend spares $inst
      }
      foreach {kind master tie} $::spare_kinds {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
        if {$kind eq "flop"} {
          [$inst findITerm CLK] connect [dict get $clocks [expr {$unit eq "axil" ? "cfg_clk" : "clk"}]]
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm D] connect [dict get $ties $tie]
        } else {
          foreach pin [spare_input_pins [$inst getMaster]] { [$inst findITerm $pin] connect [dict get $ties $tie] }
        }
        lappend spares $inst
      }

      # Place the group as a block of two rows at the site; the detailed placer makes it legal.
      set offset 0
      set count 0
      foreach inst [lrange $spares end-16 end] {
        set row [expr {$count % 2}]
        $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus FIRM
        if {$row == 1} { incr offset [expr {max([[$inst getMaster] getWidth], $site_width)}] }
        if {$region ne "NULL"} { $region addInst $inst }
        incr count
      }
      incr index
    }
    puts [format "spares: %-13s %6d cells, %2d groups" $unit [dict get $counts $unit] [dict get $shares $unit]]
  }
  puts "spares: [llength $spares] cells in $groups groups"
  return $spares
}

# Keep the spares from optimization. Flops are left free while the clock tree and the scan
# restitch still have to connect them.
proc spare_keep {spares with_flops} {
  foreach inst $spares {
    if {!$with_flops && [string match SDF* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
  }
}

proc spare_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# Revision field: put the free cell of each tie pair beside the one that drives the bit, so that
# a metal change can move the bit's connection from one to the other, and keep both with their nets.
# Synthesis gives the free cell a net without loads, so the driving cell is the one with loads.
proc revision_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
  }
  return $loads
}

proc revision_cells {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_axil.g_revision*.u_tie.u_high $name]} continue
    set low [$block findInst [string map {u_tie.u_high u_tie.u_low} $name]]
    if {$low eq "NULL"} { error "flow: no tie-low cell beside $name" }
    set high_loads [revision_loads $inst]
    set low_loads [revision_loads $low]
    if {($high_loads > 0) == ($low_loads > 0)} {
      error "flow: $name drives $high_loads loads and its tie-low $low_loads, exactly one must drive the bit"
    }
    lappend pairs {*}[expr {$high_loads > 0 ? [list $inst $low] : [list $low $inst]}]
  }
  if {[llength $pairs] != 16} { error "flow: [expr {[llength $pairs] / 2}] revision tie pairs found, 8 expected" }
  return $pairs
}

# Before legalization: pad each driving cell on its right by the free cell's width, so that the
# placer leaves the free cell's site open beside it.
proc revision_pairs {} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach {used free} [revision_cells] {
    set sites [expr {([[$free getMaster] getWidth] + $site_width - 1) / $site_width}]
    set_placement_padding -instances [list [$used getName]] -right $sites
    foreach cell [list $used $free] {
      $cell setDoNotTouch 1
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
      }
    }
  }
  puts "spares: 8 revision tie cells padded for their free neighbours"
}

# After legalization: move each free cell into the open site beside its driving cell, lock both
# and take the padding off.
proc revision_lock {} {
  foreach {used free} [revision_cells] {
    lassign [$used getLocation] x y
    $free setOrient [$used getOrient]
    $free setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
    $used setPlacementStatus LOCKED
    $free setPlacementStatus LOCKED
    set_placement_padding -instances [list [$used getName]] -right 0
    puts [format "spares: %s beside %s at (%.3f, %.3f)" [$free getName] [$used getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
