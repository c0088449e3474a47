# Clock buffers, inverters and gates switch every cycle and draw the largest
# mean currents. A thin rail feeding one from a strap a few microns away
# dropped more than the limit, so each is moved under the nearest M5 strap
# pair that its row reaches. Legalization follows in the caller.
namespace eval clock_cells {
  # M5 straps of one net as {x_centre y_low y_high}
  proc m5_straps {net_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
    return $straps
  }

  # centre of each VDD strap and the VSS strap beside it
  proc strap_pairs {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set vss_straps [m5_straps VSS]
    set pairs {}
    foreach strap [m5_straps VDD] {
      lassign $strap x low high
      set best {}
      foreach other $vss_straps {
        lassign $other other_x other_low other_high
        if {$other_low < $high && $other_high > $low &&
            ($best eq "" || abs($other_x - $x) < abs($best - $x))} {
          set best $other_x
        }
      }
      if {$best ne "" && abs($best - $x) < $dbu} {
        lappend pairs [list [expr {($x + $best) / 2}] $low $high]
      }
    }
    return $pairs
  }

  proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return 1
      }
    }
    return 0
  }

  # With move set, each clock cell goes to the site nearest a strap pair's
  # centre in its own row. Without it, the cells are only counted.
  proc on_straps {move} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pairs [strap_pairs]
    set rows [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
    }

    set counts [dict create moved 0 under 0 beside 0 unreached 0]
    set total_shift 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isFixed] || ![drives_clock $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      set width [$master getWidth]
      set height [$master getHeight]
      set best {}
      if {[dict exists $rows $y]} {
        foreach segment [dict get $rows $y] {
          lassign $segment row_low row_high site
          foreach pair $pairs {
            lassign $pair centre low high
            if {$low > $y || $high < $y + $height} {
              continue
            }
            set target [expr {$row_low + round(($centre - $width / 2.0 - $row_low) / double($site)) * $site}]
            if {$target < $row_low || $target + $width > $row_high} {
              continue
            }
            if {$best eq "" || abs($target - $x) < abs($best - $x)} {
              set best $target
            }
          }
        }
      }
      if {$best eq ""} {
        dict incr counts unreached
      } elseif {$best == $x} {
        dict incr counts under
      } elseif {$move} {
        $inst setLocation $best $y
        dict incr counts moved
        incr total_shift [expr {abs($best - $x)}]
      } else {
        dict incr counts beside
      }
    }
    set moved [dict get $counts moved]
    utl::info FLW 944 [format "clock cells: %d moved under M5 strap pairs (mean shift %.2f um), %d under them, %d beside them, %d with no pair in reach" \
      $moved [expr {$moved ? double($total_shift) / $moved / $dbu : 0}] [dict get $counts under] \
      [dict get $counts beside] [dict get $counts unreached]]
  }
}
