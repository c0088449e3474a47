# The layout flow estimates a slice's mean register clock arrival as the
# arrival at its clock pin, read in the top with the slice's timing model,
# plus the model's mean insertion delay: midway between its shortest and its
# longest clock tree path at the pin's slew. This reads both terms on the
# routed top at the slow corner and sets the estimate beside the mean that
# flat timing measured (the clock_group lines of its func report), so the
# difference between the two is split into the pin's arrival and the
# insertion delay. Environment: OFFSET_LIBS (cell and SRAM Liberty),
# OFFSET_MODEL (the slice's slow model), OFFSET_TOP_NETLIST, OFFSET_TOP_SPEF,
# OFFSET_SDC, OFFSET_FLAT_REPORT and OFFSET_REPORT.

set out [open $::env(OFFSET_REPORT) w]
fconfigure $out -buffering line

suppress_msg 1212
foreach lib $::env(OFFSET_LIBS) {
  read_liberty $lib
}
read_liberty $::env(OFFSET_MODEL)
read_verilog $::env(OFFSET_TOP_NETLIST)
link_design mre_top
read_spef $::env(OFFSET_TOP_SPEF)
read_sdc $::env(OFFSET_SDC)

# the model's rising clock tree path table of one kind on core_clk
proc model_table {text start kind} {
  set at [string first "timing_type : $kind;" $text $start]
  if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "no $kind table on the slice's core_clk pin"
  }
  set table [string first "lu_table_template($template)" $text]
  if {$table < 0 || ![regexp -start $table {index_1\("([^"]*)"\)} $text -> index]} {
    error "no template $template in the slice's model"
  }
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {index values slew} {
  set last [expr {[llength $index] - 1}]
  for {set k 1} {$k < $last && $slew > [lindex $index $k]} {incr k} {}
  set low [lindex $index [expr {$k - 1}]]
  set high [lindex $index $k]
  set first [lindex $values [expr {$k - 1}]]
  return [expr {$first + ($slew - $low) / ($high - $low) * ([lindex $values $k] - $first)}]
}

set source [open $::env(OFFSET_MODEL)]
set text [read $source]
close $source
set start [string first {pin("core_clk")} $text]
if {$start < 0} {
  error "no core_clk pin in $::env(OFFSET_MODEL)"
}
set shortest [model_table $text $start min_clock_tree_path]
set longest [model_table $text $start max_clock_tree_path]

# the flat run's mean register arrival of each group, with its earliest and latest
set flat [dict create]
set source [open $::env(OFFSET_FLAT_REPORT)]
foreach line [split [read $source] \n] {
  if {[llength $line] == 6 && [lindex $line 0] eq "clock_group"} {
    dict set flat [lindex $line 1] [lrange $line 3 5]
  }
}
close $source
if {![dict exists $flat top]} {
  error "no clock_group line of the top in $::env(OFFSET_FLAT_REPORT)"
}

puts $out "top_mean [lindex [dict get $flat top] 0]"
foreach slice [get_cells -filter "ref_name == mre_slice" *] {
  set name [get_full_name $slice]
  set pin [get_pins $name/core_clk]
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} {
    error "no rising core_clk arrival at $name/core_clk"
  }
  if {![dict exists $flat $name]} {
    error "no clock_group line of $name in $::env(OFFSET_FLAT_REPORT)"
  }
  set slew [get_property $pin slew_max]
  set low [interpolate {*}$shortest $slew]
  set high [interpolate {*}$longest $slew]
  lassign [dict get $flat $name] mean earliest latest
  set arrival [expr {($early + $late) / 2}]
  puts $out [format "slice %s pin %.3f slew %.3f shortest %.3f longest %.3f model_mean %.3f flat_mean %.3f flat_earliest %.3f flat_latest %.3f" \
    $name $arrival $slew $low $high [expr {($low + $high) / 2}] $mean $earliest $latest]
}
puts $out end
close $out
