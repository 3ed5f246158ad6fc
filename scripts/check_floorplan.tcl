# Floorplan and scan check

set def_file   $::env(CHECK_DEF)
set route_file [expr {[info exists ::env(ROUTE_SCRIPT)] ? $::env(ROUTE_SCRIPT) : "flow/route.tcl"}]
set target     $::env(UTILIZATION)
set halo       $::env(MACRO_HALO)
set chains     $::env(SCAN_CHAINS)
set excluded   $::env(SCAN_EXCLUDE)

# Utilization may sit 3 points off the target, because the die is snapped to a 2.16 um grid and
# placement adds port buffers and repair cells to the synthesized netlist.
set utilization_tolerance 3.0
# The notch's corner is snapped down to a 0.432 um grid in x and a 2.16 um grid in y.
set notch_tolerance_x 0.432
set notch_tolerance_y 2.16
# An accumulator stands on the bottom edge if it starts within one 2.16 um step of the die's height grid.
set bottom_distance 2.16
# Lane columns may differ in density by 8 points, below the 10 points that left the lanes under the
# notch congested in the design review (R11).
set density_margin 8.0
# signals on M1 to M7, M8 and M9 for the grid
set signal_top_level 7

set failures 0
proc result {name ok figure} {
  if {!$ok} { incr ::failures }
  puts [format "check: %-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
}
proc detail {text} { puts "check:        $text" }

# read the layout
puts "check: reading $def_file"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc plain_name {name} { string map {\\ ""} $name }

set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
puts [format "check: die %.3f x %.3f um" [um $width] [um $height]]

# boxes in database units
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc touches {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
        [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}
proc covers {outer inner} {
  expr {[lindex $outer 0] <= [lindex $inner 0] && [lindex $outer 1] <= [lindex $inner 1] &&
        [lindex $outer 2] >= [lindex $inner 2] && [lindex $outer 3] >= [lindex $inner 3]}
}
proc box_of {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
proc area_of {box} { expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])} }
proc intersection {a b} {
  set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
  set y0 [expr {max([lindex $a 1], [lindex $b 1])}]
  set x1 [expr {min([lindex $a 2], [lindex $b 2])}]
  set y1 [expr {min([lindex $a 3], [lindex $b 3])}]
  if {$x1 <= $x0 || $y1 <= $y0} { return 0.0 }
  expr {double($x1 - $x0) * ($y1 - $y0)}
}

# instances by kind
set macros {}
set cells {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} {
    lappend physical $inst
  } else {
    lappend cells $inst
  }
}
puts "check: [llength $cells] cells, [llength $macros] macros, [llength $physical] taps and fillers"

# notch
# The notch is the placement blockage at the upper right corner of the die.
set notch {}
set hard 0
foreach blockage [$block getBlockages] {
  set box [box_of [$blockage getBBox]]
  if {[lindex $box 2] == $die_x1 && [lindex $box 3] == $die_y1} {
    set notch $box
    set hard [expr {![$blockage isSoft]}]
  }
}
if {$notch eq ""} {
  result notch_blockages 0 "no placement blockage at the upper right corner"
  puts "check: FAILED, the notch can't be found"
  exit 1
}
lassign $notch notch_x notch_y
set notch_width [expr {$die_x1 - $notch_x}]
set notch_height [expr {$die_y1 - $notch_y}]
set size_ok [expr {abs([um $notch_width] - 0.45 * [um $width]) <= $notch_tolerance_x &&
                   abs([um $notch_height] - 0.65 * [um $height]) <= $notch_tolerance_y}]
result notch_size $size_ok [format "%.3f x %.3f um from (%.3f, %.3f), target %.3f x %.3f" \
  [um $notch_width] [um $notch_height] [um $notch_x] [um $notch_y] [expr {0.45 * [um $width]}] [expr {0.65 * [um $height]}]]

