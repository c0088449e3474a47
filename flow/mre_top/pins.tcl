source [file join $::env(FLOW_DIR) grid.tcl]

namespace eval top_pins {
  variable length 0.3
  variable m5_tracks {}

  proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  }

  # the slice instances, in the order of their names
  proc slices {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "mre_slice"} {
        lappend names [$inst getName]
      }
    }
    return [lmap name [lsort -dictionary $names] {$block findInst $name}]
  }

  # the top port on the net of a slice pin, or nothing for an internal net
  proc port_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      return ""
    }
    return [lindex $ports 0]
  }

  # the shapes of a slice pin that touch the slice's south edge
  proc south_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} {
          lappend shapes $box
        }
      }
    }
    return $shapes
  }

  # a bus or single port by name, lowest bit first
  proc ports {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp {^([^\[]+)(\[([0-9]+)\])?$} [$bterm getName] -> base - index] && $base eq $name} {
        lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
      }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  }

  # M5 tracks near x at about the given spacing, clear of the M5 straps
  proc north_slots {x count spacing direction} {
    variable m5_tracks
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set span [expr {2 * $grid::m5_width + $grid::m5_spacing}]
    set found {}
    while {[llength $found] < $count} {
      set x [expr {$x + $direction * $spacing}]
      set track [lindex $m5_tracks [lsearch -integer -sorted -bisect $m5_tracks [expr {round($x * $dbu)}]]]
      set slot [microns $track]
      set phase [grid::offset $slot $grid::m5_pitch $grid::m5_offset]
      if {$phase > $span + 0.1 && $phase < $grid::m5_pitch - 0.1} {
        lappend found $slot
      }
    }
    return $found
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [top_pins::microns [$die yMax]]

# South edge: each header and copy pin sits at the x and on the layer of
# the slice pin that it feeds, at the slice origins of the floorplan.
set origins $::env(SLICE_ORIGINS)
set slices [top_pins::slices]
if {[llength $slices] != [llength $origins] / 2} {
  utl::error FLW 931 "[llength $slices] slices for [expr {[llength $origins] / 2}] origins"
}
set placed 0
foreach inst $slices {origin_x origin_y} $origins {
  foreach iterm [$inst getITerms] {
    set shapes [top_pins::south_shapes [$iterm getMTerm]]
    if {![llength $shapes]} {
      continue
    }
    set port [top_pins::port_of $iterm]
    if {$port eq ""} {
      utl::error FLW 932 "[$inst getName]/[[$iterm getMTerm] getName] reaches no top port"
    }
    set box [lindex $shapes 0]
    set x [expr {$origin_x + [top_pins::microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set width [top_pins::microns [$box getDX]]
    place_pin -pin_name [$port getName] -layer [[$box getTechLayer] getName] \
      -location [list $x [expr {$top_pins::length / 2}]] -pin_size [list $width $top_pins::length]
    incr placed
  }
}
utl::info FLW 933 "$placed south pins placed under their slice pins"

# North edge: the core clock at the centre, the register port west of it,
# the core reset and scan east of it
set m5 [[ord::get_db_tech] findLayer M5]
set top_pins::m5_tracks [[$block findTrackGrid $m5] getGridX]
set centre [expr {([top_pins::microns [$die xMin]] + [top_pins::microns [$die xMax]]) / 2}]
set y [expr {$die_top - $top_pins::length / 2}]
set spacing 0.48

set west {}
foreach name {reg_clk reg_rst_n cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata} {
  lappend west {*}[top_pins::ports $name]
}
set east {}
foreach name {core_rst_n scan_en scan_in scan_out} {
  lappend east {*}[top_pins::ports $name]
}

set clock_x [lindex [top_pins::north_slots [expr {$centre - $spacing / 2}] 1 [expr {$spacing / 2}] 1] 0]
set north [list [list core_clk $clock_x]]
foreach name $west x [top_pins::north_slots $clock_x [llength $west] $spacing -1] {
  lappend north [list $name $x]
}
foreach name $east x [top_pins::north_slots $clock_x [llength $east] $spacing 1] {
  lappend north [list $name $x]
}
foreach pin $north {
  lassign $pin name x
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $top_pins::length]
}
utl::info FLW 935 "[llength $north] north pins placed about x = [format %.1f $centre] um"
