set mode shift

# shift mode: every scan flip-flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# the reset is held inactive while the chains shift
set_case_analysis 1 [get_ports core_rst_n]

source [file join [file dirname [info script]] mre_slice.sdc]
