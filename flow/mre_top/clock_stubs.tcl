# A clock cell beyond the last M5 strap pair of its row, where the row
# ends at a macro's halo, draws its current along the rail stub from one
# side only. A BUFx16f there dropped 15 mV at the workload, so such cells
# move under the row's last strap pair. Cells between two pairs stay where
# the tree builder put them, since the rail feeds them from both sides.
# Legalization follows in the caller.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pairs [clock_cells::strap_pairs]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
}

set moved {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![clock_cells::drives_clock $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $rows $y]} {
    continue
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set centre [expr {$x + $width / 2}]
  foreach segment [dict get $rows $y] {
    lassign $segment row_low row_high site
    if {$x < $row_low || $x + $width > $row_high} {
      continue
    }
    set centres {}
    foreach pair $pairs {
      lassign $pair pair_x low high
      if {$low <= $y && $high >= $y + $height && $pair_x > $row_low && $pair_x < $row_high} {
        lappend centres $pair_x
      }
    }
    if {![llength $centres]} {
      continue
    }
    set first [tcl::mathfunc::min {*}$centres]
    set last [tcl::mathfunc::max {*}$centres]
    if {$centre >= $first && $centre <= $last} {
      continue
    }
    set goal [expr {$centre < $first ? $first : $last}]
    set target [expr {$row_low + round(($goal - $width / 2.0 - $row_low) / double($site)) * $site}]
    set target [expr {max($row_low, min($target, $row_high - $width))}]
    $inst setLocation $target $y
    lappend moved [format "%s %.2f um" [$inst getName] [expr {abs($target - $x) / double($dbu)}]]
  }
}
utl::info FLW 945 "[llength $moved] clock cells moved off rail stubs beyond their row's last strap pair"
foreach entry $moved {
  utl::info FLW 946 "  $entry"
}
