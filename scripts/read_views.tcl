# Port timing from the views or the layout

set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set views $build/views
set out $::env(ARCS_DIR)
file mkdir $out
puts "read views: $source at the $corner corner"

read_lef $::env(TECH_LEF)
set failures 0

if {$source eq "views"} {
  # read the abstract and the timing model
  read_lef $::env(VIEW_LEF)
  set model [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views/tpmi_sel_$corner.lib"}]
  read_liberty $model
  set master [[ord::get_db] findMaster tpmi_sel]
  if {$master eq "NULL"} {
    puts "read views: FAIL no macro tpmi_sel in $::env(VIEW_LEF)"
    exit 1
  }

  # top with the block as its one instance, each pin on a port of its own name
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    dict set widths $name [expr {max($bit, [dict exists $widths $name] ? [dict get $widths $name] : -1)}]
  }
  set top [open $out/views_top.v w]
  puts $top "module views_top ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width >= 0 ? "\[$width:0\] " : ""}]
    puts $top "  [dict get $directions $name] $range$name;"
  }
  puts $top "  tpmi_sel u_block ([join [lmap name [dict keys $widths] {string cat ".$name" "($name)"}] {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $out/views_top.v
  link_design views_top

  # check that every pin of the abstract has a timing model pin
  set unmodelled {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[llength [get_lib_pins -quiet tpmi_sel/[$mterm getName]]] == 0} { lappend unmodelled [$mterm getName] }
  }
  set pins [llength [get_pins u_block/*]]
  puts [format "read views: %s linked views_top, %d block pins, %d without a timing model %s" \
    [expr {[llength $unmodelled] ? "FAIL" : "PASS"}] $pins [llength $unmodelled] [lrange $unmodelled 0 4]]
  if {[llength $unmodelled]} { incr failures }

  # clocks, loads and test controls of the mission mode, from its view
  set sdc [open $views/tpmi_sel_func.sdc]
  set kept [open $out/views_top.sdc w]
  foreach line [split [read $sdc] "\n"] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load|set_case_analysis) } $line]} {
      puts $kept $line
    }
  }
  close $sdc
  close $kept
  read_sdc $out/views_top.sdc
} else {
  # read the routed layout as the views were written from it
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
  set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib $libs { read_liberty $lib }
  read_db $build/final.odb
  read_spef $build/final.spef
  set ::clock_tree_built 1
  set ::views_without_driver 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
}

# Time every compared port from its clock's edge at the clock port, in both sessions, because the
# mission mode's budgets count from a register inside the block, which the top can't see.
set arcs {
  clk_to_res_valid     clk     output res_valid
  clk_to_ch_ready      clk     output ch_ready
  ch_valid_at_clk      clk     input  ch_valid
  ch_data_at_clk       clk     input  ch_data[*]
  cfg_clk_to_rdata     cfg_clk output s_axil_rdata[*]
  awvalid_at_cfg_clk   cfg_clk input  s_axil_awvalid
  wdata_at_cfg_clk     cfg_clk input  s_axil_wdata[*]
}
foreach {arc clock kind ports} $arcs {
  if {$kind eq "input"} {
    if {$source eq "layout"} { unset_input_delay -clock $clock [get_ports $ports] }
    set_input_delay 0 -clock $clock [get_ports $ports]
  } else {
    if {$source eq "layout"} { unset_output_delay -clock $clock [get_ports $ports] }
    set_output_delay 0 -clock $clock [get_ports $ports]
  }
}

# Report the late figures at SS and the early ones at FF. An output's figure is its arrival after
# the clock edge. An input's is its setup time (period less slack) or hold time (less the slack),
# uncertainty included.
set check [expr {$corner eq "slow" ? "max" : "min"}]
set report [open $out/arcs_${source}_$corner.txt w]
proc report_arcs {tag} {
  foreach {arc clock kind ports} $::arcs {
    set direction [expr {$kind eq "output" ? "-to" : "-from"}]
    set paths [find_timing_paths $direction [get_ports $ports] -path_delay $::check -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "read views: FAIL no path for $arc"
      incr ::failures
      continue
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set period [get_property [get_clocks $clock] period]
    if {$kind eq "output"} {
      set figure [sta::time_sta_ui [$path data_arrival_time]]
    } elseif {$::check eq "max"} {
      set figure [expr {$period - $slack}]
    } else {
      set figure [expr {-$slack}]
    }
    set endpoint [get_full_name [[$path vertex] pin]]
    puts $::report [format "%s %s %s %.2f %.2f %s" $arc $::check $tag $figure $slack $endpoint]
    puts [format "read views: %-8s %-20s %s %8.2f ps, slack %8.2f ps at %s" $tag $arc $::check $figure $slack $endpoint]
  }
}

if {$source eq "views"} {
  report_arcs model

  # The model's delay arcs leave out the block's on-chip variation and its check arcs hold it, so
  # the top is timed once more with the mode's global derating, as a top that applies it would.
  set sdc [open $views/tpmi_sel_func.sdc]
  foreach line [split [read $sdc] "\n"] {
    if {[regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} { eval $line }
  }
  close $sdc
  report_arcs derated
} else {
  report_arcs layout
}
close $report
puts "read views: wrote $out/arcs_${source}_$corner.txt"
if {$failures} { exit 1 }
