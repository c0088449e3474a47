# Every port that switches keeps a buffer of its own. Timing-driven
# placement can leave an inverter in its place, and timing repair can
# rebuild the logic behind a late input up to its pin, so the port nets are
# left as they are from here on.
set block [ord::get_db_block]
set added 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 1 && [regexp {^(BUF|HB)} [lindex $cells 0]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_buffered
  incr added
}
utl::info FLW 961 "$added ports given a buffer of their own"
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
