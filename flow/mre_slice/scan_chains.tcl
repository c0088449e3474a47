# Stitches the scan flip-flops into chains by their places after global
# placement. Each chain fills one column of the core: it runs south through
# the column's west half and back north through its east half, so that both
# of its ends lie near the scan pins at the north edge.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 8
set band [expr {4 * 0.27}]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Synchronizer first stages must not drive a scan output, or the crossing
# check sees a second load on them.
set first_stages {*release_stage* *first_stage*}

# scan flip-flops, all in core_clk's domain
set domain {}
foreach cell [all_registers -clock core_clk -cells] {
  dict set domain [sta::sta_to_db_inst $cell] 1
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domain $inst]} {
    utl::error FLW 931 "scan flip-flop [$inst getName] is not clocked by core_clk"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 932 "[llength $flops] scan flip-flops for $chain_count chains"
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

# columns of equal count, west to east
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $total / $chain_count}]
  set last [expr {($k + 1) * $total / $chain_count - 1}]
  set column [lrange $flops $first $last]
  set middle [expr {[llength $column] / 2}]
  set chain [concat [snake [lrange $column 0 [expr {$middle - 1}]] $band 1] \
                    [snake [lrange $column $middle end] $band 0]]
  foreach pattern $first_stages {
    if {[string match $pattern [[lindex $chain end] getName]]} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
  }
  lappend chains $chain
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
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer$k"]
  set net [odb::dbNet_create $block "scan_in_buffered$k"]
  [$buffer findITerm A] connect [$scan_in getNet]
  [$buffer findITerm Y] connect $net
  place_under_pin $buffer $scan_in

  set position 0
  foreach inst $chain {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set net [[$inst findITerm QN] getNet]
    puts $record "$k\t$position\t[$inst getName]"
    incr position
  }

  # the RTL ties scan_out low until the chains exist
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer$k"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  place_under_pin $buffer $scan_out

  # SDFH has only QN, so each stage inverts the shifted bit
  utl::info FLW 933 [format "chain %d: %d flip-flops, %s from scan_in to scan_out, %s to %s" $k \
    [llength $chain] [expr {[llength $chain] % 2 ? "inverted" : "not inverted"}] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $record
