source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_timing.rpt w]

# The top's own cells, with the port buffers apart: a port buffer is a
# buffer on a net of a top port.
set counts [dict create cells 0 port_buffers 0 logic 0 flops 0 scan_flops 0 SL 0 L 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set name [$master getName]
  dict incr counts cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr counts $vt
  }
  set on_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      set on_port 1
    }
  }
  if {$on_port && [string match BUF* $name]} {
    dict incr counts port_buffers
  } else {
    dict incr counts logic
  }
  switch -glob $name {
    SDFH* { dict incr counts scan_flops; dict incr counts flops }
    DFF* { dict incr counts flops }
  }
}
dict for {key value} $counts {
  puts $report [format "%-14s %d" $key $value]
}
puts $report [format "%-14s %.1f%%" slvt_share [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]

# setup at the slow corner, ideal clocks
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -slack_max 0]
set tns 0.0
foreach end $ends {
  set tns [expr {$tns + [get_property $end slack]}]
}
set worst [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
puts $report [format "%-14s %.1f ps" setup_wns [get_property $worst slack]]
puts $report [format "%-14s %.1f ps" setup_tns $tns]
puts $report [format "%-14s %d endpoints" failing [llength $ends]]

# Worst paths, with the cells that drive along them after the startpoint
# (buffers counted) and the summed bounding boxes of the nets they drive.
set block [ord::get_db_block]
puts $report "\nslack  cells  wire um  startpoint -> endpoint"
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 30 \
               -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
  set drivers 0
  set wire 0.0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    incr drivers
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set box [[$iterm getNet] getTermBBox]
      set wire [expr {$wire + double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
    }
  }
  puts $report [format "%6.1f  %5d  %7.0f  %s -> %s" [get_property $end slack] [expr {$drivers - 1}] $wire \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/3_timing_paths.rpt
