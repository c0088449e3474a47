source [file join $::env(TOP_DIR) scan_chains.tcl]

# setup repair on the global placement, before legalization
repair_design
repair_timing -setup
