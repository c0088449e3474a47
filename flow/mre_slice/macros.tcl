source [file join $::env(FLOW_DIR) mre_slice floorplan.tcl]

namespace eval slice {
  # the one macro instance whose name matches the pattern
  proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 901 "[llength $found] macros match $pattern, one expected"
    }
    return [lindex $found 0]
  }

  proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  }

  # Places a macro with its lower left corner at x y of the core. Its M4
  # pins sit on its left edge, which MY turns to the east. Beyond the halo
  # the pin edge gets a soft keep-out: global placement leaves it to the
  # pins' escape wires, while repair may still put hold buffers there. A
  # hard one would cover the rows' end caps.
  proc place {pattern x y orientation} {
    variable halo
    variable pin_keepout
    variable macro_step
    set core [ord::get_db_core]
    set inst [find_macro $pattern]
    set x [expr {floor(([microns [$core xMin]] + $x) / 0.054 + 1e-6) * 0.054}]
    set y [expr {ceil(([microns [$core yMin]] + $y) / $macro_step - 1e-6) * $macro_step}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    if {$orientation eq "R0"} {
      set left [expr {$x - $halo - $pin_keepout}]
    } else {
      set left [expr {$x + $width + $halo}]
    }
    create_blockage -region [list $left $y [expr {$left + $pin_keepout}] [expr {$y + $height}]] \
      -inst [$inst getName] -soft
  }

  # the highest core y at which a macro of this height still fits the grid
  proc below_top {height} {
    variable macro_step
    set core [ord::get_db_core]
    set top [expr {floor(([microns [$core yMax]] - $height) / $macro_step + 1e-6) * $macro_step}]
    return [expr {$top - [microns [$core yMin]]}]
  }

  proc size {pattern} {
    set master [[find_macro $pattern] getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
  }
}

set core [ord::get_db_core]
set core_width [slice::microns [$core dx]]
set halo $slice::halo
lassign [slice::size *u_way0*] way_width way_height
lassign [slice::size *u_low*] buffer_width buffer_height

# VNI ways along the north edge, two pairs facing each other across a
# channel, so that every way's pins face the lookup logic in a channel
set y [slice::below_top $way_height]
set x 0
slice::place *u_vni_lookup*u_way0* $x $y MY
set x [expr {$x + $way_width + $slice::way_channel}]
slice::place *u_vni_lookup*u_way1* $x $y R0
set x [expr {$x + $way_width + 2 * $halo}]
slice::place *u_vni_lookup*u_way2* $x $y MY
set x [expr {$x + $way_width + $slice::way_channel}]
slice::place *u_vni_lookup*u_way3* $x $y R0

# header buffer in the south middle, back to back: the low half faces the
# parser in the west, the high half the copy output in the east
set y $slice::buffer_band
slice::place *u_header_buffer*u_low* [expr {$core_width / 2 - $halo - $buffer_width}] $y R0
slice::place *u_header_buffer*u_high* [expr {$core_width / 2 + $halo}] $y MY

# flood list up the east edge, facing the walker
set x [expr {$core_width - $way_width}]
set y $slice::south_band
slice::place *u_flood_list*u_even* $x $y R0
slice::place *u_flood_list*u_odd* $x [expr {$y + $way_height + 2 * $halo}] R0
