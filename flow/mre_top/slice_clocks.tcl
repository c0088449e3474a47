# The tree builder balances each slice clock pin against the slice's
# longest internal clock path, which leaves the slices' registers away from
# the top's own by tens of ps. Each slice's registers are taken to see the
# clock at the pin's arrival plus the slice's mean insertion delay, which
# lies midway between the timing model's shortest and longest clock tree
# paths at the pin's slew. That estimate is brought to the mean arrival of
# the top's registers at the slow corner by resizing the slice's own leaf
# buffer and by adding, resizing or removing delay cells ahead of it. A
# slice that stays late once it has no delay cell left puts a delay cell
# at the head of the top registers' own subtree instead.
#
# This runs after the tree and on the routed top, where its new cells are
# legalised. On the global route it only measures.
#
# The search runs on placement estimates. The stage's own parasitics give
# each slice an offset from that estimate, and the search aims at the
# estimate less that offset.
namespace eval slice_clocks {
  variable leaf_cells {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R
    BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  # Delay cells, and the stronger buffers that a delay cell can be resized
  # to. A delay cell on a long wire to the leaf also drives that wire: on
  # the routed top of Release 1.3, taking u_slice0's BUFx3 out moved its
  # registers 25 ps earlier, and a BUFx6f in its place 3 ps.
  variable delay_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
    BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R}
  variable close_enough 1.0

  # Read flat, the slices' registers see the clock up to 5 ps before this
  # estimate, and their input links are the top's tightest paths, so the
  # estimate aims 5 ps after the top registers' mean.
  variable aim 5.0

  # stage: tree, global_route or routed
  variable stage
  if {![info exists stage]} {
    set stage tree
  }
  variable moves_per_slice
  if {![info exists moves_per_slice]} {
    set moves_per_slice 8
  }
  variable parasitics [dict get {tree placement global_route global_routing routed extracted} $stage]

  # After the tree the aim is 15 ps earlier. On the routed wires the slices
  # read 5 to 25 ps later against the top's registers than on the tree's
  # estimate (Release 1.2 and 1.3), and the routed passes can then add
  # delay in steps of a few ps, where taking a delay cell out can move a
  # slice by 25 ps.
  if {$stage eq "tree"} {
    set aim [expr {$aim - 15.0}]
  }

