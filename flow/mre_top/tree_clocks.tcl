# after the tree: clock cells off the rail stubs, then the slice clocks
source [file join $::env(TOP_DIR) clock_stubs.tcl]
source [file join $::env(TOP_DIR) slice_clocks.tcl]
