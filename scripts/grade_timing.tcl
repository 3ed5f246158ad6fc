# Setup timing by path class

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS SDC_FUNC PLATFORM_DIR
               CORE_PERIOD TIMING_DB TIMING_SPEF TIMING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grade: set $name in the environment"
  }
}
# TIMING_SPEF=placement times a placed database with estimated wires and ideal clocks, and
# TIMING_SPEF=tree one with its clock tree built, with estimated wires and propagated clocks.
set placed [expr {$::env(TIMING_SPEF) eq "placement"}]
set estimated [expr {$placed || $::env(TIMING_SPEF) eq "tree"}]
foreach file [concat [list $::env(TIMING_DB) $::env(SDC_FUNC)] [expr {$estimated ? {} : [list $::env(TIMING_SPEF)]}]] {
  if {![file readable $file]} {
    error "grade: $file can't be read"
  }
}

# read the slow corner and the database
puts "grade: reading [file tail $::env(TIMING_DB)] at the slow corner, core period $::env(CORE_PERIOD) ps"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(TIMING_DB)

# read parasitics and constraints
# Read the SPEF before the constraints, since the port budgets take their reference register from
# the clock arrivals, and again after them, since set_load does not reach nets reduced before it.
# Sign-off reads them in the same order.
if {$placed} {
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "grade: wires estimated from placement, ideal clocks [lmap clock [all_clocks] { get_name $clock }]"
} elseif {$estimated} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "grade: wires estimated from placement, propagated clocks [lmap clock [all_clocks] { get_name $clock }]"
} else {
  read_spef $::env(TIMING_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(TIMING_SPEF)
  puts "grade: parasitics from [file tail $::env(TIMING_SPEF)], clocks [lmap clock [all_clocks] { get_name $clock }]"
}

# classes in the order of the table
set classes {
  {Gram MAC}
  {quadratic forms}
  {reciprocal}
  {rotator}
  {product buffer column terms}
  {broadcast to the lanes}
  {lane 2: bilinear forms, table read}
  {lane 3: squarer, stage 1}
  {lane 4: squarer, stage 2}
  {lane 5: shift, recode r}
  {lane 6: multiply by r, stage 1}
  {lane 7: multiply by r, stage 2}
  {lane 8: subtract, recode 1/sigma2}
  {lane 9: multiply by 1/sigma2, stage 1}
  {lane 10: multiply by 1/sigma2, stage 2}
  {lane 11: SINR shift}
  {lane 12: table segment}
  {lane 13: table read}
  {lane 14: interpolation, stage 1}
  {lane 15: interpolation, stage 2}
  {lane 15: score address}
  {lane 16: TRP sum}
  {score read-add-write}
  {argmax}
  {ports}
  {cfg_clk to clk}
  {clk to cfg_clk}
  {control and sequencer}
  {channel input and buffers}
  {other}
}

# lane stages of the pipeline controls, whose first index is the stage
set stage_classes {
  1  {broadcast to the lanes}
  2  {lane 2: bilinear forms, table read}
  3  {lane 3: squarer, stage 1}
  4  {lane 4: squarer, stage 2}
  5  {lane 5: shift, recode r}
  6  {lane 6: multiply by r, stage 1}
  7  {lane 7: multiply by r, stage 2}
  8  {lane 8: subtract, recode 1/sigma2}
  9  {lane 9: multiply by 1/sigma2, stage 1}
  10 {lane 10: multiply by 1/sigma2, stage 2}
  11 {lane 11: SINR shift}
  12 {lane 12: table segment}
  13 {lane 13: table read}
  14 {lane 14: interpolation, stage 1}
  15 {lane 15: score address}
  16 {lane 16: TRP sum}
  17 {score read-add-write}
}

# lane registers by name, below g_lane[N].u_lane
# The recoded noise reciprocals are loaded as their pair reaches stage 8, so they count there.
set lane_registers {
  {^(bank_q|mask1_q|[uv]_controls_q|[uv]_(re|im)_q|qd1_q|r2_(mant|exp)_q|n[12]_(mant|exp)_q)[\[$]}
    {broadcast to the lanes}
  {^(x[12]_(re|im)_q|qd2_q|r1_(mant|exp)_q|qd1_stage2_q|r2_(mant|exp)_stage2_q)[\[$]}
    {lane 2: bilinear forms, table read}
  {^u_trp[12]\.u_magnitude\.(re|im)_(sum|carry)_q\[}   {lane 3: squarer, stage 1}
  {^u_trp[12]\.u_magnitude\.magnitude\[}               {lane 4: squarer, stage 2}
  {^u_trp[12]\.(limited_q|mant_(one|two|negate)_q)\[}  {lane 5: shift, recode r}
  {^u_trp[12]\.u_interference\.(sum|carry)_q\[}        {lane 6: multiply by r, stage 1}
  {^u_trp[12]\.u_interference\.product\[}              {lane 7: multiply by r, stage 2}
  {^(u_trp[12]\.num_q|n[12]_(one|two|negate|active_exp)_q)\[}
    {lane 8: subtract, recode 1/sigma2}
  {^u_trp[12]\.u_scale\.(sum|carry)_q\[}               {lane 9: multiply by 1/sigma2, stage 1}
  {^u_trp[12]\.u_scale\.product\[}                     {lane 10: multiply by 1/sigma2, stage 2}
  {^u_trp[12]\.sinr_q\[}                               {lane 11: SINR shift}
  {^u_trp[12]\.(zero_q|index_q|fraction_q)[\[$]}       {lane 12: table segment}
  {^u_trp[12]\.(delta_(one|two|negate)_q|fraction_13)\[}
    {lane 13: table read}
  {^u_trp[12]\.u_interpolate\.(sum|carry)_q\[}         {lane 14: interpolation, stage 1}
  {^u_trp[12]\.(u_interpolate\.product|base)\[}        {lane 15: interpolation, stage 2}
  {^score_q\[}                                         {lane 16: TRP sum}
  {^(sum_q\[|g_acc\[\d+\]\.(mask_q\[|low_first_q|high_first_q))}
    {score read-add-write}
  {^u_argmax\.}                                        {argmax}
}

# units by endpoint, after the lanes
# The product buffer's issue counter, pair registers and bank copy gates count as control.
set unit_registers {
  {^u_search\.u_gram\.(u_mac\.|gram_(diag|off_re|off_im)\[|g_gram\[)}  {Gram MAC}
  {^u_search\.(u_gram\.u_form_[id]\.|u_pbuf\.u_form_d1\.)}            {quadratic forms}
  {^u_search\.u_recip\.}                                             {reciprocal}
  {^u_search\.u_gram\.u_store\.u_rot\.}                              {rotator}
  {^u_search\.u_pbuf\.u_columns\.}                                   {product buffer column terms}
  {^(u_chan_in\.|g_chan_buf\[|buf_rd_bank_q|u_search\.u_gram\.u_store\.)}
    {channel input and buffers}
  {^(u_search\.|u_axil\.|u_result\.|u_counters\.|u_rst_sync_|g_lane\[\d+\]\.u_lane\.(reset_q|u_clock_gate\.))}
    {control and sequencer}
}

proc instance_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  get_full_name [get_property $pin instance]
}

# class of a path from its two ends, first match wins
proc path_class {start end launch capture} {
  global stage_classes lane_registers unit_registers
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return ports
  }
  if {$launch ne "" && $launch ne $capture} {
    return "$launch to $capture"
  }
  set from [instance_name $start]
  set to [instance_name $end]

  # match score macro ends
  if {[regexp {\.u_ram\.u_macro$} $from] || [regexp {\.u_ram\.u_macro$} $to]} {
    return "score read-add-write"
  }

  # match broadcasts and table loads
  set broadcast {^u_search\.(u_pbuf\.(bc_|u_columns\.[uv]_(re|im)\[|u_form_d1\.form\[)|u_loader\.lt_)}
  if {([regexp $broadcast $from] && [regexp {^g_lane\[} $to]) || [regexp {^g_lane\[\d+\]\.u_lane\.u_table\.} $to]} {
    return "broadcast to the lanes"
  }

  # match lane maxima into the results
  if {[regexp {^g_lane\[\d+\]\.u_lane\.u_argmax\.} $from]} {
    return argmax
  }

  # match lane stages
  if {[regexp {^g_lane\[\d+\]\.u_lane\.(.*)$} $to -> local]} {
    set controls {^(valid_q|w1_q|j_q|last_sb_q|ue_last_q|allowed_q|first_sb_q|ue_first_q|word_q|half_q|macro_q}
    append controls {|u_trp[12]\.(mant_q|exp_q|desired_q|noise_exp_q|base_q))\[(\d+)\]}
    if {[regexp $controls $local -> - - stage]} {
      return [dict get $stage_classes $stage]
    }
    foreach {pattern class} $lane_registers {
      if {[regexp $pattern $local]} {
        return $class
      }
    }
  }

  # match units
  if {[regexp {^u_search\.u_gram\.u_store\.u_rot\.} $from]} {
    return rotator
  }
  foreach {pattern class} $unit_registers {
    if {[regexp $pattern $to]} {
      return $class
    }
  }
  return other
}

# find the worst path to each endpoint
set margin 60.0
puts "grade: finding setup endpoints below +$margin ps"
set path_ends {}
set found [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
foreach path_end $found {
  if {[get_property $path_end slack] < $margin} {
    lappend path_ends $path_end
  }
}
puts "grade: [llength $path_ends] endpoints below +$margin ps"

# write the endpoints with their class
set out $::env(TIMING_OUT)
file mkdir $out/paths
set handle [open $out/endpoints.tsv w]
puts $handle [join {endpoint startpoint launch capture slack_ps class} \t]
set worst [dict create]
set failing 0
set total 0.0
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch [get_property $path_end startpoint_clock]
  set launch [expr {$launch eq "" ? "" : [get_name $launch]}]
  set capture [get_property $path_end endpoint_clock]
  set capture [expr {$capture eq "" ? "" : [get_name $capture]}]
  set slack [get_property $path_end slack]
  set class [path_class $start $end $launch $capture]
  if {$class ni $classes} {
    error "grade: [get_full_name $end] got class '$class', which is not in the list"
  }
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  if {![dict exists $worst $class]} {
    dict set worst $class $path_end
  }
  puts $handle [join [list [get_full_name $end] [get_full_name $start] \
    [expr {$launch eq "" ? "-" : $launch}] [expr {$capture eq "" ? "-" : $capture}] \
    [format %.4f $slack] $class] \t]
}
close $handle
puts [format "grade: %d endpoints fail, total %.1f ps, wrote %s" $failing $total $out/endpoints.tsv]

# Compare the listed total with the timer's, so that a search cut short fails.
if {abs($total - [total_negative_slack -max]) > 0.01} {
  error [format "grade: the listed endpoints add up to %.3f ps, the timer's total is %.3f ps" \
    $total [total_negative_slack -max]]
}

# write the worst path of each class
set handle [open $out/classes.tsv w]
puts $handle [join {class report points} \t]
foreach class $classes {
  if {![dict exists $worst $class]} {
    puts $handle [join [list $class - -] \t]
    continue
  }
  set path_end [dict get $worst $class]
  set end [get_property $path_end endpoint]
  set file [string trim [regsub -all {[^a-z0-9]+} [string tolower $class] _] _]
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    -to $end > $out/paths/$file.rpt
  set points [open $out/paths/$file.points w]
  puts $points [join {pin arrival_ps} \t]
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    puts $points [join [list $pin [format %.4f [get_property $point arrival]]] \t]
  }
  close $points
  puts $handle [join [list $class paths/$file.rpt paths/$file.points] \t]
  puts [format "grade: %-40s %+8.1f ps at %s" $class [get_property $path_end slack] [get_full_name $end]]
}
close $handle
puts "grade: wrote $out/classes.tsv and the worst paths under $out/paths"
