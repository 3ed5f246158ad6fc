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

# the port that clocks a pin, through clock gates, buffers and inverters
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate; break } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} { set iterm $next; break }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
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

# Stitch the chains by location: the cfg_clk flops form the last chain, the clk flops share the others.
proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set band [ord::microns_to_dbu 5.4]

  # flops by clock port
  set flops [dict create clk {} cfg_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} { error "scan: [$inst getName] is clocked from '$port'" }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    # serpentine order: bands from the bottom, alternate bands right to left
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $port [list $row $key $inst]
  }

  set plan [list clk [expr {$chains - 1}] 0 cfg_clk 1 [expr {$chains - 1}]]
  foreach {port count first} $plan {
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $port]]]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      set from [expr {$chain * $total / $count}]
      set to [expr {($chain + 1) * $total / $count - 1}]
      set members [lmap entry [lrange $ordered $from $to] { lindex $entry 2 }]

      # scan_in to the first flop, each flop to the next
      set in_port [$block findBTerm "scan_in\[$index\]"]
      set net [$in_port getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $in_port connect $net
      }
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
      puts "scan: chain $index on $port, [llength $members] flops"
    }
  }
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
# buffers; links within a leaf do not.
proc scan_restitch_by_leaf {} {
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set band [ord::microns_to_dbu 10.8]

  # flops by clock port and leaf net
  set leaves [dict create clk [dict create] cfg_clk [dict create]]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    set port [scan_clock_port $clock]
    if {![dict exists $leaves $port]} { error "scan: [$inst getName] is clocked from '$port'" }
    dict with leaves { dict lappend $port [[$clock getNet] getName] $inst }
  }

  set plan [list clk [expr {$chains - 1}] 0 cfg_clk 1 [expr {$chains - 1}]]
  set heads {}
  set tails {}
  foreach {port count first} $plan {
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      dict set heads $index [scan_head_net [$block findBTerm "scan_in\[$index\]"]]
      dict set tails $index [scan_tail_pin [$block findBTerm "scan_out\[$index\]"]]
    }
  }

  # unhook every SI pin
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect }
  }

  foreach {port count first} $plan {
    # leaves in serpentine order of their centres, bands from the bottom
    set order {}
    dict for {leaf members} [dict get $leaves $port] {
      set sum_x 0
      set sum_y 0
      foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set row [expr {$y / $band}]
      lappend order [list $row [expr {$row % 2 ? -$x : $x}] $members]
    }
    set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]

    # flops of each leaf nearest first, starting beside the last flop of the leaf before
    set sequence {}
    set last_x 0
    set last_y 0
    foreach entry $order {
      set left [lindex $entry 2]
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

    # cut the sequence into chains of equal length and link them
    set total [llength $sequence]
    set crossings 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      set from [expr {$chain * $total / $count}]
      set to [expr {($chain + 1) * $total / $count - 1}]
      set net [dict get $heads $index]
      set previous ""
      foreach inst [lrange $sequence $from $to] {
        [$inst findITerm SI] connect $net
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr crossings }
        set previous $leaf
        set net [scan_output_net $block $inst]
      }
      set tail [dict get $tails $index]
      $tail disconnect
      $tail connect $net
    }
    puts "scan: $port chains restitched, $total flops on [dict size [dict get $leaves $port]] leaves, $crossings links between leaves"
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
}
