# The tree builder balances each slice's clock pin against the slice's
# longest internal clock path, which leaves the slices' registers on average
# some 50 ps ahead of the top's own. Each slice clock pin is delayed by
# buffers until its arrival plus the slice's mean insertion delay, taken
# midway between the timing model's shortest and longest clock tree paths,
# meets the mean arrival of the top's registers at the slow corner.
namespace eval slice_clocks {
  variable buffer_cell BUFx4_ASAP7_75t_R
  variable model_slew 30.0

  # placement estimates after the tree, the global route's wires after it
  variable estimate
  if {![info exists estimate]} {
    set estimate -placement
  }

  # mean of the model's shortest and longest rising clock tree paths at the
  # given input slew, in the library's unit (ps)
  proc model_insertion {lib_file pin_name slew} {
    set source [open $lib_file]
    set text [read $source]
    close $source
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
      utl::error FLW 981 "no pin $pin_name in $lib_file"
    }
    set total 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set at [string first "timing_type : $kind;" $text $start]
      if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
        utl::error FLW 982 "no $kind table on $pin_name in $lib_file"
      }
      set table [string first "lu_table_template($template)" $text]
      if {$table < 0 || ![regexp -start $table {index_1\("([^"]*)"\)} $text -> index]} {
        utl::error FLW 982 "no template $template in $lib_file"
      }
      set index [split $index ,]
      set values [split $values ,]
      set value [lindex $values end]
      for {set k 1} {$k < [llength $index]} {incr k} {
        if {$slew <= [lindex $index $k]} {
          set low [lindex $index [expr {$k - 1}]]
          set fraction [expr {($slew - $low) / ([lindex $index $k] - $low)}]
          set value [expr {[lindex $values [expr {$k - 1}]] + $fraction * ([lindex $values $k] - [lindex $values [expr {$k - 1}]])}]
          break
        }
      }
      set total [expr {$total + $value}]
    }
    return [expr {$total / 2}]
  }

  # midway between the early and late rising arrival at a pin
  proc pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      utl::error FLW 983 "no rising core_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
  }
}

set insertion [slice_clocks::model_insertion $::env(SLICE_SLOW_LIB) core_clk $slice_clocks::model_slew]
set target [mean_clock_arrival core_clk slow]
utl::info FLW 984 [format "top registers' mean clock arrival %.1f ps, slice mean insertion %.1f ps" $target $insertion]

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mre_slice"} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/core_clk]
  set added 0
  set first [llength [lsearch -all -glob [lmap cell [$block getInsts] {$cell getName}] ${name}_clock_delay*]]
  set before [slice_clocks::pin_arrival $pin slow]
  for {set round 0} {$round < 8} {incr round} {
    set gap [expr {$target - [slice_clocks::pin_arrival $pin slow] - $insertion}]
    if {$gap < 12.0} {
      break
    }
    insert_buffer -load_pins $pin -buffer_cell $slice_clocks::buffer_cell \
      -buffer_name ${name}_clock_delay[expr {$first + $round}] -net_name ${name}_clock_delay
    [[$inst findITerm core_clk] getNet] setSigType CLOCK
    estimate_parasitics $slice_clocks::estimate
    incr added
  }
  utl::info FLW 985 [format "%s: clock pin at %.1f ps, %d buffers, now %.1f ps, registers %.1f ps from the top's mean" \
    $name $before $added [slice_clocks::pin_arrival $pin slow] \
    [expr {[slice_clocks::pin_arrival $pin slow] + $insertion - $target}]]
}