# check the notch's blockages
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [box_of [$obstruction getBBox]]
  if {[covers $box $notch]} { lappend blocked [[$obstruction getBBox] getTechLayer] }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {$layer ni $blocked} { lappend open_layers [$layer getName] }
}
result notch_blockages [expr {$hard && [llength $open_layers] == 0}] \
  [format "placement blockage %s, routing layers unblocked: %s" [expr {$hard ? "hard" : "soft"}] \
  [expr {[llength $open_layers] ? [join $open_layers ,] : "none"}]]

# check that nothing lies inside the notch
set inside {}
foreach inst [concat $macros $cells $physical] {
  if {[overlaps [box_of [$inst getBBox]] $notch]} { lappend inside "instance [plain_name [$inst getName]]" }
}
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $notch]} { lappend inside "row [$row getName]" }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps [box_of $box] $notch]} { lappend inside "pin [$bterm getName]" }
    }
  }
}
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [box_of $box] $notch]} { lappend inside "special wire of [$net getName]" }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wires
    foreach shape [$wire getShapes] {
      if {[overlaps [box_of $shape] $notch]} { lappend inside "wire of [plain_name [$net getName]]"; break }
    }
  }
}
set inside [lsort -unique $inside]
result notch_free [expr {[llength $inside] == 0}] "[llength $inside] objects inside"
foreach item [lrange $inside 0 9] { detail $item }

# utilization over the L-shaped core
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double($width) * $height - double($notch_width) * $notch_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $target) <= $utilization_tolerance}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %s%% within %.0f points" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] $target $utilization_tolerance]

# pin sides
set left_patterns {ch_* s_axil_* clk cfg_clk rst_n cfg_rst_n}
set bottom_patterns {res_* scan_*}
set wrong {}
set counts [dict create left 0 bottom 0]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach pattern $left_patterns { if {[string match $pattern $name]} { set side left } }
  foreach pattern $bottom_patterns { if {[string match $pattern $name]} { set side bottom } }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { lappend wrong "$name unplaced"; continue }
  foreach pin $pins {
    set box [box_of [$pin getBBox]]
    lassign $box x0 y0 x1 y1
    set on_notch [touches $box [list $notch_x $notch_y $die_x1 $die_y1]]
    set on_left [expr {$x0 == $die_x0}]
    set on_bottom [expr {$y0 == $die_y0}]
    if {$on_notch} {
      lappend wrong "$name on a notch edge at ([format %.3f [um $x0]], [format %.3f [um $y0]])"
    } elseif {$side eq "left" && !$on_left} {
      lappend wrong "$name off the left edge at ([format %.3f [um $x0]], [format %.3f [um $y0]])"
    } elseif {$side eq "bottom" && !$on_bottom} {
      lappend wrong "$name off the bottom edge at ([format %.3f [um $x0]], [format %.3f [um $y0]])"
    } elseif {$side ne ""} {
      dict incr counts $side
    }
  }
}
result pin_sides [expr {[llength $wrong] == 0}] \
  "[dict get $counts left] on the left edge, [dict get $counts bottom] on the bottom edge, [llength $wrong] misplaced"
foreach item [lrange $wrong 0 9] { detail $item }

# pins at their positions in the pin map
if {[info exists ::env(PIN_MAP)] && $::env(PIN_MAP) ne ""} {
  set moved {}
  set mapped 0
  set file [open $::env(PIN_MAP)]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name layer x y pin_width pin_height
    incr mapped
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} { lappend moved "$name missing"; continue }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lassign [box_of [$pin getBBox]] x0 y0 x1 y1
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set expected [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$centre ne $expected || [[$box getTechLayer] getName] ne $layer} {
      lappend moved [format "%s on %s at (%.3f, %.3f), mapped on %s at (%.3f, %.3f)" $name \
        [[$box getTechLayer] getName] [um [lindex $centre 0]] [um [lindex $centre 1]] $layer $x $y]
    }
  }
  close $file
  set ports [llength [lmap bterm [$block getBTerms] { expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : 1} }]]
  result pin_map [expr {$mapped > 0 && $mapped == $ports && [llength $moved] == 0}] \
    "$mapped pins in [file tail $::env(PIN_MAP)] for $ports signal ports, [llength $moved] moved or missing"
  foreach item [lrange $moved 0 9] { detail $item }
}

