# Read flat, a path from the top's registers into a slice's north link
# inputs loses some 25 ps against the top's reading with the slice's model,
# as the link inputs do, so the routed top's repair keeps 30 ps more there.
set_max_delay 660 -to [get_pins -filter "direction == input" {u_slice*/tbl_* u_slice*/vtep_rsp_* u_slice*/seg_rsp_*}]
