# Stage end: database, DEF and timing summary

proc report_stage_timing {name} {
  set reports $::env(BUILD_DIR)/reports
  foreach corner {slow fast} {
    puts [format "flow: %s %s corner: setup %.1f ps, hold %.1f ps" $name $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_wns > $reports/$name.wns.rpt
  report_tns >> $reports/$name.wns.rpt
  report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded -fields {slew cap input fanout} > $reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded > $reports/$name.hold.rpt
  report_design_area
  report_slvt_share
}

# share of standard cells in SLVT, fill, taps and decap aside
proc report_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    foreach pattern $::env(SLVT_DONT_USE) {
      if {[string match $pattern [$master getName]]} { incr slvt; break }
    }
  }
  puts [format "flow: %d of %d cells SLVT (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
}

proc save_stage {name} {
  set build $::env(BUILD_DIR)
  write_db $build/$name.odb.tmp
  write_def $build/$name.def
  file rename -force $build/$name.odb.tmp $build/$name.odb
  puts "flow: wrote $build/$name.odb and $build/$name.def"
}

# Extract a stage's DEF in a session of its own, with the extractor and settings that sign-off uses.
# A failed extraction takes the stage's database with it, so that make runs the stage again rather
# than let the next stage read an older SPEF.
proc extract_stage {name} {
  set build $::env(BUILD_DIR)
  set ::env(EXTRACT_DEF) $build/$name.def
  set ::env(EXTRACT_SPEF) $build/$name.spef
  file delete -force $build/$name.spef
  if {[catch {exec {*}$::env(EXTRACT_RUN) flow/extract.tcl >@ stdout 2>@ stderr} message] || ![file exists $build/$name.spef]} {
    file delete -force $build/$name.odb
    error "flow: no parasitics extracted from $build/$name.def: $message"
  }
}
