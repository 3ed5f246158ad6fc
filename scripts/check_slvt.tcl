# SLVT share of the standard cells

set build $::env(BUILD_DIR)
set stage $::env(CHECK_STAGE)
set limit 28.0

puts "slvt: reading the $stage database"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_db $build/$stage.odb

# Count logic cells only: macros, taps, fill and decap carry no logic and would dilute the share.
set logic 0
set slvt 0
set physical 0
set physical_slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set flavor_slvt [string match *_ASAP7_75t_SL $name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    incr physical
    incr physical_slvt $flavor_slvt
  } else {
    incr logic
    incr slvt $flavor_slvt
  }
}
if {$logic == 0} {
  puts "slvt: FAIL, no standard cells in the $stage database"
  exit 1
}
set share [expr {100.0 * $slvt / $logic}]
set share_all [expr {100.0 * ($slvt + $physical_slvt) / ($logic + $physical)}]
puts [format "slvt: %d of %d logic cells are SLVT (%.2f%%), limit %.0f%%" $slvt $logic $share $limit]
puts [format "slvt: with %d tap, fill and decap cells counted too, %.2f%%" $physical $share_all]

if {$share > $limit} {
  puts "slvt: FAIL, SLVT share [format %.2f $share]% is over $limit%"
  exit 1
}
puts "slvt: PASS"
