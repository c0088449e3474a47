source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_DIR) common summary.tcl]

# Times the routed database as sign-off does, with parasitics extracted
# from its own wires at both corners and the constraints read afresh.
proc time_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco.spef
  }
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  if {[env_var_exists_and_non_empty ECO_MARGIN_SDC]} {
    source $::env(ECO_MARGIN_SDC)
  }
  set_propagated_clock [all_clocks]
}

# Sign-off's extraction read hold about 2 ps worse than the flow's own, and
# a block read flat inside the top a few more, so the level sets the hold
# the ECO keeps in hand (ps).
set hold_margin $::env(ECO_HOLD_MARGIN)

proc misses {hold_margin} {
  set count [llength [find_timing_paths -path_delay max -group_path_count 1000000 -slack_max 0]]
  incr count [llength [find_timing_paths -path_delay min -group_path_count 1000000 -slack_max $hold_margin]]
  return $count
}

# routed database
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(LAYER_PARASITICS_FILE)
time_routed
write_summary 5_2_route

set block [ord::get_db_block]
set missed [misses $hold_margin]
utl::info FLW 951 "$missed timing ends miss on the routed database"

# what stands before an edit: each cell's master and place, each net's pins
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins {}
  set wired {}
  foreach net [$block getNets] {
    dict set pins $net [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    if {[$net getWire] ne "NULL"} {
      lappend wired [$net getName]
    }
  }
  return [list $cells $pins $wired]
}

# Only new and resized cells may move in legalization, and nets whose pins
# changed or moved are routed anew. Returns the number of changed cells.
proc route_changes {block before} {
  lassign $before cells pins wired
  foreach inst [$block getInsts] {
    if {[dict exists $cells $inst] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $cells $inst] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set changed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
    if {![dict exists $cells $inst] ||
        [dict get $cells $inst] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set changed $inst 1
    }
  }
  check_placement -verbose

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set touched [expr {![dict exists $pins $net] ||
                       [dict get $pins $net] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [$iterm getInst]]} {
        set touched 1
      }
    }
    if {$touched} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  utl::info FLW 952 "[dict size $changed] cells new or changed, $rerouted nets routed anew"
  global_route -end_incremental

  # A resize that was tried and undone can still leave its nets without
  # their detailed wires.
  set lost 0
  foreach name $wired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      incr lost
    }
  }
  if {$lost} {
    utl::info FLW 955 "$lost more nets lost their wires in the incremental route"
  }
  if {[dict size $changed] || $lost} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
    global_connect
  }
  return [expr {[dict size $changed] + $lost}]
}

# A level's own clock balancing against its hardened blocks, once more on
# the routed wires. Its edits are routed and timed before it looks again.
# The last pass only measures.
if {[env_var_exists_and_non_empty ECO_BALANCE_TCL]} {
  namespace eval slice_clocks {
    variable stage routed
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {$pass == 3} {
      set slice_clocks::moves_per_slice 0
    }
    set before [snapshot $block]
    global_route -start_incremental
    source $::env(ECO_BALANCE_TCL)
    set changed [route_changes $block $before]
    time_routed
    if {!$changed} {
      break
    }
    write_summary 5_2_balance
  }
  set missed [misses $hold_margin]
  utl::info FLW 954 "$missed timing ends miss after the clock balancing"
}

# Hold buffers on a path short of the setup margin whose end has hold to
# spare. Hold repair before routing pads some paths that the routed clock
# then leaves with tens of ps of hold, and setup repair doesn't take them
# out. A buffer goes only while its slow-corner delay, more than it takes
# from hold at the fast corner, fits in the end's hold slack above the
# hold margin.
proc unpad_hold {hold_margin setup_margin} {
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max $setup_margin] {
    set short [find_timing_paths -to [get_property $path endpoint] -path_delay min]
    if {![llength $short]} {
      continue
    }
    set room [expr {[get_property [lindex $short 0] slack] - $hold_margin}]
    set need [expr {$setup_margin - [get_property $path slack]}]
    set entered {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_full_name [$pin instance]]
      if {![string match hold* $inst] || [llength [get_pins -of_objects [get_nets -of_objects [get_pins $inst/Y]]]] != 2} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set entered [get_property $point arrival]
      } elseif {$entered ne "" && $need > 0} {
        set delay [expr {[get_property $point arrival] - $entered}]
        if {$delay <= $room} {
          lappend names $inst
          set room [expr {$room - $delay}]
          set need [expr {$need - $delay}]
        }
      }
    }
  }
  set names [lsort -unique $names]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  utl::info FLW 956 "[llength $names] hold buffers taken off paths short of $setup_margin ps setup with hold to spare"
}

