# Stage start: kit, design and constraints

set stage    $::env(STAGE)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set stages   {floorplan place cts route eco final}
puts "flow: $stage started"

# kit views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }

# design: the netlist for the floorplan, else the previous stage's database
if {$stage eq "floorplan"} {
  read_verilog $build/synth.v
  link_design $::env(DESIGN)
} else {
  set previous [lindex $stages [expr {[lsearch $stages $stage] - 1}]]
  read_db $build/$previous.odb
  puts "flow: read $build/$previous.odb"
}

# constraints
# Leave scan_en open so that shift paths get hold repair along with the rest.
set ::scan_free 1
read_sdc $::env(SDC_FUNC)
# Time no path from scan_en itself: it is held constant in every mode that sign-off times.
set_false_path -from [get_ports scan_en]
# Buffer every net of more than 24 loads, so that no lane register drives more after routing.
set_max_fanout 24 [current_design]
source $platform/setRC.tcl

# cells that repair may not use
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SLVT_DONT_USE)]

# Split a list of {object x y} into groups of at most limit by halving it along its longer side.
proc place_groups {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [place_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [place_groups [lrange $sorted $half end] $limit]]
}

# Setup repair may swap SLVT cells in, and only it: it touches failing paths alone, so the
# SLVT share stays with the paths that need it. Hold and electrical repair keep to LVT.
proc repair_setup {args} {
  set flavors L
  if {$::env(SLVT_SETUP_REPAIR) && $::env(SLVT_DONT_USE) ne ""} {
    unset_dont_use $::env(SLVT_DONT_USE)
    set_dont_use $::env(DONT_USE_CELLS)
    lappend flavors SL
  }
  # Let setup repair size scan flops up, which the list bars with every SDF cell: a register that
  # heads a wide operand fanout is otherwise an x1 flop with an 80 ps output slew.
  foreach flavor $flavors {
    unset_dont_use [lmap drive {2 3 4} { string cat SDFHx $drive _ASAP7_75t_ $flavor }]
  }
  repair_timing -setup {*}$args
  set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SLVT_DONT_USE)]
}

# Hold repair may use the kit's delay cells, which the list above bars with the other thin cells:
# one delay cell replaces a string of buffers on a link that lacks a few tens of ps.
# The weakest of them can't drive a macro's pins, so electrical repair follows.
proc repair_hold {margin {setup_margin 0}} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
  repair_design
  set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SLVT_DONT_USE)]
}

# Read the constraints again once the clock wires have parasitics, and then the parasitics again
# for the loads that the constraints set. The port budgets take their reference register at the
# mean clock arrival when the constraints are read, and sign-off reads its SPEF first.
# Read over bare clock wires, they gave the flow other port budgets than sign-off.
proc read_constraints_over {load_parasitics} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  uplevel #0 $load_parasitics
}

if {[file exists $::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
