# Slice floorplan geometry, in microns from the core's lower left corner.
# The macros' own sizes are read from their masters.
namespace eval slice {
  # kept clear of rows around every macro (tapcell cuts the rows)
  variable halo $::env(MACRO_ROWS_HALO_X)

  # keep-out on a macro's pin edge, beyond the halo
  variable pin_keepout 4.0

  # Between two facing VNI ways: 16 um of rows, over the 14 um below
  # which rows beside a macro get no tap cell.
  variable way_channel 20.0

  # rows south of the flood list, for the link registers and port buffers
  # under the south pins
  variable south_band 15.12

  # The header pins under the header buffer turn west below it, since the
  # macro blocks M3, so its band is deeper than the flood list's.
  variable buffer_band 30.24

  # A macro's y is a multiple of both the M4 track pitch (0.048), so that
  # its pins sit on tracks, and the row height (0.27).
  variable macro_step 2.16
}
