namespace eval top_macros {
  # Extra keep-out on a bank's pin edge for the escape of its M4 pins. The
  # segment banks have eleven pins a micron there.
  variable pin_keepout 5.0

  # A bank's y is a multiple of both the M4 track pitch (0.048), so that its
  # pins sit on tracks, and the row height (0.27).
  variable bank_step 2.16

  # Channels between facing banks: at least 20 um, for 15.7 um of rows
  # inside the halos (rows under 14 um beside a macro get no tap cell), and
  # wide enough to take every connected pin of both banks on half of the M3
  # and M5 tracks.
  variable min_channel 20.0
  variable track_share 0.5

  # strip over the slices' north pins kept free of cells, in um
  variable pin_strip 10.8

  # Height of the strip over the bank row, for the register port under the
  # north pins and the write data. The strip under the row takes the rest
  # of the band, because it also carries the links into the slices.
  variable north_strip 12.96

  # room at the die centre for the logic that the slices share
  variable centre_gap 60.0

  proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  }

  # the instances of a master, in the order of their names
  proc by_master {name} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $name} {
        lappend names [$inst getName]
      }
    }
    return [lmap name [lsort -dictionary $names] {$block findInst $name}]
  }

  proc on_sites {x} {
    set site [microns [[lindex [[ord::get_db_block] getRows] 0] getSpacing]]
    return [expr {ceil($x / $site - 1e-6) * $site}]
  }

  proc size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
  }

  # signal pins whose net reaches another pin
  proc connected_pins {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr count
      }
    }
    return $count
  }

  # channel between two facing banks
  proc channel {left right} {
    variable min_channel
    variable track_share
    set tech [ord::get_db_tech]
    set per_micron 0.0
    foreach layer {M3 M5} {
      set per_micron [expr {$per_micron + 1.0 / [microns [[$tech findLayer $layer] getPitch]]}]
    }
    set pins [expr {[connected_pins $left] + [connected_pins $right]}]
    set width [expr {$pins / ($per_micron * $track_share) + 2 * $::env(MACRO_ROWS_HALO_X)}]
    return [expr {max($min_channel, [on_sites $width])}]
  }

  # A bank in R0 has its M4 pins on its west edge, in MY on its east edge.
  # The pin edge gets a placement keep-out beyond the halo. It is soft,
  # because the end caps of the rows beside the bank lie under it.
  proc place_bank {inst x y orientation} {
    variable pin_keepout
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lassign [size $inst] width height
    set halo $::env(MACRO_ROWS_HALO_X)
    if {$orientation eq "R0"} {
      set left [expr {$x - $halo - $pin_keepout}]
    } else {
      set left [expr {$x + $width + $halo}]
    }
    create_blockage -region [list $left $y [expr {$left + $pin_keepout}] [expr {$y + $height}]] \
      -inst [$inst getName] -soft
  }
}

# slices, west to east at the origins that the outline was derived with
set slices [top_macros::by_master mre_slice]
set origins $::env(SLICE_ORIGINS)
if {[llength $slices] != [llength $origins] / 2} {
  utl::error FLW 941 "[llength $slices] slices for [expr {[llength $origins] / 2}] origins"
}
foreach inst $slices {x y} $origins {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# The rows under the slices hold the port buffers of the south pins alone.
# A soft blockage keeps the global placer from parking other cells there,
# on the far side of the slices from their logic.
set core [ord::get_db_core]
set west [top_macros::microns [[[lindex $slices 0] getBBox] xMin]]
set east [top_macros::microns [[[lindex $slices end] getBBox] xMax]]
set south [top_macros::microns [[[lindex $slices 0] getBBox] yMin]]
create_blockage -region [list $west [top_macros::microns [$core yMin]] $east $south] -soft

# north band, between the slices' north edge and the core's
set band_bottom 0.0
foreach inst $slices {
  set band_bottom [expr {max($band_bottom, [top_macros::microns [[$inst getBBox] yMax]])}]
}
set band_top [top_macros::microns [$core yMax]]

# The slices' north pins stand at seven a micron on M5 alone. A soft
# blockage along their edge keeps the global placer's cells out of it, so
# the lookup links and table links have horizontal tracks left to reach
# them. A partial blockage would be better, but the detailed placer's check
# rejects the tap cells under it.
create_blockage -region [list $west $band_bottom $east [expr {$band_bottom + $top_macros::pin_strip}]] -soft

# The banks stand in one row near the top of the band, the VTEP banks in
# the west half and the segment banks in the east half. Two banks face each
# other across a channel in which their own logic (address, write data and
# read registers) stands, and pairs stand back to back, so every pin edge
# faces logic. The halves leave a gap at the die centre for the logic that
# all slices share: the displacement table with its four row multiplexers
# and the crossbars' request queues and arbiters. East-west wires there pass
# on M2 to M6 over the whole band, where the banks leave only M5 and M6.
set vtep [top_macros::by_master fakeram_256x64]
set segment [top_macros::by_master fakeram7_64x256]
if {[llength $vtep] != 4 || [llength $segment] != 4} {
  utl::error FLW 942 "[llength $vtep] VTEP and [llength $segment] segment banks, four of each expected"
}
set halves [list [list [lrange $vtep 0 1] [lrange $vtep 2 3]] [list [lrange $segment 0 1] [lrange $segment 2 3]]]

set row_height 0.0
foreach inst [concat $vtep $segment] {
  set row_height [expr {max($row_height, [lindex [top_macros::size $inst] 1])}]
}
set step $top_macros::bank_step
set row_y [expr {round(($band_top - $top_macros::north_strip - $row_height) / $step) * $step}]

# the west half ends half a gap west of the die centre
set back_to_back [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
set west_width [expr {-$back_to_back}]
foreach pair [lindex $halves 0] {
  lassign $pair left right
  set west_width [expr {$west_width + [lindex [top_macros::size $left] 0] + [top_macros::channel $left $right] \
                          + [lindex [top_macros::size $right] 0] + $back_to_back}]
}
set die [[ord::get_db_block] getDieArea]
set centre [expr {([top_macros::microns [$die xMin]] + [top_macros::microns [$die xMax]]) / 2}]
set starts [list [expr {$centre - $top_macros::centre_gap / 2 - $west_width}] \
              [expr {$centre + $top_macros::centre_gap / 2}]]

set channels {}
foreach pairs $halves x $starts {
  foreach pair $pairs {
    lassign $pair left right
    set channel [top_macros::channel $left $right]
    lappend channels $channel
    set x [top_macros::on_sites $x]
    top_macros::place_bank $left $x $row_y MY
    set x [top_macros::on_sites [expr {$x + [lindex [top_macros::size $left] 0] + $channel}]]
    top_macros::place_bank $right $x $row_y R0
    set x [expr {$x + [lindex [top_macros::size $right] 0] + $back_to_back}]
  }
}
utl::info FLW 943 [format "bank row from x = %.1f to %.1f um at y = %.2f um, channels %s um, centre gap %.1f um" \
  [lindex $starts 0] [expr {$x - $back_to_back}] $row_y [join [lmap channel $channels {format %.2f $channel}] ", "] \
  $top_macros::centre_gap]
