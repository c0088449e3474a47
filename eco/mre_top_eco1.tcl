read_db $::env(ECO_START_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# grid plan of the top's M9 (Kittiwake-MRE Integration, Bumps)
set bar [expr {round(1.8 * $dbu)}]
set pad [expr {round(16.0 * $dbu)}]
set strap_pitch [expr {round(3.0 * $dbu)}]
set group_offset [expr {round(13.5 * $dbu)}]
set pad_bar_gap [expr {round(4.0 * $dbu)}]
set grid [expr {max(1, round([$tech getManufacturingGrid]))}]

# shapes of each supply net on M8, V8 and M9
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pad_bars($net_name) {}
  set cross_bars($net_name) {}
  set m8_straps($net_name) {}
  set v8_vias($net_name) {}
  set m9_pieces($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"} {
          lassign [$box getViaXY] via_x via_y
          lappend v8_vias($net_name) [list $via_x $via_y $via $box $swire]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$layer eq "M8" && $width > $height} {
        lappend m8_straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "M9" && $width == $bar && $height == $pad} {
        lappend pad_bars($net_name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {$layer eq "M9" && $width == $bar && $height > 2 * $pad} {
        lappend m9_pieces($net_name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] $box $swire]
      } elseif {$layer eq "M9" && $height == $bar} {
        lappend cross_bars($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "M9"} {
        utl::error FLW 960 "M9 shape of $net_name that is neither strap nor pad bar: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

# Pads: each is five north-south bars on one row, and its middle bar's
# centre is the bump's. The columns are the pads' distinct centres.
set columns {}
set pad_count 0
foreach net_name {VDD VSS} {
  set bars [lsort -integer -index 1 [lsort -integer -index 0 $pad_bars($net_name)]]
  set group {}
  foreach bar_centre [concat $bars [list {{} {}}]] {
    lassign $bar_centre x y
    if {[llength $group] > 0} {
      lassign [lindex $group end] last_x last_y
      if {$y ne $last_y || $x - $last_x > $pad_bar_gap} {
        if {[llength $group] != 5} {
          utl::error FLW 961 "$net_name pad at [lindex $group 0] has [llength $group] north-south bars, not five"
        }
        lappend columns [lindex $group 2 0]
        incr pad_count
        set group {}
      }
    }
    if {$x ne ""} {
      lappend group [list $x $y]
    }
  }
}
set columns [lsort -integer -unique $columns]
if {[llength $columns] == 0} {
  utl::error FLW 962 "no bump pads on M9"
}

# straps, with the pieces of one strap joined by their centre
foreach net_name {VDD VSS} {
  array unset strap_ends
  array unset strap_boxes
  foreach piece $m9_pieces($net_name) {
    lassign $piece x low high box swire
    if {[info exists strap_ends($x)]} {
      lassign $strap_ends($x) old_low old_high
      set strap_ends($x) [list [expr {min($low, $old_low)}] [expr {max($high, $old_high)}]]
    } else {
      set strap_ends($x) [list $low $high]
    }
    lappend strap_boxes($x) [list $box $swire]
  }
  set straps($net_name) {}
  foreach x [lsort -integer [array names strap_ends]] {
    lappend straps($net_name) [concat $x $strap_ends($x) [list $strap_boxes($x)]]
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# A pad reaches a strap where one of its east-west bars crosses it.
proc reached {net_name x low high} {
  global cross_bars
  foreach cross $cross_bars($net_name) {
    lassign $cross x_min y_min x_max y_max
    if {$x_min <= $x && $x <= $x_max && $low <= $y_min && $y_max <= $high} {
      return 1
    }
  }
  return 0
}

# the via array that the net has on an M8 strap, nearest to x
proc m8_via {net_name x m8_low m8_high} {
  global v8_vias
  set best {}
  foreach via $v8_vias($net_name) {
    lassign $via via_x via_y
    if {$via_y < $m8_low || $via_y > $m8_high} {
      continue
    }
    if {$best eq "" || abs($via_x - $x) < abs([lindex $best 0] - $x)} {
      set best $via
    }
  }
  return $best
}

set added 0
set removed 0
set arrays_added 0
set arrays_removed 0
foreach net_name {VDD VSS} {
  set direction [expr {$net_name eq "VDD" ? -1 : 1}]

  # the straps' ends, as most of the net's straps have them
  array unset end_count
  foreach strap $straps($net_name) {
    incr end_count([lrange $strap 1 2])
  }
  set ends {}
  set most 0
  foreach key [array names end_count] {
    if {$end_count($key) > $most} {
      set most $end_count($key)
      set ends $key
    }
  }
  if {$ends eq ""} {
    utl::error FLW 963 "no M9 straps of $net_name"
  }
  lassign $ends low high
  set swire [lindex [lindex $straps($net_name) 0] 3 0 1]

  # straps that no pad of the net reaches
  foreach strap $straps($net_name) {
    lassign $strap x strap_low strap_high boxes
    if {[reached $net_name $x $strap_low $strap_high]} {
      continue
    }
    set half [expr {$bar / 2}]
    set kept {}
    foreach via $v8_vias($net_name) {
      lassign $via via_x via_y via_master via_box
      if {abs($via_x - $x) <= $half} {
        odb::dbSBox_destroy $via_box
        incr arrays_removed
      } else {
        lappend kept $via
      }
    }
    set v8_vias($net_name) $kept
    foreach piece $boxes {
      odb::dbSBox_destroy [lindex $piece 0]
    }
    incr removed
    puts "removed $net_name strap at x = [um $x] um, reached by no $net_name pad"
  }

  # missing straps of each group, placed at the pitch from a strap that is there
  set present {}
  foreach strap $straps($net_name) {
    lappend present [lindex $strap 0]
  }
  set tolerance [expr {round(0.1 * $dbu)}]
  foreach column $columns {
    set centre [expr {$column + $direction * $group_offset}]
    set slots {}
    set anchor {}
    foreach k {-1 0 1} {
      set found {}
      foreach x $present {
        if {abs($x - ($centre + $k * $strap_pitch)) <= $tolerance} {
          set found $x
          set anchor [list $k $x]
        }
      }
      lappend slots $found
    }
    foreach k {-1 0 1} found $slots {
      if {$found ne ""} {
        continue
      }
      if {$anchor ne ""} {
        lassign $anchor anchor_k anchor_x
        set x [expr {$anchor_x + ($k - $anchor_k) * $strap_pitch}]
      } else {
        set x [expr {$centre + $k * $strap_pitch}]
      }
      set x [expr {round(double($x) / $grid) * $grid}]
      odb::dbSBox_create $swire [$tech findLayer M9] [expr {$x - $bar / 2}] $low [expr {$x + $bar / 2}] $high STRIPE
      incr added
      set arrays 0
      foreach m8 $m8_straps($net_name) {
        lassign $m8 m8_x_min m8_low m8_x_max m8_high
        if {$x - $bar / 2 < $m8_x_min || $x + $bar / 2 > $m8_x_max || $m8_high < $low || $m8_low > $high} {
          continue
        }
        set via [m8_via $net_name $x $m8_low $m8_high]
        if {$via eq ""} {
          utl::error FLW 964 "no V8 array of $net_name on the M8 strap at y = [um $m8_low] um to copy"
        }
        lassign $via via_x via_y via_master

        # the array sits on its strap as the copied one sits on its own
        set offset {}
        foreach strap_x $present {
          if {$offset eq "" || abs($via_x - $strap_x) < abs($offset)} {
            set offset [expr {$via_x - $strap_x}]
          }
        }
        odb::dbSBox_create $swire $via_master [expr {$x + $offset}] $via_y STRIPE
        incr arrays
      }
      incr arrays_added $arrays

      # as many arrays as the group's own strap has
      if {$anchor ne ""} {
        set expected 0
        foreach via $v8_vias($net_name) {
          if {abs([lindex $via 0] - [lindex $anchor 1]) <= $bar / 2} {
            incr expected
          }
        }
        if {$arrays != $expected || $arrays == 0} {
          utl::error FLW 965 "$net_name strap at x = [um $x] um has $arrays V8 arrays, its group's strap $expected"
        }
      }
      puts "added $net_name strap at x = [um $x] um, column [um $column] um, with $arrays V8 arrays"
    }
  }
}

puts [format "M9 strap ECO: %d columns, %d pads, %d straps added with %d V8 arrays, %d straps removed with %d V8 arrays" \
  [llength $columns] $pad_count $added $arrays_added $removed $arrays_removed]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
