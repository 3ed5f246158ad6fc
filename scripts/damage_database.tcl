# Damaged database copies for the checks' own failure tests

set damage $::env(DAMAGE)
set output $::env(DAMAGED_DB)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_db $::env(BUILD_DIR)/$::env(CHECK_STAGE).odb
set db [ord::get_db]
set block [ord::get_db_block]
proc plain_name {name} { string map {\\ ""} $name }

# Clear the flow's dont_touch marks on the spares and the revision field, which the damage may hit.
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

switch $damage {
  slvt {
    # swap every second LVT logic cell for its SLVT twin
    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
      if {[incr index] % 2} continue
      set twin [$db findMaster [string range $name 0 end-1]SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
    }
    puts "damage: $swapped cells swapped to SLVT"
  }
  fanout {
    # hang 30 more inverter inputs on a lane register and on a broadcast register
    set moved {}
    foreach pattern {g_lane?0?.u_lane.valid_q?5?* u_search.u_pbuf.bc_valid$*} {
      set source ""
      foreach inst [$block getInsts] {
        if {[string match $pattern [plain_name [$inst getName]]]} { set source $inst; break }
      }
      set net [[$source findITerm QN] getNet]
      set count 0
      foreach inst [$block getInsts] {
        if {$count == 30} break
        if {![string match INV* [[$inst getMaster] getName]] || [dict exists $moved $inst]} continue
        set input [$inst findITerm A]
        if {[$input getNet] eq $net} continue
        $input disconnect
        $input connect $net
        dict set moved $inst 1
        incr count
      }
      puts "damage: $count more loads on [plain_name [$source getName]]"
    }
  }
  utilization {
    # remove every fourth logic cell
    set removed 0
    set index 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
      if {[incr index] % 4} continue
      odb::dbInst_destroy $inst
      incr removed
    }
    puts "damage: $removed cells removed"
  }
  clock {
    # delay cfg_clk by eight buffers behind its port
    set bterm [$block findBTerm cfg_clk]
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [$db findMaster BUFx4_ASAP7_75t_L]
    set late [odb::dbNet_create $block damage_cfg_clk_late]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $late
    }
    for {set index 0} {$index < 8} {incr index} {
      set next [expr {$index == 7 ? $late : [odb::dbNet_create $block damage_cfg_clk_$index]}]
      set inst [odb::dbInst_create $block $buffer damage_cfg_clk_buffer_$index]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $next
      set net $next
    }
    puts "damage: eight buffers behind cfg_clk"

    # drive the first SRAM clock pin through the weakest delay cell
    set sram_buffers {}
    foreach inst [$block getInsts] {
      if {[string match clkbuf_sram* [$inst getName]]} { lappend sram_buffers [$inst getName] }
    }
    if {![llength $sram_buffers]} { puts "damage: FAIL, no SRAM clock buffer"; exit 1 }
    set sram_buffer [lindex [lsort $sram_buffers] 0]
    [$block findInst $sram_buffer] swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]
    puts "damage: $sram_buffer is an HB1xp67 delay cell"

    # put four buffers ahead of one accumulator's write clock gate
    set gate [$block findInst {g_lane\[0\].u_lane.g_acc\[0\].u_ram.u_write_gate.u_icg}]
    if {$gate eq "NULL"} { puts "damage: FAIL, no write clock gate"; exit 1 }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < 4} {incr index} {
      set next [odb::dbNet_create $block damage_sram_clk_$index]
      set inst [odb::dbInst_create $block $buffer damage_sram_clk_buffer_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $next
      set net $next
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts "damage: four buffers ahead of [$gate getName]"
  }
  wiring {
    # shift every 20,000th logic cell by 54 nm off its routed pins, then check the rules as the final stage does
    set moved 0
    set index 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
      if {[incr index] % 20000} continue
      lassign [$inst getOrigin] x y
      $inst setOrigin [expr {$x + 54}] $y
      incr moved
    }
    puts "damage: $moved cells moved off their wires"
    drt::check_drc -output_file $::env(DAMAGED_DRC)
  }
  default {
    puts "damage: FAIL, unknown damage $damage"
    exit 1
  }
}
write_db $output
puts "damage: wrote $output"
