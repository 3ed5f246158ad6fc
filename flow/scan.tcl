# Scan insertion by database edits

# scan twin of a plain flop, or "" for one that stays off the chains
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavor]} { return SDFHx${drive}_ASAP7_75t_$flavor }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavor]} { return SDFLx${drive}_ASAP7_75t_$flavor }
  return ""
}

proc scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) { if {[string match $pattern $name]} { return 1 } }
  return 0
}

# Swap every flop outside the reset synchronizers for its scan twin, with SE on scan_en.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    if {[scan_excluded $name]} { incr kept; continue }

    # note the connections, then put the twin in its place under the same name
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept kept off the chains"
}

# Build the scan enable's tree by place, below the port's buffer: the SE and test enable pins in
# groups of up to 96 under a BUFx4f at the middle of each, and those buffers in groups of up to 8
# under a BUFx6f, up to eight on the port buffer's net. Then keep every repair off it. No path from
# scan_en is timed, so the tree needs only a clean slew. Electrical repair built it to the lane
# registers' limit of 24 loads, 1,405 cells and 93 um2, and setup repair once rebuilt that in
# 1,225 BUFx12f cells.
proc scan_enable_tree_build {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set port_buffer [[lindex [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} { error "scan: scan_en drives [$port_buffer getName], not a buffer" }
  set root [[$port_buffer findITerm Y] getNet]

  # take out the buffers and inverter pairs that placement's repair hung below the port's buffer
  set cells {}
  set loads {}
  set front [list $root 0]
  while {[llength $front]} {
    set next {}
    foreach {net inverted} $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend cells $inst
          lappend next [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]
        } elseif {$inverted} {
          error "scan: [$inst getName] takes scan_en inverted"
        } else {
          lappend loads $iterm
        }
      }
    }
    set front $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "scan: [llength $cells] cells taken out of the scan enable tree, [llength $loads] enable pins"
  set limit 96
  set cell BUFx4f_ASAP7_75t_L
  set buffers 0
  set leaves {}
  while {1} {
    set loads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= 8} break
    set items [lmap iterm $loads { list $iterm {*}[[$iterm getInst] getLocation] }]
    foreach group [place_groups $items $limit] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
      set pins [lmap item $group { string cat [[[lindex $item 0] getInst] getName] / [[[lindex $item 0] getMTerm] getName] }]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name scan_enable_buffer -net_name scan_enable
      if {$limit == 96} { lappend leaves [[[[lindex $group 0 0] getNet] getFirstOutput] getInst] }
      incr buffers
    }
    set limit 8
    set cell BUFx6f_ASAP7_75t_L
  }
  $port_buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

  # Size each leaf buffer for its load, to 250 ps of slew at its pins on placement wires, inside
  # the libraries' 320 ps. Groups of 96 pins under a BUFx4f saw up to 365 ps at SS once routed,
  # where placement wires gave 429 ps. The sizes go by their slew per fF at SS.
  set slopes {BUFx4f_ASAP7_75t_L 2.95 BUFx6f_ASAP7_75t_L 2.0 BUFx8_ASAP7_75t_L 1.55 BUFx10_ASAP7_75t_L 1.27 BUFx12_ASAP7_75t_L 1.09 BUFx16f_ASAP7_75t_L 0.86}
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set resized 0
    set worst 0.0
    foreach buffer $leaves {
      set slew 0.0
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      set worst [expr {max($worst, $slew)}]
      if {$slew <= 250.0} continue
      set need [expr {[dict get $slopes [[$buffer getMaster] getName]] * 250.0 / $slew}]
      set master BUFx16f_ASAP7_75t_L
      foreach {size slope} $slopes { if {$slope <= $need} { set master $size; break } }
      if {$master eq [[$buffer getMaster] getName]} continue
      $buffer swapMaster [[ord::get_db] findMaster $master]
      incr resized
    }
    puts [format "scan: scan enable leaves up to %.1f ps of slew, %d resized" $worst $resized]
    if {!$resized} break
  }

  # keep the tree from repair
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      $net setDoNotTouch 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match scan_enable_buffer* [$inst getName]]} continue
        $inst setDoNotTouch 1
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set front $next
  }
  puts "scan: scan enable tree of $buffers buffers"
}