# a level's own setup margin for taking hold buffers out (ps)
if {[env_var_exists_and_non_empty ECO_UNPAD_SETUP_MARGIN]} {
  set before [snapshot $block]
  global_route -start_incremental
  unpad_hold $hold_margin $::env(ECO_UNPAD_SETUP_MARGIN)
  if {[route_changes $block $before]} {
    time_routed
    write_summary 5_2_unpad
  }
  set missed [misses $hold_margin]
  utl::info FLW 957 "$missed timing ends miss after the hold buffers came out"
}

# A round's new wires move a few ends again, so up to three rounds are run.
proc repair_rounds {block hold_margin} {
  set missed [misses $hold_margin]
  set round 0
  while {$missed && $round < 3} {
    incr round
    set before [snapshot $block]

    # the last misses, with the logic left as it is
    global_route -start_incremental
    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
    repair_timing -hold -hold_margin $hold_margin {*}[env_var_or_empty ECO_HOLD_ARGS]
    if {![route_changes $block $before]} {
      break
    }

    time_routed
    write_summary 5_2_eco
    set missed [misses $hold_margin]
    utl::info FLW 953 "$missed timing ends miss after repair round $round"
  }
}
repair_rounds $block $hold_margin

# Hold buffers that the rounds above added, or that the routed clock left
# with hold to spare, on a path short of the setup margin. The smallest
# delay cell gives a path that misses hold by a picosecond or two 15 ps or
# more at the fast corner, and about 2.5 times that of setup at the slow
# one. Here a buffer goes while its own delay at the fast corner, on the
# shortest path through it, fits in the end's hold slack above the hold
# margin; the rounds then run again on whatever misses.
proc unpad_hold_fast {hold_margin setup_margin} {
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max $setup_margin] {
    set short [find_timing_paths -to [get_property $path endpoint] -path_delay min]
    if {![llength $short]} {
      continue
    }
    set room [expr {[get_property [lindex $short 0] slack] - $hold_margin}]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_full_name [$pin instance]]
      if {![string match hold* $inst] || [get_property $pin direction] ne "output" || $inst in $names ||
          [llength [get_pins -of_objects [get_nets -of_objects [get_pins $inst/Y]]]] != 2} {
        continue
      }
      set through [lindex [find_timing_paths -through [get_pins $inst/Y] -path_delay min -scenes fast] 0]
      if {$through eq ""} {
        continue
      }
      set entered {}
      set delay {}
      foreach step [get_property $through points] {
        set step_pin [get_full_name [get_property $step pin]]
        if {$step_pin eq "$inst/A"} {
          set entered [get_property $step arrival]
        } elseif {$step_pin eq "$inst/Y" && $entered ne ""} {
          set delay [expr {[get_property $step arrival] - $entered}]
        }
      }
      if {$delay ne "" && $delay <= $room} {
        lappend names $inst
        set room [expr {$room - $delay}]
      }
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  utl::info FLW 958 "[llength $names] hold buffers taken off paths short of $setup_margin ps setup by their fast-corner delay"

  # Then each hold buffer that stays on such a path steps down one size
  # (HB4 to HB3 to HB2 to HB1) while the end keeps the hold margin, timed
  # after each step; a step that leaves the end short is taken back.
  set resized 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max $setup_margin] {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name [$pin instance]]
      if {![string match hold* $name] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      set master [[$inst getMaster] getName]
      while {[regexp {^HB([234])xp67_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        set smaller [[ord::get_db] findMaster "HB[expr {$size - 1}]xp67_ASAP7_75t_$vt"]
        $inst swapMaster $smaller
        set short [find_timing_paths -to $end -path_delay min]
        if {![llength $short] || [get_property [lindex $short 0] slack] < $hold_margin} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          break
        }
        set master [$smaller getName]
        incr resized
      }
    }
  }
  utl::info FLW 960 "$resized steps down of hold buffers on paths short of $setup_margin ps setup"
  return [expr {[llength $names] + $resized}]
}

# a level's own setup margin for that last pass (ps)
if {[env_var_exists_and_non_empty ECO_UNPAD_FAST_SETUP_MARGIN]} {
  set before [snapshot $block]
  global_route -start_incremental
  unpad_hold_fast $hold_margin $::env(ECO_UNPAD_FAST_SETUP_MARGIN)
  if {[route_changes $block $before]} {
    time_routed
    write_summary 5_2_unpad_fast
    utl::info FLW 959 "[misses $hold_margin] timing ends miss after the hold buffers came out by their fast-corner delay"
    repair_rounds $block $hold_margin
  }
}

# filler cells and the routed database for the final stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
