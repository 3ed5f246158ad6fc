# Matching of the two clock trees' insertion delay

set ::balance_tolerance 10.0
set ::balance_cell BUFx4_ASAP7_75t_L

# mean arrival of clk less that of cfg_clk, at each corner
proc clock_gaps {} {
  set gaps {}
  foreach corner {slow fast} {
    dict set gaps $corner [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival cfg_clk $corner]}]
  }
  return $gaps
}

proc worst_gap {gaps} { tcl::mathfunc::max {*}[lmap gap [dict values $gaps] { expr {abs($gap)} }] }

# delay buffers right behind a clock port, port side first
proc delay_chain {clock} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match ${clock}_delay* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

# Add or remove delay buffers behind the clock ports until the trees meet within the tolerance.
# update is run after each edit to bring the timing up to date. Returns the nets whose pins changed.
proc balance_clocks {update} {
  set block [ord::get_db_block]
  set nets {}
  for {set round 0} {$round < 12} {incr round} {
    set gaps [clock_gaps]
    puts [format "flow: clk less cfg_clk mean arrival %.1f ps slow, %.1f ps fast" [dict get $gaps slow] [dict get $gaps fast]]
    set worst [worst_gap $gaps]
    if {$worst <= $::balance_tolerance} break

    # take out a delay buffer of the later clock where it has one, else delay the earlier clock
    set gap [dict get $gaps slow]
    set late [expr {$gap > 0 ? "clk" : "cfg_clk"}]
    set early [expr {$gap > 0 ? "cfg_clk" : "clk"}]
    set chain [delay_chain $late]
    if {[llength $chain]} {
      set edited $late
      set name [[lindex $chain 0] getName]
      # Name the buffer, since remove_buffers with no names strips every buffer in the design.
      remove_buffers [get_cells $name]
      puts "flow: removed $name behind $late"
    } else {
      set edited $early
      set net [[$block findBTerm $early] getNet]
      lassign [[lindex [lmap iterm [$net getITerms] { $iterm getInst }] 0] getLocation] x y
      insert_buffer -buffer_cell $::balance_cell -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${early}_delay -net_name ${early}_delayed
      puts "flow: added a delay buffer behind $early"
    }

    # note the nets at the edit
    set net [[$block findBTerm $edited] getNet]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [[$output getNet] getName] }
    }
    eval $update

    # stop where the edit overshot
    set after [worst_gap [clock_gaps]]
    if {$after >= $worst} {
      puts [format "flow: the trees stay %.1f ps apart after the last edit" $after]
      break
    }
  }
  return [lsort -unique $nets]
}
