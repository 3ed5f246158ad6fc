# TPMI selector floorplan

source flow/load.tcl
source flow/save.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# instance name without the escapes that the database keeps before brackets
proc plain_name {inst} { string map {\\ ""} [$inst getName] }

proc snap {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }

# die size
# The notch (0.45 W by 0.65 H) leaves 0.7075 W H of core, which holds cells and macros at UTILIZATION.
# Flops are counted at the size of their scan twins.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} { set master [$db findMaster $twin] }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# Count the spare groups, which placement adds, as part of the netlist.
source flow/spares.tcl
set spare_area [expr {$::env(SPARE_GROUPS) * [spare_group_area]}]
set cell_area [expr {$cell_area + $spare_area}]
puts [format "floorplan: %d spare groups, %.1f um2" $::env(SPARE_GROUPS) $spare_area]
set core_area [expr {($cell_area + $macro_area) / ($::env(UTILIZATION) / 100.0)}]
set box_area [expr {$core_area / 0.7075}]
set width [expr {sqrt($box_area / $::env(ASPECT))}]
set height [expr {$width * $::env(ASPECT)}]
if {$::env(DIE_WIDTH) ne ""} { set width $::env(DIE_WIDTH) }
if {$::env(DIE_HEIGHT) ne ""} { set height $::env(DIE_HEIGHT) }

# Round the width up to the placement sites and the height to 2.16 um, where rows (0.27) and M4 tracks (0.048) meet,
# so that macros flush with the top edge have their pins on tracks.
set width [expr {ceil($width / 0.432 - 1e-6) * 0.432}]
set height [expr {ceil($height / 2.16 - 1e-6) * 2.16}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um" $cell_area $macro_area $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# neighbour's notch at the upper right
set notch_x [snap [expr {0.55 * $width}] 0.432]
set notch_y [snap [expr {0.35 * $height}] 2.16]
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
puts [format "floorplan: notch from x %.3f, y %.3f" $notch_x $notch_y]

# cut the rows short of the notch
# The row just below the notch is cut too, because the notch's blockage would take the rail on its top edge.
# The rows end four sites short of the notch, or the line-end keep-out of their M2 rails reaches its blockage.
set row_limit [expr {[lindex $notch 1] - round($row_height * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_limit} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set site [$row getSite]
  set orient [$row getOrient]
  set sites [expr {([lindex $notch 0] - [lindex $origin 0]) / [$site getWidth] - 4}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# hard placement blockage and routing blockages on every layer
# A new blockage is hard, and setSoft takes no argument, so it is not called.
odb::dbBlockage_create $block {*}$notch
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}$notch
}

# macros
# Macros go on a 0.432 um grid in x, where sites (0.054) and the M3 and M5 tracks (0.036, 0.048) meet,
# at an offset from it that gave the router clean access to the densely packed macro pins.
set macro_pitch 0.432
set ram_phase 0.324
set accumulator_phase 0.27
set halo $::env(MACRO_HALO)
set channel $::env(SRAM_CHANNEL)
set rams [lsearch -all -inline -regexp [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] {^fakeram_256x64 }]
set accumulators [lsearch -all -inline -regexp [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] {^fakeregfile_128x64 }]
set lanes [llength [lsort -unique [lmap entry $accumulators { regexp -inline {g_lane\[\d+\]} [plain_name [lindex $entry 1]] }]]]
set column_width [expr {$width / $lanes}]
puts "floorplan: [llength $rams] channel buffers, [llength $accumulators] accumulators in $lanes lanes"

# channel buffers: two rows of four under the top edge, the two banks of a channel facing over a shared channel
foreach entry $rams {
  set inst [lindex $entry 1]
  set name [$inst getName]
  set plain [plain_name $inst]
  set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  regexp {g_chan_buf\[(\d+)\]} $plain -> channel_index
  regexp {g_bank\[(\d+)\]} $plain -> bank
  set row [expr {$channel_index / 2}]
  set pair [expr {$channel_index % 2}]
  set row_width [expr {4 * $macro_width + 2 * $channel + 2 * $halo}]
  set left [expr {$notch_x - $halo - $row_width}]
  if {$left < 0} { error [format "floorplan: the channel buffers need %.1f um beside the notch, the die gives %.1f" [expr {$row_width + $halo}] $notch_x] }
  set x [expr {$left + $pair * (2 * $macro_width + $channel + 2 * $halo) + $bank * ($macro_width + $channel)}]
  set y [expr {$height - ($row + 1) * $macro_height - $row * 2 * $halo}]
  place_macro -macro_name $name -location [list [expr {[snap $x $macro_pitch] + $ram_phase}] [snap $y 0.048]] -orientation [expr {$bank == 0 ? "MY" : "R0"}]
}

# accumulators: on the bottom edge of their lane's column, pins towards the middle of the column
foreach entry $accumulators {
  set inst [lindex $entry 1]
  set name [$inst getName]
  set plain [plain_name $inst]
  set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  regexp {g_lane\[(\d+)\]} $plain -> lane
  regexp {g_acc\[(\d+)\]} $plain -> half
  set x [expr {($lane + 0.5) * $column_width + $half * ($macro_width + 2 * $halo + 14.0)}]
  place_macro -macro_name $name -location [list [expr {[snap $x $macro_pitch] + $accumulator_phase}] 0] -orientation R0
}
foreach entry [concat $rams $accumulators] { [lindex $entry 1] setPlacementStatus FIRM }

# taps and end caps; rows beside macros keep the halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# power grid
source flow/pdn.tcl

# pins
source flow/pins.tcl

# scan flops
scan_swap_flops
global_connect

# lane columns in the bottom strip
source flow/lanes.tcl

report_design_area
save_stage floorplan
