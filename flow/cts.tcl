# TPMI selector clock tree

source flow/load.tcl
source flow/save.tcl
source flow/scan.tcl
set block [ord::get_db_block]

# clock wires on M5 and above
set_wire_rc -clock -layer M5

# Drop the lane regions, which have done their work in placement. Tree and repair buffers join no
# region, so inside one they would be legalized to its edge, far from their loads.
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] { $region removeInst $inst }
  odb::dbRegion_destroy $region
}

# Move each clock gate to the middle of its registers, so that its branch starts there, and each
# SRAM clock gate to the clock pin that it drives.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    } else {
      lassign [[$iterm getInst] getLocation] x y
    }
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if {$count == 0} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  puts [format "flow: %s moved to (%.1f, %.1f) among %d loads" [$inst getName] \
    [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]] $count]
}

# Put each bank copy gate right beside its fill gate, both at the middle of their registers, so
# that the two gated branches start from one place.
proc copy_gate_pairs {block} {
  set pairs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_search.u_pbuf.*_copy_gate.* $name]} continue
    set fill [$block findInst [string map {_copy_gate. _gate.} $name]]
    if {$fill eq "NULL"} { error "flow: no fill gate beside $name" }
    lappend pairs $fill $inst
  }
  return $pairs
}
set copy_pairs [copy_gate_pairs $block]
foreach {fill copy} $copy_pairs {
  lassign [$fill getLocation] fill_x fill_y
  lassign [$copy getLocation] copy_x copy_y
  set x [expr {($fill_x + $copy_x) / 2}]
  set y [expr {($fill_y + $copy_y) / 2}]
  $fill setLocation $x $y
  $copy setLocation [expr {$x + [[$fill getMaster] getWidth]}] $y
}
puts "flow: [expr {[llength $copy_pairs] / 2}] bank copy gates beside their fill gates"
detailed_placement

# Take the SRAM clock gates off the tree builder, which would give them a tree of their own clocked
# well ahead of the flops, and hang them on the register tree afterwards.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "flow: [$inst getName]/$pin is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend sram_gates $gate $iterm [$gate_clock getNet]
    $gate_clock disconnect
  }
}
puts "flow: [expr {[llength $sram_gates] / 3}] SRAM clock gates held back"

clock_tree_synthesis -max_skew 25 -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# tree cells and the root net above each
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![string match clk* [$inst getName]]} { return $net }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
    set net [$input getNet]
  }
  return $net
}
# Feed each bank copy gate from the tree net of its fill gate, so that the copy's launch and capture
# clocks share their path down to the two gates. With COPY_GATE_FEED = above it takes the net one
# buffer higher, which clocks the active bank one buffer ahead of the fill bank at every corner, so
# that the bare copy paths meet hold without delay cells.
proc remove_dead_clock_buffers {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return } }
    if {[llength [$net getBTerms]]} { return }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return }
    set inst [$driver getInst]
    if {![string match clk* [$inst getName]]} { return }
    set input [[$inst findITerm A] getNet]
    puts "flow: removed [$inst getName], which drove nothing"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}
