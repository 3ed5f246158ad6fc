# TPMI selector synthesis

set top        $::env(DESIGN)
set out        $::env(SYNTH_NETLIST)
set threads    $::env(THREADS)

set_thread_count $threads

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }
set_dont_use $::env(DONT_USE_CELLS)

# registers as written, so that the layout pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} { lappend parameters -parameter LANES=$::env(LANES) }
read_rtl -top $top -include rtl {*}$parameters {*}$::env(RTL_FILES)

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

# keep the revision field's tie cells, both of each pair, so that the constant stays a net
set ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
puts "synth: [llength $ties] instantiated tie cells kept"
if {[llength $ties]} { set_dont_touch $ties }

synthesize -effort $::env(SYNTH_EFFORT)

report_results
report_cell_usage > $::env(SYNTH_REPORT_DIR)/synth_cells.rpt
report_design_area > $::env(SYNTH_REPORT_DIR)/synth_area.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORT_DIR)/synth_paths.rpt
write_netlist $out
puts "synth: wrote $out"
