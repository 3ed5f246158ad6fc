# Flow result check

set build   $::env(BUILD_DIR)
set stage   $::env(CHECK_STAGE)
set mode    $::env(CHECK_MODE)
set sdc     $::env(CHECK_SDC)
set design  $::env(DESIGN)
set pending_file signoff/pending
set layout_checks [expr {![info exists ::env(CHECK_CONSTRAINTS_ONLY)] || !$::env(CHECK_CONSTRAINTS_ONLY)}]
set routed [expr {$stage in {route eco final}}]

set failures 0
proc result {name ok figure} {
  if {!$ok} { incr ::failures }
  puts [format "check: %-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
}
proc detail {text} { puts "check:        $text" }
proc plain_name {name} { string map {\\ ""} $name }

# kit views and the stage's database
puts "check: $stage database, $mode constraints"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $build/$stage.odb
set block [ord::get_db_block]
if {$routed} { set ::clock_tree_built 1 }

# read the constraints and keep what they warn of
utl::teeStringBegin
read_sdc $sdc
set warnings [utl::teeStringEnd]
set unmatched [lsearch -all -inline -regexp [split $warnings \n] {WARNING|ERROR|Warning|Error}]
result constraints_match [expr {[llength $unmatched] == 0}] "[llength $unmatched] warnings from [file tail $sdc]"
foreach line [lrange $unmatched 0 9] { detail $line }

# check endpoints, clocks and loops
# Missing input delays are left to sign-off, since the asynchronous resets carry set_max_delay instead.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [utl::teeStringEnd]
set findings {}
set max_delay_only {}
set unread {}
set listing ""
foreach line [split $report \n] {
  if {[string match Warning* $line]} {
    set listing [expr {[string match "*unconstrained endpoints*" $line] ? "endpoints" : "other"}]
    if {$listing eq "other"} { lappend findings $line }
  } elseif {$listing eq "endpoints" && [regexp {^\s+(\S+)} $line -> endpoint]} {
    # Accept an endpoint that a set_max_delay times, as sign-off does.
    set object [expr {[string first / $endpoint] >= 0 ? [get_pins -quiet $endpoint] : [get_ports -quiet $endpoint]}]
    if {$object ne "" && [llength [find_timing_paths -to $object -path_delay max]]} {
      lappend max_delay_only $endpoint
    } elseif {[llength [get_ports -quiet $endpoint]] && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $endpoint]]]] == 0} {
      # An input that drives nothing is an unread input, which the sign-off configuration lists with its reason.
      lappend unread $endpoint
    } else {
      lappend findings "unconstrained endpoint $endpoint"
    }
  }
}
set summary [expr {[llength $max_delay_only] ? ", [llength $max_delay_only] endpoints timed by set_max_delay alone" : ""}]
if {[llength $unread]} { append summary ", [llength $unread] unread inputs" }
result constrained [expr {[llength $findings] == 0}] \
  [expr {[llength $findings] ? "[llength $findings] problems$summary" : "no unconstrained endpoint, unclocked register or loop$summary"}]
foreach line [lrange $findings 0 9] { detail $line }

if {!$layout_checks} {
  if {$failures} { puts "check: FAILED, $failures checks failed"; exit 1 }
  puts "check: PASSED"
  exit 0
}

# macros
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set die [$block getDieArea]
set blocked {}
foreach blockage [$block getBlockages] { lappend blocked [$blockage getBBox] }
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [plain_name [$inst getName]]
  if {![$inst isPlaced]} { lappend problems "$name is not placed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "$name leaves the die"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} { lappend problems "$name is turned [$inst getOrient]" }
  foreach area $blocked {
    if {[overlaps $box $area]} { lappend problems "$name lies on a placement blockage" }
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} { lappend problems "$name overlaps [plain_name [$other getName]]" }
  }
}
set problems [lsort -unique $problems]
result macros [expr {[llength $macros] && [llength $problems] == 0}] "[llength $macros] macros, [llength $problems] problems"
foreach item [lrange $problems 0 9] { detail $item }

# legal placement of every cell
set legal [expr {![catch {check_placement -verbose} message]}]
result placement $legal [expr {$legal ? "legal" : $message}]

# supply pins of every instance on their nets
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend open_supplies "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]" }
  }
}
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  lappend supply_nets [$net getName]
  if {[llength [$net getSWires]] == 0} { lappend open_supplies "[$net getName] has no grid" }
  if {[llength [$net getBTerms]] == 0} { lappend open_supplies "[$net getName] has no pin" }
}
result supplies [expr {[llength $supply_nets] >= 2 && [llength $open_supplies] == 0}] \
  "nets [join $supply_nets {, }], [llength $open_supplies] unconnected supply pins"
foreach item [lrange $open_supplies 0 9] { detail $item }

# routes and the router's DRC report, once the stage has routed
if {$routed} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [plain_name [$net getName]] }
  }
  result routed_nets [expr {[llength $unrouted] == 0}] "[llength $unrouted] unrouted nets"
  foreach item [lrange $unrouted 0 9] { detail $item }

  # read the rule check of the stage's own database
  # The ECO reroutes after the route stage, so only the final stage's check sees the final wires.
  set drc_file $build/reports/[dict get {route route_drc.rpt eco eco_route_drc.rpt final final_drc.rpt} $stage]
  if {![file readable $drc_file]} {
    result router_drc 0 "$drc_file is missing"
  } else {
    set violations 0
    set unparsed {}
    foreach line [split [read [set handle [open $drc_file]]] \n] {
      if {[regexp {^violation type:} $line]} {
        incr violations
      } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs:|bbox = )} $line]} {
        lappend unparsed $line
      }
    }
    close $handle
    result router_drc [expr {$violations == 0 && [llength $unparsed] == 0}] \
      "$violations violations and [llength $unparsed] unparsed lines in [file tail $drc_file]"
    foreach line [lrange $unparsed 0 9] { detail $line }
  }
} else {
  puts "check: skip routed_nets and router_drc, the $stage stage has no routes"
}

# slack from the stage's own log, against the open items
proc pending_rows {file} {
  if {![file readable $file]} { return {} }
  set rows {}
  foreach line [split [read [set handle [open $file]]] \n] {
    set key [lindex [regexp -inline {^\S+} [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key]} { lappend rows $key }
  }
  close $handle
  return $rows
}
proc pending {rows name check item} {
  foreach row $rows {
    set parts [split $row :]
    if {![string match [lindex $parts 0] $name] || [lindex $parts 1] ne $check} continue
    if {[llength $parts] < 3 || [string match [join [lrange $parts 2 end] :] $item]} { return $row }
  }
  return ""
}
set rows [pending_rows $pending_file]
set log_file $build/logs/$stage.log
set slacks {}
if {[file readable $log_file]} {
  set text [read [set handle [open $log_file]]]
  close $handle
  set slacks [regexp -all -inline -- "flow: $stage (\\w+) corner: setup (\\S+) ps, hold (\\S+) ps" $text]
}
if {[llength $slacks] == 0} {
  result slack 0 "no slack summary of the $stage stage in $log_file"
} else {
  foreach {match corner setup hold} $slacks {
    foreach {kind value} [list setup $setup hold $hold] {
      set item $kind/$mode/$corner
      set row [pending $rows $design slack $item]
      set ok [expr {$value >= 0 || $row ne ""}]
      result "slack $item" $ok [format "%.1f ps%s" $value [expr {$value < 0 && $row ne "" ? ", open item $row" : ""}]]
    }
  }
}

if {$failures} {
  puts "check: FAILED, $failures checks failed"
  exit 1
}
puts "check: PASSED"
