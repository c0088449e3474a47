set block [ord::get_db_block]

# Each pad is five north-south bars crossed by five east-west bars; the
# crossing bars run on over the three straps of the pad's own net. The
# bump contacts the pad's five north-south bars, which are the top's supply
# sources.
proc box_um {wire left bottom right top} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  odb::dbSBox_create $wire [$tech findLayer M9] [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}] STRIPE
}
set half [expr {$top_bumps::pad / 2}]
set step [expr {($top_bumps::pad - $top_bumps::bar) / 4}]
set reach [expr {$top_bumps::group_offset + $top_bumps::strap_pitch + $top_bumps::bar / 2}]
foreach net {VDD VSS} {
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  for {set i 0} {$i < $top_bumps::columns} {incr i} {
    for {set j 0} {$j < $top_bumps::rows} {incr j} {
      if {(($i + $j) % 2 == 0) != ($net eq "VDD")} {
        continue
      }
      set x [expr {$top_bumps::x0 + $i * $top_bumps::pitch}]
      set y [expr {$top_bumps::y0 + $j * $top_bumps::pitch}]
      if {$net eq "VDD"} {
        set west [expr {$x - $reach}]
        set east [expr {$x + $half}]
      } else {
        set west [expr {$x - $half}]
        set east [expr {$x + $reach}]
      }
      for {set k 0} {$k < 5} {incr k} {
        set left [expr {$x - $half + $k * $step}]
        box_um $wire $left [expr {$y - $half}] [expr {$left + $top_bumps::bar}] [expr {$y + $half}]
        set bottom [expr {$y - $half + $k * $step}]
        box_um $wire $west $bottom $east [expr {$bottom + $top_bumps::bar}]
      }
    }
  }
}
utl::info FLW 951 [format "%d x %d bumps from (%.2f, %.2f) um, pitch %.0f um" \
  $top_bumps::columns $top_bumps::rows $top_bumps::x0 $top_bumps::y0 $top_bumps::pitch]