foreach {fill copy} $copy_pairs {
  set feed [[$fill findITerm CLK] getNet]
  if {$::env(COPY_GATE_FEED) eq "above"} {
    set driver [$feed getFirstOutput]
    if {$driver ne "NULL" && [string match clk* [[$driver getInst] getName]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }
  set clock_pin [$copy findITerm CLK]
  set old [$clock_pin getNet]
  if {$old eq $feed} continue
  $clock_pin disconnect
  $clock_pin connect $feed
  remove_dead_clock_buffers $old
}
puts "flow: bank copy gates fed from the $::env(COPY_GATE_FEED) net of their fill gates"
detailed_placement

# Split the copy gates of a tree net that feeds more than four of them into groups of four or
# fewer by place, and feed each group from a copy of the net's driver placed among it, on the
# driver's own input. Fed from one buffer above their fill gates' leaves, 30 copy gates on one net,
# spread over the product buffer, saw up to 80 ps of clock slew at TT under a BUFx16f, over the 60
# ps of the clock tree table, and with groups of eight a net of seven left alone saw 60.5 ps. The
# copies keep the copy gates one buffer ahead of the fill gates.
set copy_nets [lsort -unique [lmap {fill copy} $copy_pairs { [$copy findITerm CLK] getNet }]]
foreach net $copy_nets {
  set copies [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [string match *_copy_gate.* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $copies] <= 4} continue
  set driver [[$net getFirstOutput] getInst]
  if {![string match clk* [$driver getName]]} continue
  set input [[$driver findITerm A] getNet]
  set items [lmap gate $copies { list $gate {*}[$gate getLocation] }]
  foreach group [place_groups $items 4] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
    set pins [lmap item $group { string cat [[lindex $item 0] getName] /CLK }]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [get_pins $pins] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_copy -net_name clk_copy
    set copy_buffer [[[[[lindex $group 0 0] findITerm CLK] getNet] getFirstOutput] getInst]
    [$copy_buffer findITerm A] disconnect
    [$copy_buffer findITerm A] connect $input
  }
  puts "flow: [llength $copies] copy gates on [$net getName] fed from [llength [place_groups $items 4]] copies of [$driver getName]"
}
detailed_placement

# Move each port register whose clock arrives more than PORT_SKEW_TARGET off the mean arrival of its
# clock's registers to the leaf with a sink within 15 um, on the same branch root, that arrives
# nearest the mean.
# Port budgets count from the mean arrival, which the tree builder does not know: one layout hung 15
# result registers on a leaf drawn 40 um down from a late branch, 53 ps after the mean at SS. The
# distance bounds the wire that a moved register adds to its new leaf.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc flop_arrival {inst} { get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise }
proc is_flop {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
proc port_registers {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk cfg_clk rst_n cfg_rst_n scan_en scan_mode}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set front [list $net]
      for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
              if {[[$iterm getMTerm] getName] in {D SI}} { dict set found [$inst getName] $inst }
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
              lappend next [[$inst findITerm Y] getNet]
            }
          }
        }
        set front $next
      }
    } else {
      for {set depth 0} {$depth < 6} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_flop $inst]} { dict set found [$inst getName] $inst; break }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  return [dict values $found]
}
proc leaf_sinks {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && [is_flop [$iterm getInst]] ? [$iterm getInst] : [continue]} }
}
set clock_sum [dict create]
set clock_count [dict create]
proc flop_clock {inst} {
  set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
  expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : ""}
}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set clock [flop_clock $inst]
  if {$clock eq ""} continue
  if {![dict exists $clock_sum $clock]} { dict set clock_sum $clock 0.0 }
  dict incr clock_count $clock
  dict set clock_sum $clock [expr {[dict get $clock_sum $clock] + [flop_arrival $inst]}]
}
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]]} { lappend leaf_nets [[$inst findITerm Y] getNet] }
}
set moved 0
set emptied {}
foreach register [port_registers $block] {
  set clock [flop_clock $register]
  if {$clock eq ""} continue
  set mean [expr {[dict get $clock_sum $clock] / [dict get $clock_count $clock]}]
  set offset [expr {[flop_arrival $register] - $mean}]
  if {abs($offset) <= $::env(PORT_SKEW_TARGET)} continue
  set old [[$register findITerm CLK] getNet]
  set root [tree_root $old]
  lassign [$register getLocation] x y
  set best ""
  foreach net $leaf_nets {
    if {$net eq $old || [tree_root $net] ne $root} continue
    set sinks [leaf_sinks $net]
    if {![llength $sinks] || [llength $sinks] >= $::env(CTS_CLUSTER_SIZE)} continue
    set distance [tcl::mathfunc::min {*}[lmap sink $sinks { lassign [$sink getLocation] sx sy; expr {abs($sx - $x) + abs($sy - $y)} }]]
    if {$distance > [ord::microns_to_dbu 15]} continue
    set arrival [expr {[tcl::mathop::+ {*}[lmap sink $sinks { flop_arrival $sink }]] / [llength $sinks]}]
    set error [expr {abs($arrival - $mean)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net $arrival $distance] }
  }
  if {$best eq "" || [lindex $best 0] > abs($offset) - 5.0} {
    puts [format "flow: %s %+.1f ps off the mean of %s, no nearby leaf nearer the mean" [$register getName] $offset $clock]
    continue
  }
  lassign $best error net arrival distance
  [$register findITerm CLK] disconnect
  [$register findITerm CLK] connect $net
  lappend emptied $old
  incr moved
  puts [format "flow: %s moved from %s (%+.1f ps) to %s (%+.1f ps), %.1f um from its nearest sink" \
    [$register getName] [$old getName] $offset [$net getName] [expr {$arrival - $mean}] [ord::dbu_to_microns $distance]]
}
foreach net [lsort -unique $emptied] { remove_dead_clock_buffers $net }
puts "flow: $moved port registers moved to leaves near their clock's mean arrival"

