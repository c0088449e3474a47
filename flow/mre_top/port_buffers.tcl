namespace eval top_ports {
  # the driver that the slice's constraints assume at its pins
  variable buffer_cell BUFx4_ASAP7_75t_R

  # free stretches [low high) of a row, in database units, around the
  # fixed cells in it (taps and end caps)
  proc free_stretches {row} {
    set box [$row getBBox]
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]
          && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
        lappend taken [list [$cell xMin] [$cell xMax]]
      }
    }
    set stretches {}
    set low [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span start end
      if {$start > $low} {
        lappend stretches [list $low $start]
      }
      set low [expr {max($low, $end)}]
    }
    if {$low < [$box xMax]} {
      lappend stretches [list $low [$box xMax]]
    }
    return $stretches
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -buffer_cell $top_ports::buffer_cell

# rows under the slices, south of their halo
set band_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mre_slice"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $band_top} {
    lappend rows $row
  }
}

# Port buffers stay as they are, because the placement step removes
# buffers before it places and the flow's own port buffering is off.
set buffers {}
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $top_ports::buffer_cell} {
      continue
    }
    set_dont_touch [$inst getName]
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
      lappend buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
    }
  }
}
set buffers [lsort -integer -index 0 $buffers]

# Each buffer goes to the free place nearest the x of its pin, in whichever
# row of the band offers the nearest. The global placer would otherwise
# spread them along the band and past the slices' ends, since the slices
# shut the band off from the rest of the core.
set site [[lindex $rows 0] getSpacing]
set width [[[ord::get_db] findMaster $top_ports::buffer_cell] getWidth]
set origin [[[lindex $rows 0] getBBox] xMin]
set free {}
foreach row $rows {
  lappend free [top_ports::free_stretches $row]
}
set moved 0
set worst 0
foreach entry $buffers {
  lassign $entry target inst
  set want [expr {$origin + round(($target - $width / 2 - $origin) / double($site)) * $site}]
  set best {}
  for {set r 0} {$r < [llength $rows]} {incr r} {
    set s 0
    foreach stretch [lindex $free $r] {
      lassign $stretch low high
      set x [expr {max($low, $want)}]
      if {$x + $width <= $high} {
        set cost [expr {abs($x - $want)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $r $s $x]
        }
        break
      }
      incr s
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "no room in the south band for [$inst getName]"
  }
  lassign $best cost r s x
  set row [lindex $rows $r]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM

  # the stretch keeps only what lies east of the buffer, since later ones lie east
  set stretches [lindex $free $r]
  lset stretches $s [list [expr {$x + $width}] [lindex $stretches $s 1]]
  lset free $r [lrange $stretches $s end]
  set worst [expr {max($worst, $cost)}]
  incr moved
}
utl::info FLW 962 [format "%d south port buffers under their pins, at most %.2f um off" \
  $moved [expr {double($worst) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
