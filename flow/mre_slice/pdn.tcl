source [file join $::env(FLOW_DIR) grid.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The slice's straps repeat the top's pattern, so their offsets are taken
# from the die origin and moved to the core's edge here.
set core [ord::get_db_core]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# standard cell grid, with the M6 straps as the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $grid::rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid::rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $grid::m5_width -spacing $grid::m5_spacing \
  -pitch $grid::m5_pitch -offset [grid::offset $grid::m5_offset $grid::m5_pitch $core_x]
add_pdn_stripe -grid core -layer M6 -width $grid::m6_width -spacing $grid::m6_spacing \
  -pitch $grid::m6_pitch -offset [grid::offset $grid::m6_offset $grid::m6_pitch $core_y]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply stripes join the M5 straps that cross them
define_pdn_grid -name sram -macro -default -voltage_domains CORE \
  -orient {R0 MY} -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
