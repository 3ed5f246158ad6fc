# TPMI selector extraction of a stage's DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Give the cut layers the kit's via resistances (kilohms in the RC settings, ohms here), which the
# technology leaves at zero. Sign-off extracts with them.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set tech [ord::get_db_tech]
while {[gets $settings line] >= 0} {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

# extract with the rules' only model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
