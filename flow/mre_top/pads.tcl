set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]

# Bump pads on M9, each joined by a short bridge to the strap of its own
# net and 1.5 um clear of the other. They are the top's supply sources.
set half [expr {$top_bumps::pad / 2}]
set gap [expr {$top_bumps::pitch / 4 - $top_bumps::m9_width / 2 - $half}]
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
        set bridge [list [expr {$x - $half - $gap}] [expr {$x - $half}]]
      } else {
        set bridge [list [expr {$x + $half}] [expr {$x + $half + $gap}]]
      }
      foreach {left right} [concat [expr {$x - $half}] [expr {$x + $half}] $bridge] {
        odb::dbSBox_create $wire $m9 [expr {round($left * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
          [expr {round($right * $dbu)}] [expr {round(($y + $half) * $dbu)}] STRIPE
      }
    }
  }
}
utl::info FLW 951 [format "%d x %d bumps from (%.2f, %.2f) um, pitch %.0f um" \
  $top_bumps::columns $top_bumps::rows $top_bumps::x0 $top_bumps::y0 $top_bumps::pitch]