# the port that clocks a pin, through clock gates, buffers and inverters, and the gates on the way
proc scan_clock_path {iterm} {
  set gates {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gates] } }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate; break } }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
    set iterm ""
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} { set iterm $next; break }
    }
    if {$iterm eq ""} break
  }
  return [list "" $gates]
}

# Rank of a flop as a chain end: 0 on an ungated leaf, 1 behind a lane or storage gate, 2 behind a
# bank copy gate. Rank 2 never ends a chain: the product buffer's copy gates take their clock one
# buffer up the tree, so their flops clock well off the mean arrival that the port budgets start from.
proc scan_end_rank {gates} {
  foreach gate $gates { if {[string match *_copy_gate* $gate]} { return 2 } }
  return [expr {[llength $gates] ? 1 : 0}]
}

# output net of a flop, made if the flop drives nothing
proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# remove a net that drives nothing any more, with the constant cells behind it
proc scan_prune {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { scan_prune $input }
  }
}

# middle of a box, in dbu
proc scan_middle {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flop to end a chain at a port pin: the nearest free ungated one within 20 um of the pin, else the
# nearest free one of any kind. Where no flop lies that near, an ungated one up to 20 um farther than
# the nearest still wins. The places are {inst rank loads x y}; flops of rank 2 (copy-gated flops and
# spares) never end a chain,
# nor, where most_loads is given, flops of more loads than that.
proc scan_pick_end {places taken bterm most_loads} {
  lassign [scan_middle [$bterm getBBox]] pin_x pin_y
  set reach [ord::microns_to_dbu 20]
  set nearest ""
  set ungated ""
  foreach place $places {
    lassign $place inst rank loads x y
    if {$rank == 2 || [dict exists $taken $inst]} continue
    if {$most_loads ne "" && $loads > $most_loads} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
    if {$rank == 0 && ($ungated eq "" || $distance < $ungated_distance)} {
      set ungated $inst
      set ungated_distance $distance
    }
  }
  if {$nearest ne "" && $nearest_distance > $reach} { set reach [expr {$nearest_distance + $reach}] }
  if {$ungated ne "" && $ungated_distance <= $reach} { return $ungated }
  return $nearest
}

# Split one clock's flop sequence into chains first, first + 1 and so on. Each chain starts and
# ends at the flops picked beside its scan_in and scan_out pins, and the rest of the sequence is
# shared out between them in order.
proc scan_plan_chains {block sequence ranks first count} {
  set places {}
  foreach inst $sequence {
    set loads 0
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      incr loads [llength [$net getBTerms]]
    }
    # Keep spare flops off the ends, so that a metal change that uses one leaves the ports alone.
    set rank [expr {[string match spare_* [$inst getName]] ? 2 : [dict get $ranks $inst]}]
    lappend places [list $inst $rank $loads {*}[scan_middle [$inst getBBox]]]
  }

  # Chain ends beside the pins. A tail drives its port besides its own loads, so it is taken from
  # the flops of at most two loads: on a wider net, repair puts the port at the end of a fanout tree.
  set taken [dict create]
  set ends {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    foreach {pin most_loads} [list "scan_in\[$index\]" "" "scan_out\[$index\]" 2] {
      set inst [scan_pick_end $places $taken [$block findBTerm $pin] $most_loads]
      if {$inst ne ""} { dict set taken $inst 1 }
      lappend ends $inst
    }
  }

  # the rest in equal shares between them
  set rest [lmap inst $sequence { expr {[dict exists $taken $inst] ? [continue] : $inst} }]
  set total [llength $rest]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    lassign [lrange $ends [expr {2 * $chain}] [expr {2 * $chain + 1}]] head tail
    lappend chains [concat $head [lrange $rest $from $to] $tail]
  }
  return $chains
}

