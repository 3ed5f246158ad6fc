# Clock insertion delay and skew

set build  $::env(BUILD_DIR)
set stage  $::env(CHECK_STAGE)
set report $::env(CLOCK_REPORT)
# limit on the gap between the two trees' mean insertion delay, in ps (R7)
set tree_gap_limit 20.0
set corners {ss tt ff}

# kit views and the stage's database
puts "clocks: $stage database, corners $corners"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
define_corners {*}$corners
foreach corner $corners variable {SLOW_LIBS TYPICAL_LIBS FAST_LIBS} {
  foreach lib $::env($variable) { read_liberty -corner $corner $lib }
}
read_db $build/$stage.odb

# propagated clocks through the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics: SPEF where given, extraction of routed wires, else placement estimates
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    puts "clocks: FAIL, $::env(CLOCK_SPEF) can't be read"
    exit 1
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF [file tail $::env(CLOCK_SPEF)]"
} elseif {[lsearch -exact [lmap net [[ord::get_db_block] getNets] { expr {[$net getWire] ne "NULL"} }] 1] >= 0} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clocks: parasitics $parasitics"

# insertion delay of the rising edge at each flop's clock pin, midway between early and late
# Macros and clock gates are left out, so the figures are those of the register trees.
proc flop_latencies {clock corner} {
  set head "($clock ^) r "
  set period_start [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "clocks: no arrival of $clock at [get_full_name $pin]"
    }
    lappend found [expr {($early + $late) / 2.0 - $period_start}]
  }
  return $found
}

set failures 0
set rows {}
set handle [open $report w]
puts $handle [format "%-8s %-4s %7s %9s %9s %9s %9s" clock corner flops "mean ps" "min ps" "max ps" "skew ps"]
foreach corner $corners {
  set means {}
  foreach clock {clk cfg_clk} {
    set times [flop_latencies $clock $corner]
    if {[llength $times] == 0} {
      puts "clocks: FAIL, no flop on $clock at $corner"
      exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set means $clock $mean
    set line [format "%-8s %-4s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $times] $mean $low $high [expr {$high - $low}]]
    puts $handle $line
    puts "clocks: $line"
  }
  set gap [expr {abs([dict get $means clk] - [dict get $means cfg_clk])}]
  set ok [expr {$gap <= $tree_gap_limit}]
  if {!$ok} { incr failures }
  lappend rows [format "%-4s tree gap %5.1f ps, limit %.0f ps: %s" $corner $gap $tree_gap_limit [expr {$ok ? "pass" : "FAIL"}]]
}
puts $handle ""
foreach row $rows {
  puts $handle $row
  puts "clocks: $row"
}

# the tool's own skew report for comparison, clock gates and macros included
puts $handle ""
close $handle
foreach corner $corners {
  with_output_to_variable text [list report_clock_skew -scene $corner -digits 1]
  set handle [open $report a]
  puts $handle "report_clock_skew, $corner corner"
  puts $handle $text
  close $handle
}
puts "clocks: wrote $report"

if {$failures} {
  puts "clocks: FAIL, the two trees' mean insertion delays differ by more than $tree_gap_limit ps at $failures corners"
  exit 1
}
puts "clocks: PASS, clk and cfg_clk within $tree_gap_limit ps at every corner"
