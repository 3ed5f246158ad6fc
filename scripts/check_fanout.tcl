# Load count of the lane pipeline and broadcast registers

set build $::env(BUILD_DIR)
set stage $::env(CHECK_STAGE)
set limit 24

puts "fanout: reading the $stage database"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_db $build/$stage.odb
set block [ord::get_db_block]

proc plain_name {name} { string map {\\ ""} $name }
proc is_register {master} { regexp {^(SDF|DFF|ASYNC_DFF)} $master }

# loads on an output net: input pins and output ports
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

# Follow a net through logic, never through a register, a macro or a scan pin, and tell whether it
# reaches a lane cell in the same cycle.
proc reaches_lane {net} {
  set seen [dict create $net 1]
  set queue [list $net]
  for {set depth 0} {[llength $queue] && $depth < 24} {incr depth} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} continue
        set inst [$iterm getInst]
        if {[string match g_lane* [plain_name [$inst getName]]]} { return 1 }
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register [$master getName]]} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set fanout [$output getNet]
          if {[dict exists $seen $fanout]} continue
          dict set seen $fanout 1
          lappend next $fanout
        }
      }
    }
    set queue $next
  }
  return 0
}

# lane registers, and the product buffer's registers that drive the lanes
set over {}
foreach kind {lane broadcast} {
  set count($kind) 0
  set worst($kind) 0
  set worst_name($kind) ""
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_register $master]} continue
  set name [plain_name [$inst getName]]
  if {[regexp {^g_lane\[\d+\]\.u_lane\.} $name]} {
    set kind lane
  } elseif {[string match u_search.u_pbuf.* $name]} {
    set kind broadcast
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {$kind eq "broadcast" && ![reaches_lane $net]} continue
    incr count($kind)
    set loads [loads $net]
    if {$loads > $worst($kind)} {
      set worst($kind) $loads
      set worst_name($kind) $name
    }
    if {$loads > $limit} { lappend over [list $loads $name] }
  }
}

# report
foreach kind {lane broadcast} {
  if {$count($kind) == 0} {
    puts "fanout: FAIL, no $kind register found in the $stage database"
    exit 1
  }
  puts [format "fanout: %5d %-9s registers, most loads %3d on %s" $count($kind) $kind $worst($kind) $worst_name($kind)]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 19] {
  puts [format "fanout:   %4d loads on %s" {*}$entry]
}
if {[llength $over]} {
  puts "fanout: FAIL, [llength $over] registers drive more than $limit loads"
  exit 1
}
puts "fanout: PASS, no lane or broadcast register drives more than $limit loads"
