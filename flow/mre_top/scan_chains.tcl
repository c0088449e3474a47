# The top's own scan flip-flops, stitched by place after global placement
# into the chains on scan_in and scan_out 32 to 35, recorded as chains 0 to
# 3 from that first port. Each chain keeps to one
# clock: reg_clk's registers take one chain and core_clk's the rest. A
# domain's chains split its flip-flops into strips of equal count from west
# to east, and each chain runs south along the west half of its strip and
# back north along the east half, so both its ends lie near the north pins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set first_port 32
set domains {reg_clk 1 core_clk 3}
set band [expr {4 * 0.27}]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Synchronizer first stages must not drive a scan output, or the crossing
# check sees a second load on them.
set first_stages {*release_stage* *first_stage*}

# scan flip-flops by clock
set flops [dict create]
set domain_of [dict create]
dict for {clock count} $domains {
  dict set flops $clock {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain_of [sta::sta_to_db_inst $cell] $clock
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domain_of $inst]} {
    utl::error FLW 971 "scan flip-flop [$inst getName] has no clock of its own chains"
  }
  set box [$inst getBBox]
  dict lappend flops [dict get $domain_of $inst] [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Orders flip-flops in bands of rows, north to south or south to north,
# turning at the end of every band.
proc snake {flops band southward} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [expr {int(floor([lindex $flop 2] / $band))}] {*}$flop]
  }
  set keyed [lsort -integer -index 0 {*}[expr {$southward ? "-decreasing" : ""}] $keyed]
  set ordered {}
  set turn 0
  set current {}
  foreach entry $keyed {
    if {[llength $current] && [lindex $entry 0] != [lindex $current 0 0]} {
      lappend ordered {*}[lsort -real -index 2 {*}[expr {$turn ? "-decreasing" : ""}] $current]
      set turn [expr {!$turn}]
      set current {}
    }
    lappend current $entry
  }
  lappend ordered {*}[lsort -real -index 2 {*}[expr {$turn ? "-decreasing" : ""}] $current]
  return [lmap entry $ordered {lindex $entry 1}]
}

# strips of equal count, west to east, for each domain
set chains {}
dict for {clock count} $domains {
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set total [llength $members]
  if {$total < $count} {
    utl::error FLW 972 "$total scan flip-flops on $clock for $count chains"
  }
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $members [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set middle [expr {[llength $strip] / 2}]
    set chain [concat [snake [lrange $strip 0 [expr {$middle - 1}]] $band 1] \
                      [snake [lrange $strip $middle end] $band 0]]
    foreach pattern $first_stages {
      if {[string match $pattern [[lindex $chain end] getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
      }
    }
    lappend chains [list $clock $chain]
  }
}

# Places a port buffer just inside the core under its pin.
proc place_under_pin {inst bterm} {
  set core [ord::get_db_core]
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# stitch, with a buffer at each scan port
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance"
set index $first_port
foreach entry $chains {
  lassign $entry clock chain

  # scan_in has no load in the RTL
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer$index"]
  set net [odb::dbNet_create $block "scan_in_buffered$index"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $net
  place_under_pin $buffer $scan_in

  set position 0
  foreach inst $chain {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set net [[$inst findITerm QN] getNet]
    puts $record "[expr {$index - $first_port}]\t$position\t[$inst getName]"
    incr position
  }

  # the RTL ties scan_out low until the chains exist
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  place_under_pin $buffer $scan_out

  # SDFH has only QN, so each stage inverts the shifted bit
  utl::info FLW 973 [format "chain %d on %s: %d flip-flops, %s from scan_in to scan_out, %s to %s" $index $clock \
    [llength $chain] [expr {[llength $chain] % 2 ? "inverted" : "not inverted"}] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $record
