source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set congestion_file $::env(REPORTS_DIR)/3_congestion.rpt
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
orfs_write_db $::env(RESULTS_DIR)/3_global_route.odb

# the north band over the length of the bank row, and the rest of the band
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_west Inf
set row_east -Inf
set band_south 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "mre_slice"} {
    set band_south [expr {max($band_south, [$box yMax] / double($dbu))}]
  } elseif {[[$inst getMaster] isBlock]} {
    set row_west [expr {min($row_west, [$box xMin] / double($dbu))}]
    set row_east [expr {max($row_east, [$box xMax] / double($dbu))}]
  }
}

set totals [dict create]
foreach region {{bank row} {rest of north band} {elsewhere}} {
  dict set totals $region [dict create edges 0 tracks 0]
}
set input [open $congestion_file]
foreach line [split [read $input] "\n"] {
  regexp {congestion:(\d+)} $line -> over
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
    continue
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$y < $band_south} {
    set region elsewhere
  } elseif {$x >= $row_west && $x <= $row_east} {
    set region {bank row}
  } else {
    set region {rest of north band}
  }
  dict with totals $region {
    incr edges
    incr tracks $over
  }
}
close $input

set report [open $::env(REPORTS_DIR)/3_bank_row.rpt w]
puts $report [format "bank row from x = %.1f to %.1f um, north band from y = %.1f um" $row_west $row_east $band_south]
puts $report [format "%-20s %12s %16s" region "gcell edges" "tracks over"]
dict for {region figures} $totals {
  puts $report [format "%-20s %12d %16d" $region [dict get $figures edges] [dict get $figures tracks]]
}
close $report