# side of a macro that its signal pins face
proc pin_side {inst} {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum [expr {$sum + $x - ($x0 + $x1) / 2.0}]
    incr count
  }
  if {$count == 0} { return none }
  expr {$sum > 0 ? "right" : "left"}
}

# channel buffers: two rows of four in the top of the left column
set buffers [lsearch -all -inline -glob [lmap inst $macros { list [[$inst getMaster] getName] $inst }] {fakeram_256x64 *}]
set rows [dict create]
set problems {}
foreach entry $buffers {
  set inst [lindex $entry 1]
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  dict lappend rows $y1 [list $x0 $x1 $inst]
  if {$x1 > $notch_x || $y0 < $notch_y} { lappend problems "[plain_name [$inst getName]] outside the left column above the inner corner" }
}
set row_tops [lsort -integer -decreasing [dict keys $rows]]
set shape_ok [expr {[llength $buffers] == 8 && [llength $row_tops] == 2}]
foreach top $row_tops { if {[llength [dict get $rows $top]] != 4} { set shape_ok 0 } }
if {[llength $row_tops] && $die_y1 - [lindex $row_tops 0] > round(2 * $halo * $dbu)} { lappend problems "the top row is not at the top edge" }
set channels {}
foreach top $row_tops {
  set ordered [lsort -integer -index 0 [dict get $rows $top]]
  foreach {first second} $ordered {
    if {$second eq ""} break
    set left_inst [lindex $first 2]
    set right_inst [lindex $second 2]
    if {[pin_side $left_inst] ne "right" || [pin_side $right_inst] ne "left"} {
      lappend problems "[plain_name [$left_inst getName]] and [plain_name [$right_inst getName]] ([$left_inst getOrient], [$right_inst getOrient]) don't face each other"
    }
    lappend channels [format %.3f [um [expr {[lindex $second 0] - [lindex $first 1]}]]]
  }
}
foreach width_um $channels { if {$width_um <= 2 * $halo} { lappend problems "a channel of $width_um um between a pair leaves no room beside the halos" } }
result channel_buffers [expr {$shape_ok && [llength $problems] == 0}] \
  "[llength $buffers] macros in [llength $row_tops] rows, channels between pairs [join $channels {, }] um"
foreach item $problems { detail $item }

# accumulators: near the bottom edge, each inside its lane's column
set accumulators [lsearch -all -inline -glob [lmap inst $macros { list [[$inst getMaster] getName] $inst }] {fakeregfile_128x64 *}]
set lanes [llength [lsort -unique [lmap entry $accumulators { regexp -inline {g_lane\[\d+\]} [plain_name [[lindex $entry 1] getName]] }]]]
set problems {}
set per_lane [dict create]
foreach entry $accumulators {
  set inst [lindex $entry 1]
  set name [plain_name [$inst getName]]
  regexp {g_lane\[(\d+)\]} $name -> lane
  dict incr per_lane $lane
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set column_x0 [expr {$die_x0 + $lane * $width / double($lanes)}]
  set column_x1 [expr {$die_x0 + ($lane + 1) * $width / double($lanes)}]
  if {$x0 < $column_x0 || $x1 > $column_x1} { lappend problems "$name leaves lane $lane's column" }
  if {$y0 - $die_y0 > round($bottom_distance * $dbu)} { lappend problems "$name stands [format %.3f [um [expr {$y0 - $die_y0}]]] um above the bottom edge" }
}
set even [expr {[llength [lsort -unique [dict values $per_lane]]] <= 1}]
result accumulators [expr {[llength $accumulators] in {2 4} && $even && [llength $problems] == 0}] \
  "[llength $accumulators] macros in $lanes lanes, within $bottom_distance um of the bottom edge"
