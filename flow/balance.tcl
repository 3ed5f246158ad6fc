# Match the two clock trees' insertion delay at the slow corner

set block [ord::get_db_block]
set tolerance 12.0
set step 24.0
for {set round 0} {$round < 6} {incr round} {
  set core [mean_clock_arrival clk slow]
  set config [mean_clock_arrival cfg_clk slow]
  puts [format "flow: mean arrival clk %.1f ps, cfg_clk %.1f ps" $core $config]
  set gap [expr {abs($core - $config)}]
  if {$gap <= $tolerance} break

  # delay the earlier clock by buffers behind its port, about one per step of the gap
  set early [expr {$core < $config ? "clk" : "cfg_clk"}]
  set count [expr {max(1, int(round($gap / $step)))}]
  for {set index 0} {$index < $count} {incr index} {
    set net [[$block findBTerm $early] getNet]
    lassign [[lindex [lmap iterm [$net getITerms] { $iterm getInst }] 0] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${early}_delay -net_name ${early}_delayed
  }
  detailed_placement
  estimate_parasitics -placement
  set step [expr {max(5.0, ($gap - abs([mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow])) / $count)}]
}