# one line on a chain: its length, and its head and tail with their distances to their pins
proc scan_chain_line {block index port members} {
  set line "scan: chain $index on $port, [llength $members] flops"
  if {![llength $members]} { return $line }
  foreach {role inst pin} [list head [lindex $members 0] "scan_in\[$index\]" tail [lindex $members end] "scan_out\[$index\]"] {
    lassign [scan_middle [$inst getBBox]] x y
    lassign [scan_middle [[$block findBTerm $pin] getBBox]] pin_x pin_y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set gates [lindex [scan_clock_path [$inst findITerm CLK]] 1]
    set clocking [expr {[llength $gates] ? "behind [lindex $gates 0]" : "ungated"}]
    append line [format ", %s %s %.1f um from %s (%s)" $role [$inst getName] $distance $pin $clocking]
  }
  return $line
}

# Walk each chain from its first net to its last pin, and stop on an empty chain, a link that
# feeds two scan inputs, or a scan flop on two chains or on none.
proc scan_check_chains {block first_nets last_pins} {
  set chain_of [dict create]
  dict for {index net} $first_nets {
    set length 0
    while {1} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
      }
      if {![llength $next]} break
      if {[llength $next] > 1} { error "scan: chain $index: net [$net getName] feeds [llength $next] scan inputs" }
      set inst [lindex $next 0]
      if {[dict exists $chain_of $inst]} {
        error "scan: [$inst getName] is on chain [dict get $chain_of $inst] and again on chain $index"
      }
      dict set chain_of $inst $index
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$length == 0} { error "scan: chain $index is empty" }
    if {[[dict get $last_pins $index] getNet] ne $net} { error "scan: chain $index does not reach scan_out\[$index\]" }
  }

  # every scan flop on a chain
  set total 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr total
    if {![dict exists $chain_of $inst]} { error "scan: [$inst getName] is on no chain" }
  }
  puts "scan: $total scan flops checked, each on one of [dict size $first_nets] chains"
}

# Stitch the chains by location: the cfg_clk flops form the last chain, the clk flops share the others.
proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set band [ord::microns_to_dbu 5.4]

  # flops by clock port, and their ranks as chain ends
  set flops [dict create clk {} cfg_clk {}]
  set ranks [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [scan_clock_path [$inst findITerm CLK]] port gates
    if {![dict exists $flops $port]} { error "scan: [$inst getName] is clocked from '$port'" }
    dict set ranks $inst [scan_end_rank $gates]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    # serpentine order: bands from the bottom, alternate bands right to left
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $port [list $row $key $inst]
  }

  set plan [list clk [expr {$chains - 1}] 0 cfg_clk 1 [expr {$chains - 1}]]
  set first_nets [dict create]
  set last_pins [dict create]
  foreach {port count first} $plan {
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $port]]]
    set sequence [lmap entry $ordered { lindex $entry 2 }]
    set planned [scan_plan_chains $block $sequence $ranks $first $count]
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      set members [lindex $planned $chain]

      # scan_in to the first flop, each flop to the next
      set in_port [$block findBTerm "scan_in\[$index\]"]
      set net [$in_port getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $in_port connect $net
      }
      dict set first_nets $index $net
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [scan_output_net $block $inst]
      }

      # last flop to scan_out, in place of the RTL's constant
      set out_port [$block findBTerm "scan_out\[$index\]"]
      set old [$out_port getNet]
      if {$old ne "NULL"} {
        $out_port disconnect
        scan_prune $old
      }
      $out_port connect $net
      dict set last_pins $index $out_port
      puts [scan_chain_line $block $index $port $members]
    }
  }
  scan_check_chains $block $first_nets $last_pins
}

# first net of a chain: the scan_in port's net, or the output of its port buffer
# Repair buffers further on are left without loads by the restitch and removed.
proc scan_head_net {port} {
  set net [$port getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] == 1} {
    set buffer [[lindex $sinks 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} { set net [[$buffer findITerm Y] getNet] }
  }
  return $net
}

