source [file join $::env(FLOW_DIR) grid.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb

# A block's supply pins are only where the top's M7 straps land on its M6
# straps, each as wide as the strap above it. The rest of each strap stays
# an obstruction. A whole strap as one pin lets an analysis at the top feed
# the block's current in at the strap's middle alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [[$block getDieArea] xMax]
set half_width [expr {round($grid::m7_width / 2 * $dbu)}]
foreach {name offset} [list VDD $grid::m7_vdd_offset VSS $grid::m7_vss_offset] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    continue
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set landings 0
  foreach strap $straps {
    lassign $strap layer x_low y_low x_high y_high
    for {set x [expr {round($offset * $dbu)}]} {$x < $die_width} {incr x [expr {round($grid::m7_pitch * $dbu)}]} {
      if {$x - $half_width >= $x_low && $x + $half_width <= $x_high} {
        odb::dbBox_create $bpin $layer [expr {$x - $half_width}] $y_low [expr {$x + $half_width}] $y_high
        incr landings
      }
    }
  }
  $bpin setPlacementStatus FIRM
  utl::info FLW 961 "$name: [llength $straps] straps, $landings landing pins"
}

write_abstract_lef -bloat_occupied_layers $::env(LEVEL_VIEWS)/$::env(DESIGN_NAME).lef
