# setup repair on the global placement, before legalization
repair_design
repair_timing -setup
