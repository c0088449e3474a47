source [file join $::env(FLOW_DIR) common summary.tcl]
source [file join $::env(FLOW_DIR) common clock_cells.tcl]
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]

# leaf nets of the tree outside the clock gates, in the clock's polarity
set leaves {}
set pending [list [list $root 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[string match SDFH* $master]} {
      incr registers
    }
  }
  if {$registers && !$inverted} {
    lappend leaves $net
  }
}

# Each SRAM clock pin gets a buffer of its own beside the nearest leaf
# buffer, driven from that buffer's input. An SRAM clock pin weighs as much
# as a few dozen flip-flops: hung on a leaf net, it slowed the edges of the
# registers that shared the leaf past the slew limit.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sram_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set sram_inverter [[ord::get_db] findMaster INVx13_ASAP7_75t_R]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
foreach pin $::sram_clock_pins {
  lassign $pin inst name
  set iterm [$inst findITerm $name]
  lassign [centre [$iterm getBBox]] x y
  set nearest {}
  set best {}
  foreach net $leaves {
    lassign [centre [[[$net getFirstOutput] getInst] getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set leaf_driver [[$nearest getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set master $sram_buffer
  if {[regexp {^(INV|CKINV)} [[$leaf_driver getMaster] getName]]} {
    set master $sram_inverter
  }
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$leaf_driver getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 942 [format "%s/%s on its own buffer beside %s, %.1f um from the pin" [$inst getName] $name \
    [$leaf_driver getName] [expr {$best / double($dbu)}]]
  incr index
}
global_connect

if {![env_var_equals CLOCK_CELLS_UNDER_STRAPS 0]} {
  clock_cells::on_straps 1
}
estimate_parasitics -placement

# Port budgets now count from the registers' mean clock arrival, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# a level's own balancing against its hardened blocks
if {[env_var_exists_and_non_empty CTS_BALANCE_TCL]} {
  source $::env(CTS_BALANCE_TCL)
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

repair_timing_helper
detailed_placement
check_placement -verbose
if {![env_var_equals CLOCK_CELLS_UNDER_STRAPS 0]} {
  clock_cells::on_straps 0
}
estimate_parasitics -placement

write_summary 4_cts