foreach item $problems { detail $item }

# macro orientations
set problems {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} { lappend problems "[plain_name [$inst getName]] turned [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[plain_name [$inst getName]] is [$inst getPlacementStatus], not fixed" }
}
result macro_orientation [expr {[llength $problems] == 0}] [join [lsort -unique [lmap inst $macros { $inst getOrient }]] {, }]
foreach item $problems { detail $item }

# keep-outs around the macros
set halo_dbu [expr {round($halo * $dbu)}]
set keepouts {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]] $inst
}
set intruders {}
foreach inst [concat $cells $physical] {
  set box [box_of [$inst getBBox]]
  foreach {keepout macro} $keepouts {
    if {[overlaps $box $keepout]} { lappend intruders "[plain_name [$inst getName]] in the halo of [plain_name [$macro getName]]" }
  }
}
result keepouts [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $halo um of a macro"
foreach item [lrange $intruders 0 9] { detail $item }

# scan chains
# Chains are traced through buffers and inverters, from each scan_in port to the port at its end.
proc is_flop {master} { expr {[string match *DFF* $master] || [string match SDF* $master]} }
proc is_repeater {master} { regexp {^(BUF|INV|CKINV|HB)} $master }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# next chain element after a net: a flop's SI pin or an output port
proc chain_successors {net} {
  set found {}
  set queue [list $net]
  for {set depth 0} {[llength $queue] && $depth < 16} {incr depth} {
    set next {}
    foreach net $queue {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [is_flop $master]} {
          lappend found [list flop $inst]
        } elseif {[is_repeater $master]} {
          set output [output_net $inst]
          if {$output ne "NULL"} { lappend next $output }
        }
      }
    }
    set queue $next
  }
  return $found
}

# clock port of a flop, back through the tree, clock gates and inverters
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate; break } }
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    set iterm NULL
    foreach pin {CLK A} {
      if {[$source findITerm $pin] ne "NULL"} { set iterm [$source findITerm $pin]; break }
    }
  }
  return ""
}

set flops {}
foreach inst $cells { if {[is_flop [[$inst getMaster] getName]]} { lappend flops $inst } }
set on_chain [dict create]
set chain_lengths [dict create]
set problems {}
for {set index 0} {$index < $chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend problems "scan_in\[$index\] is missing or open"; continue }
  set net [$port getNet]
  set members {}
  set domains {}
  set end ""
  while {1} {
    set successors [chain_successors $net]
    if {[llength $successors] != 1} {
      lappend problems "chain $index forks or stops after [llength $members] flops (successors: [lmap s $successors {expr {[lindex $s 0] eq "port" ? [lindex $s 1] : [plain_name [[lindex $s 1] getName]]}}])"
      break
    }
    lassign [lindex $successors 0] kind item
    if {$kind eq "port"} { set end $item; break }
    if {[dict exists $on_chain $item]} { lappend problems "chain $index meets [plain_name [$item getName]] twice"; break }
    dict set on_chain $item $index
    lappend members $item
    lappend domains [clock_port $item]
    set net [$item findITerm QN]
    set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
    if {$net eq "NULL"} { lappend problems "chain $index stops at [plain_name [$item getName]], whose output is open"; break }
  }
  set domains [lsort -unique $domains]
  if {$end ne "scan_out\[$index\]"} { lappend problems "chain $index ends at '$end', not scan_out\[$index\]" }
  if {[llength $domains] != 1} { lappend problems "chain $index mixes clocks: $domains" }
  dict lappend chain_lengths [lindex $domains 0] [llength $members]
  puts [format "check:        chain %2d on %-8s %5d flops" $index [lindex $domains 0] [llength $members]]
}
set off_chain {}
set synchronizers 0
foreach inst $flops {
  set name [plain_name [$inst getName]]
  set skipped 0
  foreach pattern $excluded { if {[string match $pattern $name]} { set skipped 1 } }
  if {$skipped} {
    incr synchronizers
    if {[dict exists $on_chain $inst]} { lappend problems "$name is a reset synchronizer flop on chain [dict get $on_chain $inst]" }
  } elseif {![dict exists $on_chain $inst]} {
    lappend off_chain $name
  }
}
set balance {}
dict for {clock lengths} $chain_lengths {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
  lappend balance "$clock [llength $lengths] chains of $shortest to $longest"
  if {$longest - $shortest > max(1, 0.02 * $mean)} { lappend problems "chains on $clock range from $shortest to $longest flops" }
}
result scan_chains [expr {[dict size $chain_lengths] > 0 && [llength $problems] == 0 && [llength $off_chain] == 0}] \
  "[dict size $on_chain] of [llength $flops] flops on $chains chains, $synchronizers synchronizer flops off them, [llength $off_chain] others off; [join $balance {; }]"
