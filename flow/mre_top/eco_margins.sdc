# Read flat, the table write paths into the slices lose some 25 ps against
# the top's reading with the slice's model, as the link inputs do, so the
# routed top's repair keeps 30 ps more on them. The other north link inputs
# have over 90 ps in the top's reading.
set_max_delay 660 -to [get_pins -filter "direction == input" u_slice*/tbl_*]
