# TPMI selector synthesis with every module kept, for cell counts by module

set top        $::env(DESIGN)
set out        $::env(SYNTH_NETLIST)
set threads    $::env(THREADS)

set_thread_count $threads

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }
set_dont_use $::env(DONT_USE_CELLS)

# registers as written, modules grouped after optimization across their borders
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# sources
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} { lappend parameters -parameter LANES=$::env(LANES) }
read_rtl -top $top -include rtl {*}$parameters {*}$::env(RTL_FILES)

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort $::env(SYNTH_EFFORT)

report_results
report_cell_usage > $::env(SYNTH_REPORT_DIR)/synth_cells_by_module.rpt
report_design_area > $::env(SYNTH_REPORT_DIR)/synth_area.rpt
write_netlist $out
