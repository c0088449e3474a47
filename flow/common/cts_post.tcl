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

# each SRAM clock pin joins the leaf net whose driver is nearest
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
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
  $iterm connect $nearest
  dict set ::sram_leaves $nearest 1
  utl::info FLW 942 [format "%s/%s on %s, %.1f um from its driver" [$inst getName] $name \
    [$nearest getName] [expr {$best / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# An SRAM clock pin weighs as much as a few dozen flip-flops, and the tree
# sized the leaf buffer before the pin was there: one such leaf reached
# 186 ps of slew at the typical corner. Each leaf that takes SRAM pins gets
# a strong buffer.
set leaf_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
if {[info exists ::sram_leaves]} {
  foreach net [dict keys $::sram_leaves] {
    set driver [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      utl::info FLW 943 "[$driver getName]: [[$driver getMaster] getName] to [$leaf_buffer getName] for its SRAM clock pins"
      $driver swapMaster $leaf_buffer
    }
  }
}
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
