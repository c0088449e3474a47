# Power grid pitches and offsets, shared by both levels. Offsets count from
# the die origin of the level that builds the grid. Every slice origin in
# the top lies on a multiple of grid::step, so each slice strap continues a
# top strap in all four placements.
namespace eval grid {
  variable step 5.4

  # rails
  variable rail_width 0.018

  # M5, north-south
  variable m5_width 0.12
  variable m5_spacing 0.072
  variable m5_pitch 5.4
  variable m5_offset 0.3

  # M6, east-west; the slice's supply pins
  variable m6_width 0.288
  variable m6_spacing 0.096
  variable m6_pitch 5.4
  variable m6_offset 0.513

  # M7, north-south, the top's straps over the slices; centres from the
  # die origin. A slice's supply pins are where these land on its M6.
  variable m7_width 0.544
  variable m7_pitch 10.8
  variable m7_vss_offset 2.7
  variable m7_vdd_offset 8.1

  # Via cut pitches for the top's straps above M6. pdngen's own arrays
  # break the kit's via spacing there (V6 45 nm).
  variable v6_cut_pitch 0.078
  variable v8_cut_pitch 0.114

  # offset of a strap pattern from the lower edge of a grid that starts at
  # the given die coordinate
  proc offset {offset pitch start} {
    set shift [expr {fmod($offset - $start, $pitch)}]
    if {$shift < 0} {
      set shift [expr {$shift + $pitch}]
    }
    return [format %.3f $shift]
  }
}
