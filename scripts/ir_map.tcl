set out $::env(IR_OUT)

# layout, libraries and parasitics
if {[file extension $::env(IR_DB)] eq ".odb"} {
  read_db $::env(IR_DB)
} else {
  foreach lef $::env(IR_LEFS) {
    read_lef $lef
  }
  read_def $::env(IR_DB)
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
}

# Layer resistances come from the kit's RC script. It gives M8 and M9
# none, and the solver stops on a strap there, so they take the kit's
# extraction rules' figures, 0.338 and 0.356 ohm per square. Sign-off
# gives both M7's 0.401, which reads 12 to 14% more drop at the top.
source $::env(IR_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# functional mode, every input and register output at the stated activity
set ::clock_tree_built 1
source $::env(IR_SDC)
set_power_activity -input -activity $::env(IR_ACTIVITY)
set registers [get_pins -of_objects [all_registers -cells] -filter "direction == output"]
set_power_activity -pins $registers -activity $::env(IR_ACTIVITY)
report_power -digits 6 > $out/power.rpt

# outline and macros for the map
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layout [open $out/layout.txt w]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}
puts $layout "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $layout "macro [$inst getName] [microns [$inst getBBox]]"
  }
}
close $layout

# each rail from its own sources
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.csv
}