  # the model's rising clock tree path tables of one kind, as index and values
  proc model_table {text start kind} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      utl::error FLW 982 "no $kind table on the slice's clock pin"
    }
    set table [string first "lu_table_template($template)" $text]
    if {$table < 0 || ![regexp -start $table {index_1\("([^"]*)"\)} $text -> index]} {
      utl::error FLW 982 "no template $template in the slice's model"
    }
    return [list [split $index ,] [split $values ,]]
  }

  proc read_model {lib_file pin_name} {
    variable tables
    set source [open $lib_file]
    set text [read $source]
    close $source
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
      utl::error FLW 981 "no pin $pin_name in $lib_file"
    }
    set tables {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      lappend tables [model_table $text $start $kind]
    }
  }

  proc interpolate {index values slew} {
    set last [expr {[llength $index] - 1}]
    for {set k 1} {$k < $last && $slew > [lindex $index $k]} {incr k} {}
    set low [lindex $index [expr {$k - 1}]]
    set high [lindex $index $k]
    set fraction [expr {($slew - $low) / ($high - $low)}]
    set first [lindex $values [expr {$k - 1}]]
    return [expr {$first + $fraction * ([lindex $values $k] - $first)}]
  }

  # mean insertion delay inside the slice at a clock pin slew (ps)
  proc insertion {slew} {
    variable tables
    set total 0.0
    foreach table $tables {
      set total [expr {$total + [interpolate {*}$table $slew]}]
    }
    return [expr {$total / 2}]
  }

  # the slice registers' estimated mean arrival less the target (ps)
  proc error_of {pin target} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      utl::error FLW 983 "no rising core_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2 + [insertion [get_property $pin slew_max]] - $target}]
  }

  proc residual {slice target offsets} {
    expr {[error_of [get_pins [$slice getName]/core_clk] $target] + [dict get $offsets $slice]}
  }

  proc use_parasitics {kind} {
    if {$kind eq "placement"} {
      estimate_parasitics -placement
    } elseif {$kind eq "global_routing"} {
      estimate_parasitics -global_routing
    }
  }

  # the cell that drives an instance pin's net
  proc driver_of {iterm} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        return [$other getInst]
      }
    }
    return NULL
  }

  # Delay cells ahead of the slice's leaf buffer, and the leaf buffer itself,
  # the last buffer before the pin that drives nothing else.
  proc chain_of {slice} {
    set block [ord::get_db_block]
    set pin_term [$slice findITerm core_clk]
    set leaf NULL
    set delays {}
    set iterm $pin_term
    while {1} {
      set driver [driver_of $iterm]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      if {[llength [[$iterm getNet] getITerms]] != 2} {
        break
      }
      if {[string match "[$slice getName]_clock_delay*" [$driver getName]]} {
        lappend delays $driver
      } elseif {$leaf eq "NULL"} {
        set leaf $driver
      } else {
        break
      }
      set iterm [$driver findITerm A]
    }
    return [list $leaf $delays]
  }

  # A removed cell's loads go to its input net.
  proc remove_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  # a delay cell ahead of the leaf buffer, or ahead of the given pin
  proc add_delay {slice leaf master {load ""}} {
    variable added
    set name [$slice getName]
    if {$load eq ""} {
      set load [expr {$leaf eq "NULL" ? "$name/core_clk" : "[$leaf getName]/A"}]
    }
    insert_buffer -load_pins [get_pins $load] -buffer_cell $master \
      -buffer_name ${name}_clock_delay_[incr added($name)] -net_name ${name}_clock_delay_net
    set load_term [[ord::get_db_block] findITerm [get_full_name [get_pins $load]]]
    set inst [driver_of $load_term]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    return $inst
  }

  # The cell at the head of the top registers' own subtree: the deepest
  # cell on the clock path of every register and on no slice's.
  proc clock_path {iterm} {
    set path {}
    set driver [driver_of $iterm]
    while {$driver ne "NULL"} {
      lappend path $driver
      set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set driver [driver_of $input]
    }
    return $path
  }

  proc register_head {slices} {
    set block [ord::get_db_block]
    set common {}
    set first 1
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro] || [regexp {^ICG} [get_property $cell ref_name]]} {
        continue
      }
      set path [clock_path [$block findITerm [get_full_name $pin]]]
      if {$first} {
        set common $path
        set first 0
      } else {
        set common [lmap inst $common {expr {[lsearch -exact $path $inst] >= 0 ? $inst : [continue]}}]
      }
    }
    foreach slice $slices {
      set path [clock_path [$slice findITerm core_clk]]
      set common [lmap inst $common {expr {[lsearch -exact $path $inst] < 0 ? $inst : [continue]}}]
    }
    return [lindex $common 0]
  }

  # Each move is tried, timed and undone; the best one that gains is kept.
  proc balance {slice target offset} {
    variable leaf_cells
    variable delay_cells
    variable moves_per_slice
    variable close_enough
    set db [ord::get_db]
    set pin [get_pins [$slice getName]/core_clk]
    set moves {}
    for {set step 0} {$step < $moves_per_slice} {incr step} {
      set now [expr {[error_of $pin $target] + $offset}]
      if {abs($now) <= $close_enough} {
        break
      }
      lassign [chain_of $slice] leaf delays
      set best {}
      set best_error $now

      # Removing a delay cell is tried first, since its undo makes a new cell.
      if {$now > 0 && [llength $delays]} {
        set inst [lindex $delays end]
        set master [[$inst getMaster] getName]
        set location [$inst getLocation]
        set load {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
          if {[$iterm getInst] ne $inst} {
            set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          }
        }
        remove_cell $inst
        estimate_parasitics -placement
        set error [expr {[error_of $pin $target] + $offset}]

        # A removal can overshoot: the delay cell also drives the wire to
        # the leaf, so taking it out can gain far more than its own delay.
        # Another delay cell in its place is then tried as one move.
        set swaps {}
        if {$error < 0} {
          foreach name $delay_cells {
            if {$name eq $master} {
              continue
            }
            set trial [add_delay $slice $leaf $name $load]
            $trial setLocation {*}$location
            $trial setPlacementStatus PLACED
            estimate_parasitics -placement
            lappend swaps $name [expr {[error_of $pin $target] + $offset}]
            remove_cell $trial
            estimate_parasitics -placement
          }
        }
        set inst [add_delay $slice $leaf $master $load]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        estimate_parasitics -placement
        if {abs($error) < abs($best_error) - 0.5} {
          set best [list remove [$inst getName] $master]
          set best_error $error
        }
        foreach {name swap_error} $swaps {
          if {abs($swap_error) < abs($best_error) - 0.5} {
            set best [list swap [$inst getName] $name $load $location]
            set best_error $swap_error
          }
        }
      }

      lassign [chain_of $slice] leaf delays

      # resize the leaf buffer or a delay cell
      set resizable [lmap inst $delays {list $inst $delay_cells}]
      if {$leaf ne "NULL"} {
        lappend resizable [list $leaf $leaf_cells]
      }
      foreach entry $resizable {
        lassign $entry inst masters
        set old [$inst getMaster]
        foreach name $masters {
          if {$name eq [$old getName]} {
            continue
          }
          $inst swapMaster [$db findMaster $name]
          set error [expr {[error_of $pin $target] + $offset}]
          if {abs($error) < abs($best_error) - 0.5} {
            set best [list resize [$inst getName] $name]
            set best_error $error
          }
        }
        $inst swapMaster $old
      }

      # add a delay cell, only where the slice is early
      if {$now < 0} {
        foreach name $delay_cells {
          set inst [add_delay $slice $leaf $name]
          estimate_parasitics -placement
          set error [expr {[error_of $pin $target] + $offset}]
          remove_cell $inst
          estimate_parasitics -placement
          if {abs($error) < abs($best_error) - 0.5} {
            set best [list add {} $name]
            set best_error $error
          }
        }
      }

      if {![llength $best]} {
        break
      }
      lassign $best kind inst_name master load location
      switch $kind {
        swap {
          remove_cell [[ord::get_db_block] findInst $inst_name]
          set inst [add_delay $slice $leaf $master $load]
          $inst setLocation {*}$location
          $inst setPlacementStatus PLACED
          set inst_name [$inst getName]
          estimate_parasitics -placement
        }
        resize {
          [[ord::get_db_block] findInst $inst_name] swapMaster [$db findMaster $master]
        }
        add {
          set inst_name [[add_delay $slice $leaf $master] getName]
          estimate_parasitics -placement
        }
        remove {
          remove_cell [[ord::get_db_block] findInst $inst_name]
          estimate_parasitics -placement
        }
      }
      lappend moves [format "%s %s %s (%+.1f ps)" $kind $inst_name $master $best_error]
    }
    return $moves
  }
}

