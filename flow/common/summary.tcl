# a stage's cells, slack and clock arrivals, in REPORTS_DIR/STAGE_summary.rpt
proc write_summary {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
  set block [ord::get_db_block]

  # cells by kind
  set counts [dict create cells 0 flops 0 buffers 0 inverters 0 clock_gates 0 \
                taps 0 fillers 0 macros 0 SL 0 L 0 R 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    switch [$master getType] {
      BLOCK { dict incr counts macros }
      CORE_WELLTAP { dict incr counts taps }
      CORE_SPACER { dict incr counts fillers }
      default {
        dict incr counts cells
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
          dict incr counts $vt
        }
        switch -glob $name {
          SDFH* - DFF* { dict incr counts flops }
          BUF* - HB* { dict incr counts buffers }
          INV* { dict incr counts inverters }
          ICG* { dict incr counts clock_gates }
        }
      }
    }
  }
  puts $report "stage        $stage"
  dict for {key value} $counts {
    puts $report [format "%-12s %d" $key $value]
  }
  puts $report [format "%-12s %.1f%%" slvt_share [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
  with_output_to_variable area { report_design_area }
  puts $report [string trim $area]

  # slack by corner
  puts $report "\ncorner check  worst_ps    total_ps  failing"
  foreach scene $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
      set failing [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -slack_max 0]
      set total 0.0
      foreach end $failing {
        set total [expr {$total + [get_property $end slack]}]
      }
      puts $report [format "%-6s %-6s %8.1f  %10.1f  %7d" $scene $check [get_property $worst slack] \
        $total [llength $failing]]
    }
  }

  # worst ends
  foreach scene $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      puts $report "\n$check at $scene, worst ends"
      foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 8 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
        puts $report [format "%8.1f  %s -> %s" [get_property $end slack] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
  }

  # clock arrivals; the SRAMs' pins are no register sinks of the tree
  foreach scene $::env(CORNERS) {
    puts $report "\nclock at $scene"
    with_output_to_variable text { report_clock_latency -scenes $scene -digits 1 }
    puts $report [string trim $text]
    with_output_to_variable text { report_clock_skew -scenes $scene -digits 1 }
    puts $report [string trim $text]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![string match clk* [[$iterm getMTerm] getName]]} {
          continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        with_output_to_variable text { report_arrival -scene $scene -digits 1 $pin }
        if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
          puts $report [format "%-52s %7.1f %7.1f" [get_full_name $pin] $early $late]
        }
      }
    }
  }
  close $report
}
