# DEF of a stage without its signal wires

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_db $::env(BUILD_DIR)/$::env(CHECK_STAGE).odb

set removed 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
write_def $::env(UNROUTED_DEF)
puts "utilization: wrote $::env(UNROUTED_DEF) without the wires of $removed nets"
