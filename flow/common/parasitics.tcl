source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree is routed on M5, whose resistance is well under the
# platform's clock wire estimate.
set_wire_rc -clock -layer M5
