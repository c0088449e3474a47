set mode func

# functional mode: the scan muxes and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mre_top.sdc]
