# Clock arrivals and hold of the bank copy

set build  $::env(BUILD_DIR)
set stage  $::env(CHECK_STAGE)
set report $::env(COPY_REPORT)
set corners {slow fast}

# kit views and the stage's database
puts "copy clocks: $stage database"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
define_corners {*}$corners
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $build/$stage.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics: the stage's SPEF where it has one, else placement estimates
set spef $build/$stage.spef
if {[file readable $spef]} {
  foreach corner $corners { read_spef -corner $corner $spef }
  puts "copy clocks: parasitics from [file tail $spef]"
} else {
  estimate_parasitics -placement
  puts "copy clocks: parasitics estimated from placement"
}

# rising-edge arrival at a clock pin, midway between early and late
proc clock_arrival {pin corner} {
  set head "(clk ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "copy clocks: no arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Walk back from a data pin through buffers, inverters and delay cells to the register that drives
# it. Returns the driving instance and the hold cells passed, or an empty list where logic comes first.
proc copy_source {iterm} {
  set passed {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} { return [list $inst $passed] }
    if {![regexp {^(BUF|HB|INV)} $master]} { return {} }
    if {[string match hold* [$inst getName]]} { lappend passed $inst }
    set iterm [$inst findITerm A]
  }
  return {}
}

# copy paths: an active bank register fed by a product buffer register through buffers alone
set block [ord::get_db_block]
set rows {}
set copy_cells 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match u_search.u_pbuf.*active* $name] || [string match *active_valid* $name]} continue
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set found [copy_source [$inst findITerm D]]
  if {![llength $found]} continue
  lassign $found source passed
  if {![string match u_search.u_pbuf.* [$source getName]]} continue
  lappend rows [list $source $inst [llength $passed]]
  incr copy_cells [llength $passed]
}
if {![llength $rows]} {
  puts "copy clocks: FAIL, no copy path found"
  exit 1
}

# hold cells in the whole layout
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_cells }
}

set handle [open $report w]
puts $handle [format "%-6s %6s %9s %9s %9s %9s %9s %9s" corner paths "launch" "capture" "skew min" "skew mean" "skew max" "hold min"]
foreach corner $corners {
  set launch_sum 0.0
  set capture_sum 0.0
  set skews {}
  set worst_hold 1e9
  foreach row $rows {
    lassign $row source capture cells
    set launch_time [clock_arrival [get_pins [$source getName]/CLK] $corner]
    set capture_time [clock_arrival [get_pins [$capture getName]/CLK] $corner]
    set launch_sum [expr {$launch_sum + $launch_time}]
    set capture_sum [expr {$capture_sum + $capture_time}]
    lappend skews [expr {$capture_time - $launch_time}]
    if {$corner eq "fast"} {
      set path [find_timing_paths -to [get_pins [$capture getName]/D] -path_delay min -corner fast]
      if {[llength $path]} { set worst_hold [expr {min($worst_hold, [get_property [lindex $path 0] slack])}] }
    }
  }
  set count [llength $rows]
  set line [format "%-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9s" $corner $count \
    [expr {$launch_sum / $count}] [expr {$capture_sum / $count}] [tcl::mathfunc::min {*}$skews] \
    [expr {[tcl::mathop::+ {*}$skews] / $count}] [tcl::mathfunc::max {*}$skews] \
    [expr {$corner eq "fast" ? [format %.1f $worst_hold] : "-"}]]
  puts $handle $line
  puts "copy clocks: $line"
}
puts $handle ""
puts $handle "arrivals in ps at the clock pins; skew is capture less launch"
puts $handle "hold cells on copy paths: $copy_cells, in the layout: $hold_cells"
close $handle
puts "copy clocks: hold cells on copy paths $copy_cells, in the layout $hold_cells"
puts "copy clocks: wrote $report"
