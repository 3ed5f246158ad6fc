# Pin placement on the left and bottom edges

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}
proc span {edge from to extent} { format "%s:%.3f-%.3f" $edge [expr {$from * $extent}] [expr {$to * $extent}] }

# hold every pin at its position in the pin map
# The map keeps the pins of the release that chip integration already holds. Without a map, the pins
# are placed afresh in the regions below.
if {$::env(PIN_MAP) ne ""} {
  set mapped {}
  set file [open $::env(PIN_MAP)]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name layer x y pin_width pin_height
    if {[$block findBTerm $name] eq "NULL"} { error "pins: $name of $::env(PIN_MAP) is no port of the design" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
    lappend mapped $name
  }
  close $file
  set ports [lmap bterm [$block getBTerms] { expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]} }]
  set missing [lmap name $ports { expr {$name in $mapped ? [continue] : $name} }]
  if {[llength $missing] > 0} { error "pins: [llength $missing] ports missing from $::env(PIN_MAP), first [lindex $missing 0]" }
  puts "pins: [llength $mapped] pins placed from $::env(PIN_MAP)"
  return
}

# clk enters at the height of the inner corner
place_pin -pin_name clk -layer M4 -location [list 0 $notch_y] -force_to_die_boundary

# channel stream on the upper half of the left edge
set_io_pin_constraint -pin_names [port_names {ch_*}] -region [span left 0.52 0.97 $height]

# AXI4-Lite below the stream
set handshake {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}
set axil_rest [lmap name [port_names {s_axil_*}] { expr {$name in $handshake ? [continue] : $name} }]
set_io_pin_constraint -pin_names $axil_rest -region [span left 0.41 0.50 $height]

# cfg_rst_n at the foot of the AXI4-Lite pins, among the handshake outputs that it gates
# Its path to them has 68 ps (reset bound less output delay), so the wires must stay short.
set_io_pin_constraint -pin_names [concat $handshake cfg_rst_n] -region [span left 0.385 0.405 $height]

# other clock and reset beside clk
set_io_pin_constraint -pin_names {cfg_clk rst_n} -region [span left 0.31 0.38 $height]

# results on the bottom edge near the middle
set_io_pin_constraint -pin_names [port_names {res_*}] -region [span bottom 0.42 0.58 $width]

# scan ports on the bottom edge, left of the results
set_io_pin_constraint -pin_names [port_names {scan_*}] -region [span bottom 0.03 0.40 $width]

# no pins on the notch edges or under the accumulators
set excluded {-exclude top:* -exclude right:*}
foreach entry $accumulators {
  set box [[lindex $entry 1] getBBox]
  lappend excluded -exclude [format "bottom:%.3f-%.3f" [expr {[$box xMin] / double($dbu) - 2}] [expr {[$box xMax] / double($dbu) + 2}]]
}
# keep bottom pins clear of the M5 straps, which run to the die edge with their via stacks
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box yMin] > 0} continue
      lappend excluded -exclude [format "bottom:%.3f-%.3f" [expr {max(0.0, [$box xMin] / double($dbu) - 0.3)}] [expr {min($width, [$box xMax] / double($dbu) + 0.3)}]]
    }
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$excluded
