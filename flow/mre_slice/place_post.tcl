source [file join $::env(SLICE_DIR) scan_chains.tcl]
source [file join $::env(SLICE_DIR) ports.tcl]