slice_clocks::read_model $::env(SLICE_SLOW_LIB) core_clk
set block [ord::get_db_block]
set slices [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mre_slice"} {
    continue
  }
  set inst
}]

# target and each slice's error on the stage's parasitics, then the
# offset of the placement estimate from them
set target [mean_clock_arrival core_clk slow]
set stage_errors {}
foreach slice $slices {
  dict set stage_errors $slice [slice_clocks::error_of [get_pins [$slice getName]/core_clk] $target]
}
if {$slice_clocks::parasitics ne "placement"} {
  estimate_parasitics -placement
}
set estimate_target [mean_clock_arrival core_clk slow]
utl::info FLW 984 [format "top registers' mean clock arrival %.1f ps on the %s parasitics, %.1f ps estimated" \
  $target $slice_clocks::parasitics $estimate_target]

# Each slice is brought to the target first. A slice that stays late sets
# a common aim for the others, so that the four stay together.
set offsets {}
set moves {}
foreach slice $slices {
  set pin [get_pins [$slice getName]/core_clk]
  dict set offsets $slice [expr {[dict get $stage_errors $slice] - [slice_clocks::error_of $pin $estimate_target] \
    - $slice_clocks::aim}]
  dict set moves $slice [slice_clocks::balance $slice $estimate_target [dict get $offsets $slice]]
}
# Where a slice stays late, since nothing of its own can make it earlier,
# the top's registers take a delay cell at the head of their own subtree,
# and the slices are balanced again.
set residuals [lmap slice $slices {slice_clocks::residual $slice $estimate_target $offsets}]
if {$slice_clocks::moves_per_slice && [tcl::mathfunc::max {*}$residuals] > 2 * $slice_clocks::close_enough} {
  set head [slice_clocks::register_head $slices]
  if {$head ne ""} {
    set head_pin [$head getName]/[expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
    set best {}
    foreach master $slice_clocks::delay_cells {
      insert_buffer -load_pins [get_pins $head_pin] -buffer_cell $master \
        -buffer_name core_clk_register_delay -net_name core_clk_register_delay_net
      set inst [slice_clocks::driver_of [$block findITerm $head_pin]]
      estimate_parasitics -placement
      set shifted [mean_clock_arrival core_clk slow]
      set late [tcl::mathfunc::max {*}[lmap slice $slices {slice_clocks::residual $slice $shifted $offsets}]]
      slice_clocks::remove_cell $inst
      estimate_parasitics -placement
      if {![llength $best] || abs($late) < abs([lindex $best 1])} {
        set best [list $master $late]
      }
    }
    lassign $best master late
    insert_buffer -load_pins [get_pins $head_pin] -buffer_cell $master \
      -buffer_name core_clk_register_delay -net_name core_clk_register_delay_net
    set inst [slice_clocks::driver_of [$block findITerm $head_pin]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set estimate_target [mean_clock_arrival core_clk slow]
    utl::info FLW 988 [format "a slice stays late: %s ahead of %s, top registers' estimate now %.1f ps, latest slice %+.1f ps" \
      $master [$head getName] $estimate_target $late]
    foreach slice $slices {
      dict lappend moves $slice {*}[slice_clocks::balance $slice $estimate_target [dict get $offsets $slice]]
    }
  }
}

set aim [tcl::mathfunc::max 0.0 {*}[lmap slice $slices {slice_clocks::residual $slice $estimate_target $offsets}]]
if {$aim > 2 * $slice_clocks::close_enough} {
  utl::info FLW 987 [format "a late slice sets the aim %+.1f ps later" $aim]
  foreach slice $slices {
    if {[slice_clocks::residual $slice $estimate_target $offsets] < $aim - 2 * $slice_clocks::close_enough} {
      dict lappend moves $slice {*}[slice_clocks::balance $slice $estimate_target \
        [expr {[dict get $offsets $slice] - $aim}]]
    }
  }
}

foreach slice $slices {
  set done [dict get $moves $slice]
  lassign [slice_clocks::chain_of $slice] leaf delays
  utl::info FLW 985 [format "%s: registers %+.1f ps from the top's mean, %+.1f ps after %d moves; leaf %s, %d delay cells" \
    [$slice getName] [dict get $stage_errors $slice] \
    [expr {[slice_clocks::residual $slice $estimate_target $offsets] + $slice_clocks::aim}] \
    [llength $done] [expr {$leaf eq "NULL" ? "none" : [[$leaf getMaster] getName]}] [llength $delays]]
  foreach move $done {
    utl::info FLW 986 "  $move"
  }
}

slice_clocks::use_parasitics $slice_clocks::parasitics