# Clock each lane's score copy (sum_q) through a buffer of its own below its leaf. The copy takes the
# sum from the accumulator's read port through the score add, and that read clock arrives about 45 ps
# after the lane's leaves, so the copy binds the read, add and write path at 626.001 ps. Its only
# load is the argmax compare, which has a cycle to itself, so the later clock costs nothing there.
set score_pins [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^g_lane\\?\[\d+\\?\]\.u_lane\.sum_q\\?\[} [$inst getName]] || ![is_flop $inst]} continue
  set clock_pin [$inst findITerm CLK]
  dict lappend score_pins [[$clock_pin getNet] getName] "[$inst getName]/CLK"
}
dict for {net pins} $score_pins {
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $pins] \
    -buffer_name clkbuf_score -net_name clk_score
  puts "flow: [llength $pins] score copy registers on $net clocked through a buffer of their own"
}
detailed_placement

# Leaves that feed clock gates sit high in the tree, with the gated subtree below them, so an
# SRAM hung on one would be clocked far ahead of the registers.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} continue
  set feeds_gate 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set feeds_gate 1 }
  }
  if {$feeds_gate} continue
  set input [[$inst findITerm A] getNet]
  lappend leaves [list [[tree_root $input] getName] $input {*}[$inst getLocation] [[$inst findITerm Y] getNet]]
}

# Feed each SRAM clock gate from MACRO_GATE_FEED levels above the leaf nearest its pin, and give its
# pin a buffer of its own. The gate and the buffer then stand in for the levels that the registers'
# branch has below that net, which puts the SRAM clock pin near the registers' arrival.
proc feed_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk* [[$driver getInst] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set sram_leaves [dict create]
foreach {gate iterm root} $sram_gates {
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf leaf_root net bx by leaf_net
    if {$leaf_root ne [$root getName]} continue
    lappend nearest [list [expr {abs($bx - $x) + abs($by - $y)}] $net $leaf_net]
  }
  if {![llength $nearest]} { error "flow: no leaf of [$root getName] for [$gate getName]" }
  set nearest [lsort -integer -index 0 $nearest]
  set feed [lindex $nearest 0 1]
  dict set sram_leaves $gate [lmap entry [lrange $nearest 0 5] { lindex $entry 2 }]
  set feed [feed_above $feed [expr {$::env(MACRO_GATE_FEED) - 1}]]
  [$gate findITerm CLK] connect $feed
  set name [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  # Each clock pin of these views loads 25 fF, so the buffer keeps the pin slew under 60 ps at the
  # typical corner, which the gate alone would not.
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $name/$pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_sram -net_name clk_sram
  puts "flow: [$gate getName] fed from [$feed getName]"
}
detailed_placement

# Move each SRAM clock gate to the tree net from which its pin arrives nearest the mean arrival of
# the registers that drive the SRAM's inputs. The accumulators' registers sit below the lane gates,
# and the channel buffers' below none, so one level above the leaf suits neither exactly, and a late
# SRAM clock costs hold cells on the data inputs that the read, add and write path then carries.
# This comes after every other edit of the tree, since moved registers and new buffers change the
# arrival of the nets that the gates hang on.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc pin_arrival {name} { get_property [sta::find_pin $name] arrival_min_rise }
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0.0 }
  return [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}
proc launch_clock_pins {macro} {
  set pins [dict create]
  set seen [dict create]
  set front {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set pins "[$inst getName]/CLK" 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
    set front $next
  }
  return [dict keys $pins]
}
# Feed each SRAM gate through a buffer of its own beside it, so that a tree net carries one buffer
# input for each gate it feeds. Eight channel buffer gates hung on one leaf saw 110.8 ps of clock
# slew at TT.
foreach {gate iterm root} $sram_gates {
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_gate -net_name clk_gate
}
detailed_placement
estimate_parasitics -placement
proc own_buffer {gate} { [[[$gate findITerm CLK] getNet] getFirstOutput] getInst }
# Note each gate's launching registers, their mean arrival and the delay from its feed to the SRAM
# pin, then take every gate's buffer off the tree. Left on its first feed while the others are
# tried, a buffer loads that net: the channel buffers' registers sped up by 21 ps once the gates
# moved away, and two channel buffer clocks then came 26 ps after them in the routed layout.
set searches {}
foreach {gate iterm root} $sram_gates {
  set macro [$iterm getInst]
  set feed_pin [[own_buffer $gate] findITerm A]
  set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
  set launch [launch_clock_pins $macro]
  if {![llength $launch]} { error "flow: no register drives [$macro getName]" }
  set below [expr {[pin_arrival $pin_name] - [net_arrival [$feed_pin getNet]]}]
  lappend searches [list $gate $root $feed_pin $pin_name $launch $below]
}
foreach search $searches { [lindex $search 2] disconnect }