foreach name $off_chain { lappend problems "$name is on no chain" }
foreach item [lrange $problems 0 9] { detail $item }

# routing layers in the router's settings
proc routing_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}
}
set problems {}
if {![file readable $route_file]} {
  lappend problems "$route_file can't be read"
} else {
  set text [read [set handle [open $route_file]]]
  close $handle
  set ranges [regexp -all -inline -- {(?:-signal|-clock)\s+(M\d+)-(M\d+)} $text]
  set tops [regexp -all -inline -- {-top_routing_layer\s+(M\d+)} $text]
  if {[llength $ranges] == 0} { lappend problems "$route_file sets no signal layers" }
  foreach {match bottom top} $ranges { if {[routing_level $top] > $signal_top_level} { lappend problems "'$match' reaches above M$signal_top_level" } }
  foreach {match top} $tops { if {[routing_level $top] > $signal_top_level} { lappend problems "'$match' reaches above M$signal_top_level" } }
}

# check wires and pins on the upper layers
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box isVia] ? [[$box getTechVia] getTopLayer] : [$box getTechLayer]}]
        if {[$layer getRoutingLevel] > $signal_top_level} { lappend problems "signal [plain_name [$net getName]] has special wire on [$layer getName]" }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top_level} { lappend problems "signal [plain_name [$net getName]] routed on [$layer getName]"; break }
      }
    }
  }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $signal_top_level} {
        lappend problems "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne "M9"} { lappend problems "supply pins on [join $supply_layers {, }], not on M9 alone" }
result routing_layers [expr {[llength $problems] == 0}] \
  "signals M1 to M$signal_top_level in [file tail $route_file], $wires routed nets, supply pins on [join $supply_layers {, }]"
foreach item [lrange [lsort -unique $problems] 0 9] { detail $item }

# cell density of each lane's column in the bottom strip
set densities {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set column [list [expr {round($die_x0 + $lane * $width / double($lanes))}] $die_y0 \
                   [expr {round($die_x0 + ($lane + 1) * $width / double($lanes))}] $notch_y]
  set free [area_of $column]
  foreach {keepout macro} $keepouts { set free [expr {$free - [intersection $keepout $column]}] }
  set used 0.0
  foreach inst $cells {
    set box [box_of [$inst getBBox]]
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    if {$x >= [lindex $column 0] && $x < [lindex $column 2] && $y >= [lindex $column 1] && $y < [lindex $column 3]} {
      set used [expr {$used + [area_of $box]}]
    }
  }
  lappend densities [expr {100.0 * $used / $free}]
}
set spread [expr {[llength $densities] ? [tcl::mathfunc::max {*}$densities] - [tcl::mathfunc::min {*}$densities] : 100}]
result lane_density [expr {[llength $densities] > 1 && $spread <= $density_margin}] \
  [format "%s, spread %.1f points, margin %.0f" [join [lmap value $densities { format %.1f%% $value }] {, }] $spread $density_margin]

if {$failures} {
  puts "check: FAILED, $failures checks failed"
  exit 1
}
puts "check: PASSED"
