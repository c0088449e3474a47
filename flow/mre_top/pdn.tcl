source [file join $::env(FLOW_DIR) grid.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [ord::get_db_core]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Bumps: a 50 um array centred on the die, VDD and VSS alternating in both
# directions, each on a 16 um pad. Beside every column run three M9 straps
# of each net, VDD to the west and VSS to the east, and each pad is bridged
# to its own net's three. No M9 shape may be wider than 2 um, so straps,
# pads and bridges are built from 1.8 um bars. The pads are drawn after the
# grid.
namespace eval top_bumps {
  variable pitch 50.0
  variable pad 16.0
  variable bar 1.8
  variable strap_pitch 3.0
  variable group_offset 13.5
  variable columns
  variable rows
  variable x0
  variable y0
}
set group_reach [expr {$top_bumps::group_offset + $top_bumps::strap_pitch + $top_bumps::bar / 2}]
set top_bumps::columns [expr {int(floor(($die_width - 2 * ($group_reach + 1.0)) / $top_bumps::pitch)) + 1}]
set top_bumps::rows [expr {int(floor(($die_height - 2 * ($top_bumps::pad / 2 + 2.0)) / $top_bumps::pitch)) + 1}]
set top_bumps::x0 [expr {($die_width - ($top_bumps::columns - 1) * $top_bumps::pitch) / 2}]
set top_bumps::y0 [expr {($die_height - ($top_bumps::rows - 1) * $top_bumps::pitch) / 2}]

# standard cell grid: the slice's M5 and M6 pattern from the die origin,
# so that each slice strap continues a top strap
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $grid::rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid::rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $grid::m5_width -spacing $grid::m5_spacing \
  -pitch $grid::m5_pitch -offset [grid::offset $grid::m5_offset $grid::m5_pitch $core_x]
add_pdn_stripe -grid core -layer M6 -width $grid::m6_width -spacing $grid::m6_spacing \
  -pitch $grid::m6_pitch -offset [grid::offset $grid::m6_offset $grid::m6_pitch $core_y]

# M7 over the whole core, each net every 10.8 um. Slice origins lie on
# multiples of 10.8 um, so the M7 landings on a slice's M6 pins fall at
# the same slice coordinates in all four placements.
add_pdn_stripe -grid core -layer M7 -width $grid::m7_width \
  -spacing [expr {$grid::m7_vdd_offset - $grid::m7_vss_offset - $grid::m7_width}] -pitch $grid::m7_pitch \
  -offset [grid::offset $grid::m7_vss_offset $grid::m7_pitch $core_x] -starts_with GROUND

# M8 east-west, four 2 um straps of each net in every 50 um
set m8_width 2.0
set m8_pitch 12.5
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [grid::offset [expr {$m8_pitch / 4}] $m8_pitch $core_y]

# M9 north-south, three straps of each net beside every bump column
foreach shift [list [expr {-$top_bumps::strap_pitch}] 0 $top_bumps::strap_pitch] {
  add_pdn_stripe -grid core -layer M9 -width $top_bumps::bar \
    -spacing [expr {$top_bumps::pitch - 2 * $top_bumps::group_offset - $top_bumps::bar}] -pitch $top_bumps::pitch \
    -offset [grid::offset [expr {$top_bumps::x0 + $top_bumps::group_offset + $shift}] $top_bumps::pitch $core_x] \
    -starts_with GROUND
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid::v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid::v8_cut_pitch

# slices: the top's M7 lands on their M6 supply pins
define_pdn_grid -name slice -macro -cells mre_slice -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $grid::v6_cut_pitch

# banks: their M4 supply stripes join the M5 straps that cross them
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "mre_slice" && [$master getName] ni $banks} {
    lappend banks [$master getName]
  }
}
define_pdn_grid -name bank -macro -cells $banks -orient {R0 MY} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid bank -layers {M4 M5}
