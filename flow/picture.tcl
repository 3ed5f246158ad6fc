# Picture of a stage's layout

set build $::env(BUILD_DIR)
set stage $::env(PICTURE_STAGE)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $build/$stage.def

# whole die, cells and macros without the grid
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.12 {*}$options $build/reports/$stage.png
puts "picture: wrote $build/reports/$stage.png"

# power grid alone
set options {}
foreach control {Nets/Signal Nets/Clock} { lappend options -display_option [list $control false] }
save_image -resolution 0.12 {*}$options $build/reports/$stage.grid.png
puts "picture: wrote $build/reports/$stage.grid.png"
