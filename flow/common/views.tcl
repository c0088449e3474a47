source $::env(SCRIPTS_DIR)/load.tcl

# the final database at the one corner that CORNERS names
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The constraints are read without the port drivers, because
# write_timing_model would count the driving cell into every arc, and
# without the derates, because the level above applies its own to the
# model's arcs.
set source [open $::env(LEVEL_SDC)]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
regsub -all -line {^\s*set_timing_derate\s.*$} $text {} text
set views_sdc $::env(RESULTS_DIR)/views.sdc
set target [open $views_sdc w]
puts -nonewline $target $text
close $target

set ::clock_tree_built 1
source $views_sdc
set_propagated_clock [all_clocks]

set view_corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner -cell_name $::env(DESIGN_NAME) \
  $::env(LEVEL_VIEWS)/$::env(DESIGN_NAME)_$view_corner.lib
