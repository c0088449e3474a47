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

# A round's new wires move a few ends again, so up to three rounds are run.
set round 0
while {$missed && $round < 3} {
  incr round
  # what stands before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins {}
  foreach net [$block getNets] {
    dict set pins $net [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }

  # the last misses, with the logic left as it is
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin {*}[env_var_or_empty ECO_HOLD_ARGS]

  # Only new and resized cells may move in legalization.
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $inst] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set changed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
    if {![dict exists $before $inst] ||
        [dict get $before $inst] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set changed $inst 1
    }
  }
  check_placement -verbose

  # Nets whose pins changed or moved are routed anew.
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
  if {![dict size $changed]} {
    global_route -end_incremental
    break
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
  global_connect

  time_routed
  write_summary 5_2_eco
  set missed [misses $hold_margin]
  utl::info FLW 953 "$missed timing ends miss after repair round $round"
}

# filler cells and the routed database for the final stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
