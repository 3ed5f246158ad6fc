# Load count of the lane pipeline registers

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
proc is_repeater {master} { regexp {^(BUF|HB|INV|CKINV)} $master }

# loads on an output net: input pins and output ports
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

# whether a net reaches a lane cell, through repeaters
proc reaches_lane {net} {
  set queue [list $net]
  for {set depth 0} {[llength $queue] && $depth < 8} {incr depth} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match g_lane* [plain_name [$inst getName]]]} { return 1 }
        if {[is_repeater [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set queue $next
  }
  return 0
}

# lane registers, and the product buffer's registers that feed the lanes
set checked 0
set broadcast 0
set over {}
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_register $master]} continue
  set name [plain_name [$inst getName]]
  set in_lane [regexp {^g_lane\[\d+\]\.u_lane\.} $name]
  set in_buffer [string match u_search.u_pbuf.* $name]
  if {!$in_lane && !$in_buffer} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {$in_buffer} {
      if {![reaches_lane $net]} continue
      incr broadcast
    }
    incr checked
    set count [loads $net]
    if {$count > $worst} {
      set worst $count
      set worst_name $name
    }
    if {$count > $limit} { lappend over [list $count $name] }
  }
}
if {$checked == 0} {
  puts "fanout: FAIL, no lane register found in the $stage database"
  exit 1
}
puts "fanout: $checked registers, $broadcast of them broadcast registers of the product buffer"
puts "fanout: most loads $worst on $worst_name, limit $limit"
foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 19] {
  puts [format "fanout:   %4d loads on %s" {*}$entry]
}
if {[llength $over]} {
  puts "fanout: FAIL, [llength $over] registers drive more than $limit loads"
  exit 1
}
puts "fanout: PASS"
