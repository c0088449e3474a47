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
set leaf_buffers {}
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
  # A level may keep each buffer a given distance inside the core's north
  # and south edges, where the rows draw their supply from fewer straps.
  # A further SRAM pin on the same leaf, as a two-port memory's pair,
  # then takes its buffer 2.16 um (eight rows) further toward the core's
  # middle, so that the two do not share rails.
  lassign [$leaf_driver getLocation] buffer_x buffer_y
  if {[env_var_exists_and_non_empty SRAM_CLOCK_BUFFER_EDGE_UM]} {
    set core [$block getCoreArea]
    set gap [expr {round($::env(SRAM_CLOCK_BUFFER_EDGE_UM) * $dbu)}]
    set buffer_y [expr {min(max($buffer_y, [$core yMin] + $gap), [$core yMax] - $gap - [$master getHeight])}]
    dict incr leaf_buffers [$leaf_driver getName]
    set inward [expr {2 * $buffer_y > [$core yMin] + [$core yMax] ? -1 : 1}]
    set buffer_y [expr {$buffer_y + $inward * ([dict get $leaf_buffers [$leaf_driver getName]] - 1) * round(2.16 * $dbu)}]
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 942 [format "%s/%s on its own buffer beside %s, %.1f um from the pin, at (%.2f, %.2f) um" \
    [$inst getName] $name [$leaf_driver getName] [expr {$best / double($dbu)}] \
    [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]]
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