# last link of a chain: the input of the scan_out port's buffer, or the port itself
proc scan_tail_pin {port} {
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $port
}

# Restitch the chains after the clock tree, so that each link joins two flops on one clock leaf
# wherever the order allows. Links between leaves carry the skew of the tree and need hold
# buffers; links within a leaf do not. The ends are picked again beside the pins.
proc scan_restitch_by_leaf {} {
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set band [ord::microns_to_dbu 10.8]

  # flops by clock port and leaf net, and their ranks as chain ends
  set leaves [dict create clk [dict create] cfg_clk [dict create]]
  set ranks [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    lassign [scan_clock_path $clock] port gates
    if {![dict exists $leaves $port]} { error "scan: [$inst getName] is clocked from '$port'" }
    dict set ranks $inst [scan_end_rank $gates]
    dict with leaves { dict lappend $port [[$clock getNet] getName] $inst }
  }

  set plan [list clk [expr {$chains - 1}] 0 cfg_clk 1 [expr {$chains - 1}]]
  set first_nets [dict create]
  set last_pins [dict create]
  foreach {port count first} $plan {
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      dict set first_nets $index [scan_head_net [$block findBTerm "scan_in\[$index\]"]]
      dict set last_pins $index [scan_tail_pin [$block findBTerm "scan_out\[$index\]"]]
    }
  }

  # unhook every SI pin
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect }
  }

  # Leaves go in serpentine order of their centres, bands from the bottom, and within each window of
  # SCAN_LEAF_WINDOW along a band from the latest clock arrival to the earliest, so that a link
  # between two leaves of one window is captured no later than it is launched, as far as the
  # arrivals before routing tell.
  set window [ord::microns_to_dbu $::env(SCAN_LEAF_WINDOW)]
  set leaf_arrival [dict create]
  foreach {port count first} $plan {
    set order {}
    dict for {leaf members} [dict get $leaves $port] {
      set sum_x 0
      set sum_y 0
      set arrival 0.0
      foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        set arrival [expr {$arrival + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_min_rise]}]
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      set slot [expr {int(floor(double($along) / $window))}]
      dict set leaf_arrival $leaf [expr {$arrival / [llength $members]}]
      lappend order [list $row $slot [expr {$arrival / [llength $members]}] $along $members]
    }
    set order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -decreasing -index 2 $order]]]

    # flops of each leaf nearest first, starting beside the last flop of the leaf before
    set sequence {}
    set last_x 0
    set last_y 0
    foreach entry $order {
      set left [lindex $entry 4]
      while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [[lindex $left $i] getLocation] x y
          set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$best_distance < 0 || $distance < $best_distance} { set best $i; set best_distance $distance }
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lassign [$inst getLocation] last_x last_y
        lappend sequence $inst
      }
    }

    # ends beside the pins, the rest in equal shares, and the links
    set planned [scan_plan_chains $block $sequence $ranks $first $count]
    set crossings 0
    set later 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      set members [lindex $planned $chain]
      set net [dict get $first_nets $index]
      set previous ""
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
          incr crossings
          if {[dict get $leaf_arrival $leaf] > [dict get $leaf_arrival $previous]} { incr later }
        }
        set previous $leaf
        set net [scan_output_net $block $inst]
      }
      set tail [dict get $last_pins $index]
      $tail disconnect
      $tail connect $net
      puts [scan_chain_line $block $index $port $members]
    }
    puts "scan: $port chains restitched, [llength $sequence] flops on [dict size [dict get $leaves $port]] leaves, $crossings links between leaves, $later of them into a later leaf"
  }

  # remove the buffers and nets left driving nothing
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master] || [string match clk* [$inst getName]] || [$inst isDoNotTouch]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  foreach net [$block getNets] {
    if {[string match scan_* [$net getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  puts "scan: $removed buffers left without loads removed"

  scan_check_chains $block $first_nets $last_pins
}
