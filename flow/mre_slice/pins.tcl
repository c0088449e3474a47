source [file join $::env(FLOW_DIR) grid.tcl]

namespace eval slice_pins {
  # Pin slots repeat every 0.144 um on M3 (every fourth track) and on M5
  # (every third track), shifted against each other: about 14 pins a micron.
  variable slot_pitch 0.144
  variable m3_start 0.009
  variable m5_start 0.060
  variable length 0.3
  variable width {M3 0.018 M5 0.024}

  proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  }

  # the port names of a bus, lowest bit first, or the port itself
  proc bus {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
      return [list $name]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
        lappend bits [list $index [$bterm getName]]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 911 "no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  }

  # M5 slots that would run into a supply strap are left out
  proc clear_of_straps {x} {
    set span [expr {2 * $grid::m5_width + $grid::m5_spacing}]
    set phase [grid::offset $x $grid::m5_pitch $grid::m5_offset]
    return [expr {$phase > $span + 0.1 && $phase < $grid::m5_pitch - 0.1}]
  }

  # slots {x layer} between x0 and x1, west to east
  proc slots {x0 x1 layers} {
    variable slot_pitch
    variable m3_start
    variable m5_start
    set found {}
    foreach layer $layers {
      set start [expr {$layer eq "M3" ? $m3_start : $m5_start}]
      set k [expr {int(ceil(($x0 - $start) / $slot_pitch))}]
      for {set x [expr {$start + $k * $slot_pitch}]} {$x <= $x1} {set x [expr {$x + $slot_pitch}]} {
        if {$layer eq "M3" || [clear_of_straps $x]} {
          lappend found [list [format %.3f $x] $layer]
        }
      }
    }
    return [lsort -real -index 0 $found]
  }

  # Spreads the pins evenly over the slots, in order from west to east, on
  # the south or north die edge.
  proc place_row {pins slots edge} {
    variable length
    variable width
    set die [[ord::get_db_block] getDieArea]
    if {$edge eq "south"} {
      set y [expr {[microns [$die yMin]] + $length / 2}]
    } else {
      set y [expr {[microns [$die yMax]] - $length / 2}]
    }
    set count [llength $pins]
    set room [llength $slots]
    if {$count > $room} {
      utl::error FLW 912 "$count pins for $room slots on the $edge edge"
    }
    set i 0
    foreach pin $pins {
      lassign [lindex $slots [expr {int(($i + 0.5) * $room / $count)}]] x layer
      place_pin -pin_name $pin -layer $layer -location [list $x $y] \
        -pin_size [list [dict get $width $layer] $length]
      incr i
    }
  }
}

set die [[ord::get_db_block] getDieArea]
set west [expr {[slice_pins::microns [$die xMin]] + 1.0}]
set east [expr {[slice_pins::microns [$die xMax]] - 1.0}]
set centre [expr {($west + $east) / 2}]

# south edge, in the egress pipeline's order
set south {}
foreach name {hdr_data hdr_meta hdr_valid hdr_ready cp_hdr cp_desc cp_valid cp_ready} {
  lappend south {*}[slice_pins::bus $name]
}
slice_pins::place_row $south [slice_pins::slots $west $east {M3 M5}] south

# North edge, on M5 alone because the VNI ways block M1 to M4 under it.
# The clock enters at the centre, the table link lies over the ways and
# the lookup links over the lookup logic in the north east.
set north_west {}
foreach name {tbl_valid tbl_op tbl_addr tbl_data tbl_done tbl_rdata tbl_drained scan_in core_rst_n} {
  lappend north_west {*}[slice_pins::bus $name]
}
set north_east {}
foreach name {scan_en scan_out vtep_req_valid vtep_req_bank vtep_req_row vtep_req_sel vtep_req_ctx
              vtep_rsp_valid vtep_rsp_ctx vtep_rsp_data seg_req_valid seg_req_index seg_req_ctx
              seg_rsp_valid seg_rsp_ctx seg_rsp_data} {
  lappend north_east {*}[slice_pins::bus $name]
}
set clock_slot [lindex [slice_pins::slots [expr {$centre - 0.2}] [expr {$centre + 0.2}] M5] 0]
slice_pins::place_row core_clk [list $clock_slot] north
slice_pins::place_row $north_west [slice_pins::slots $west [expr {$centre - 1.0}] M5] north
slice_pins::place_row $north_east [slice_pins::slots [expr {$centre + 1.0}] $east M5] north
