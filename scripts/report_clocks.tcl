# Clock insertion delay and skew

set build  $::env(BUILD_DIR)
set stage  $::env(CHECK_STAGE)
set report $::env(CLOCK_REPORT)
# limit on the gap between the two trees' mean insertion delay, in ps (R7)
set tree_gap_limit 20.0
# limit on the slew at any clock pin at the typical corner, and on the distance of each SRAM clock
# pin's arrival from the mean arrival of the registers that drive the SRAM, at SS, in ps
set pin_slew_limit 60.0
set sram_offset_limit 20.0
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

# slew at every register, clock gate and SRAM clock pin, typical corner
set sram_clock_pins [get_pins -quiet {*u_macro/clk *u_macro/rclk *u_macro/wclk}]
set clock_pins {}
set named [dict create]
foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins -quiet *u_icg/CLK] $sram_clock_pins] {
  if {[dict exists $named [get_full_name $pin]]} continue
  dict set named [get_full_name $pin] 1
  lappend clock_pins $pin
}
set worst_slew 0.0
set worst_pin ""
set slow_pins 0
proc typical_slew {pin} {
  with_output_to_variable text [list report_slews -scenes tt -digits 2 $pin]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "clocks: no slew at [get_full_name $pin]"
  }
  return [expr {max($rise, $fall)}]
}
foreach pin $clock_pins {
  set slew [typical_slew $pin]
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
  if {$slew > $pin_slew_limit} {
    incr slow_pins
    puts [format "clocks: %s slew %.1f ps at tt" [get_full_name $pin] $slew]
  }
}
set handle [open $report a]
set line [format "clock pin slew at tt: %d pins, worst %.1f ps at %s, limit %.0f ps" [llength $clock_pins] $worst_slew $worst_pin $pin_slew_limit]
puts $handle $line
puts "clocks: $line"
set gate_pins [llength [get_pins -quiet *u_icg/CLK]]
puts $handle "clock gates: $gate_pins"
if {[llength $clock_pins] == 0 || $gate_pins < 16} { puts "clocks: FAIL, $gate_pins clock gates and [llength $clock_pins] clock pins found"; exit 1 }
if {$slow_pins} { incr failures }

# each SRAM clock pin against the registers that drive the SRAM's inputs, SS
proc clock_arrival {pin corner} {
  set head "(clk ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clocks: no arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
if {[llength $sram_clock_pins] != 16} { puts "clocks: FAIL, [llength $sram_clock_pins] SRAM clock pins, not 16"; exit 1 }
set far_pins 0
foreach pin $sram_clock_pins {
  set macro [file dirname [get_full_name $pin]]
  set inputs [get_pins [list $macro/*_in* $macro/*_in]]
  set launch {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} { lappend launch [clock_arrival $clock_pin ss] }
  }
  if {![llength $launch]} { puts "clocks: FAIL, no register drives $macro"; exit 1 }
  set mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  set offset [expr {[clock_arrival $pin ss] - $mean}]
  set ok [expr {abs($offset) <= $sram_offset_limit}]
  if {!$ok} { incr far_pins }
  set line [format "%-58s ss %+6.1f ps from %3d registers: %s" [get_full_name $pin] $offset [llength $launch] [expr {$ok ? "pass" : "FAIL"}]]
  puts $handle $line
  puts "clocks: $line"
}
if {$far_pins} { incr failures }
close $handle
puts "clocks: wrote $report"

if {$failures} {
  puts "clocks: FAIL, $failures of the tree gap at each corner, the clock pin slew and the SRAM clock arrivals"
  exit 1
}
puts "clocks: PASS, clk and cfg_clk within $tree_gap_limit ps at every corner, clock pins within $pin_slew_limit ps of slew, SRAM clocks within $sram_offset_limit ps of their registers"