# Try the nets of the branches of the six nearest leaves and those that feed the SRAM gates placed
# so far, in the order of an estimate from the arrival at each net's driver, and keep the first
# whose pin then arrives within 8 ps of the registers at SS, the corner of the clock-tree check.
# The estimate misses the wire to the gate: a channel buffer gate fed that way arrived 22 ps after
# its registers at SS.
proc feed_search {search gates_on} {
  lassign $search gate root feed_pin pin_name launch below
  set target [expr {[tcl::mathop::+ {*}[lmap name $launch { pin_arrival $name }]] / [llength $launch]}]
  set slow_target [expr {[tcl::mathop::+ {*}[lmap name $launch { get_property [sta::find_pin $name] arrival_max_rise }]] / [llength $launch]}]
  set candidates [dict create]
  foreach net [dict get $::sram_leaves $gate] {
    while {$net ne "NULL"} {
      dict set candidates $net [expr {abs([net_arrival $net] + $below - $target)}]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clk* [[$driver getInst] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  dict for {name nets} $gates_on {
    set net [lindex $nets 0]
    if {[[tree_root $net] getName] eq [$root getName]} { dict set candidates $net [expr {abs([net_arrival $net] + $below - $target)}] }
  }
  set best ""
  foreach candidate [lsort -real -index 0 [lmap {net estimate} $candidates { list $estimate $net }]] {
    set net [lindex $candidate 1]
    $feed_pin connect $net
    estimate_parasitics -placement
    set fast_error [expr {[pin_arrival $pin_name] - $target}]
    set slow_error [expr {[get_property [sta::find_pin $pin_name] arrival_max_rise] - $slow_target}]
    $feed_pin disconnect
    set error [expr {abs($slow_error)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net $fast_error $slow_error] }
    if {$error <= 8.0} break
  }
  lassign $best error net fast_error slow_error
  $feed_pin connect $net
  puts [format "flow: %s fed from %s, %+.1f ps fast and %+.1f ps slow from %d launching registers" [$gate getName] \
    [$net getName] $fast_error $slow_error [llength $launch]]
  return $net
}
proc sram_offset {search} {
  lassign $search gate root feed_pin pin_name launch below
  set slow_target [expr {[tcl::mathop::+ {*}[lmap name $launch { get_property [sta::find_pin $name] arrival_max_rise }]] / [llength $launch]}]
  return [expr {[get_property [sta::find_pin $pin_name] arrival_max_rise] - $slow_target}]
}
set gates_on [dict create]
foreach search $searches {
  set net [feed_search $search $gates_on]
  dict lappend gates_on [$net getName] $net
}

# Give a tree net that now feeds three SRAM gates' buffers or more a BUFx12, and one that feeds five
# or more a BUFx16f, for the wire to them.
dict for {name nets} $gates_on {
  if {[llength $nets] < 3} continue
  set driver [[lindex $nets 0] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set master [expr {[llength $nets] >= 5 ? "BUFx16f_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L"}]
  [$driver getInst] swapMaster [[ord::get_db] findMaster $master]
  puts "flow: [[$driver getInst] getName] drives [llength $nets] SRAM gates' buffers on $name as a $master"
}

# Search again for each gate that the later gates and drivers have moved more than 8 ps off its
# registers, with every other gate in place, until no gate moves.
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach search $searches {
    if {abs([sram_offset $search]) <= 8.0} continue
    set old [[lindex $search 2] getNet]
    [lindex $search 2] disconnect
    if {[feed_search $search $gates_on] ne $old} { incr moved }
    estimate_parasitics -placement
  }
  if {!$moved} break
}
foreach search $searches {
  puts [format "flow: %s %+.1f ps from its registers at SS" [lindex $search 3] [sram_offset $search]]
}
estimate_parasitics -placement

# restitch the chains along the clock leaves, in the order of their arrival within a window
set_propagated_clock [all_clocks]
estimate_parasitics -placement
scan_restitch_by_leaf

# propagated clocks, and port budgets from the registers' mean arrival
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_over {estimate_parasitics -placement}

# match the cfg_clk tree to the clk tree's insertion delay
source flow/balance.tcl
balance_clocks {detailed_placement; estimate_parasitics -placement}

# timing repair at both corners
repair_setup
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
foreach clock {clk cfg_clk} {
  puts [format "flow: %s mean arrival %.1f ps slow, %.1f ps fast" $clock [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
report_stage_timing cts

# The tree and the restitch have connected the spare flops: keep them from repair from here on.
source flow/spares.tcl
spare_keep [spare_instances] 1
save_stage cts
