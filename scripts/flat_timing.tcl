set top_module mre_top
set slice_module mre_slice
set out [open $::env(FLAT_REPORT) w]
fconfigure $out -buffering line
puts $out "mode $::env(FLAT_MODE)"
puts $out "corner $::env(FLAT_CORNER)"

# libraries and netlists
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design $top_module
puts $out "leaf instances [sta::network_leaf_instance_count]"

# leaf cells that have no timing model
set unmodelled {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    dict incr unmodelled [get_property $cell ref_name]
  }
}
dict for {name count} $unmodelled {
  puts $out "unmodelled $name $count"
}

# parasitics, the slice's once for each of its instances
set slices [get_cells -filter "ref_name == $slice_module" *]
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  puts $out "spef top $::env(FLAT_TOP_SPEF)"
} else {
  puts $out "spef top none"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  puts $out "spef [get_full_name $slice] $::env(FLAT_SLICE_SPEF)"
}

# Drivers without parasitics. An output that drives nothing and a tie cell's
# constant are left out, and so is every top-level net while the top has no
# SPEF, which only a development run allows.
proc level_of {name slices} {
  foreach slice $slices {
    set prefix "[get_full_name $slice]/"
    if {[string first $prefix $name] == 0 && [string first / $name [string length $prefix]] > 0} {
      return slice
    }
  }
  return top
}

proc load_count {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    set term [$pin term]
    if {$term eq "NULL"} {
      return 0
    }
    set net [$term net]
    if {$net eq "NULL"} {
      return 0
    }
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_hierarchical] && [$other is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set kind whole
set missing {}
foreach line [split $text \n] {
  if {[regexp {^Found \d+ partially} $line]} {
    set kind partial
  } elseif {[regexp {^Found } $line] || [string trim $line] eq ""} {
    continue
  } elseif {[string match "  *" $line]} {
    dict lappend missing $driver [string trim $line]
  } else {
    set driver [string trim $line]
    dict set missing $driver {}
    set kinds($driver) $kind
  }
}

set excluded {}
set unannotated {}
set no_top_spef [expr {$::env(FLAT_TOP_SPEF) eq ""}]
dict for {driver loads} $missing {
  set pin [sta::find_pin $driver]
  set sides [lsort -unique [lmap name [linsert $loads 0 $driver] { level_of $name $slices }]]
  if {$no_top_spef && "top" in $sides} {
    dict lappend excluded top_without_spef $driver
  } elseif {$pin ne "NULL" && $kinds($driver) eq "whole" && [load_count $pin] == 0} {
    dict lappend excluded no_load $driver
  } elseif {$pin ne "NULL" && ![$pin is_top_level_port]
            && [regexp {^TIE(HI|LO)} [get_property [$pin instance] ref_name]]} {
    dict lappend excluded tie $driver
  } else {
    lappend unannotated "$kinds($driver) $driver"
  }
}
foreach reason {no_load tie top_without_spef} {
  set drivers [expr {[dict exists $excluded $reason] ? [dict get $excluded $reason] : {}}]
  puts $out "excluded $reason [llength $drivers] [lrange $drivers 0 2]"
}
puts $out "unannotated [llength $unannotated]"
foreach entry [lrange $unannotated 0 49] {
  puts $out "unannotated_driver $entry"
}

# mode, with the clocks propagated as after the tree
set ::clock_tree_built 1
source $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach name [array names ::clock_arrival::chosen] {
  puts $out "reference [lindex [split $name ,] 0] [lindex [split $name ,] 1]"
}

# Mean rising core_clk arrival at the registers of the top and of each
# slice, each taken midway between its early and late value. Clock gates
# and SRAMs are no register sinks of the tree. The shift mode's case
# analysis stops the clock at the gated registers in the timer, so the
# arrivals are read in the functional mode alone.
if {$::env(FLAT_MODE) eq "func"} {
  set groups [dict create top {}]
  foreach slice $slices {
    dict set groups [get_full_name $slice] {}
  }
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [regexp {^ICG} [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      puts $out "clock_unread [get_full_name $pin]"
      continue
    }
    set name [get_full_name $pin]
    set group [level_of $name $slices]
    if {$group eq "slice"} {
      set group [lindex [split $name /] 0]
    }
    dict lappend groups $group [expr {($early + $late) / 2}]
  }
  dict for {group times} $groups {
    if {![llength $times]} {
      puts $out "clock_group $group 0"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "clock_group %s %d %.3f %.3f %.3f" $group [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# slack, for setup (max) and hold (min)
proc record {command} {
  with_output_to_variable text $command
  puts $::out $text
}
foreach side {max min} {
  record [list report_worst_slack -$side -digits 2]
  record [list report_tns -$side -digits 2]
  puts $out "failing $side [sta::endpoint_violation_count $side]"
}
foreach side {max min} {
  puts $out "paths $side"
  record [list report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format summary]
}
puts $out end
close $out

# the worst path of each side in full, for reading
set paths [open "$::env(FLAT_REPORT).paths" w]
foreach side {max min} {
  with_output_to_variable text [list report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 2]
  puts $paths $text
}
close $paths

# the header and copy links through the top, for comparison with the
# slice's own timing against its budgets
set links [open "$::env(FLAT_REPORT).links" w]
set link_inputs [get_ports {hdr*_valid hdr*_data[*] hdr*_meta[*] cp*_ready}]
set link_outputs [get_ports {hdr*_ready cp*_valid cp*_hdr[*] cp*_desc[*]}]
foreach side {max min} {
  foreach {direction ports} [list -from $link_inputs -to $link_outputs] {
    with_output_to_variable text [list report_checks -path_delay $side $direction $ports -group_path_count 8 \
      -sort_by_slack -format summary -digits 2]
    puts $links "$side $direction"
    puts $links $text
  }
  with_output_to_variable text [list report_checks -path_delay $side -from $link_inputs \
    -format full_clock_expanded -digits 2]
  puts $links $text
}
close $links
