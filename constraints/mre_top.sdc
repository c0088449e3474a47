# Sign-off reads a mode file, which names its mode and sources this file.
# Synthesis and layout read this file alone: functional periods with
# scan_en left free, so that shift paths get hold repair as well.
if {![info exists mode]} {
  set mode flow
}
set core_period [expr {$mode eq "shift" ? 10000 : 690}]
set reg_period [expr {$mode eq "shift" ? 10000 : 4000}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they take twice the derate
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# header and copy links
set core_outside [at_mean_arrival core_clk]
set link_inputs [get_ports {hdr*_valid hdr*_data[*] hdr*_meta[*] cp*_ready}]
set link_outputs [get_ports {hdr*_ready cp*_valid cp*_hdr[*] cp*_desc[*]}]

# In the flow only, the link inputs take 60 ps more. Read flat, an input
# link loses about that much against the top's reading with the slice's
# model: the mean arrival that the budget counts from includes the slices'
# registers, and the slices' own clock and data paths take the derates.
# Without the margin, hold repair padded slice 0's inputs into a flat
# setup miss.
set link_setup_margin [expr {$mode eq "flow" ? 60 : 0}]
set_input_delay {*}$core_outside -max [expr {275 + $link_setup_margin}] $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 275 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# Scan ports: in the shift mode 30% of the period, leaving a tenth for the
# wire to the slices' own 40%. In the functional modes scan_en is 0 and the
# ports carry nothing, but the slices' timing models still time them, so
# they are given 10% and the wires across the die the rest. The chain on
# bit 32 holds reg_clk's registers and counts from that clock.
set scan_budget [expr {($mode eq "shift" ? 0.3 : 0.1) * $core_period}]
# The shift mode holds scan_en at 1 by case analysis, so it takes no delay
# there.
set core_scan_inputs {}
set core_scan_outputs {}
if {$mode ne "shift"} {
  lappend core_scan_inputs scan_en
}
for {set bit 0} {$bit < 36} {incr bit} {
  if {$bit != 32} {
    lappend core_scan_inputs "scan_in\[$bit\]"
    lappend core_scan_outputs "scan_out\[$bit\]"
  }
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# register port
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max $scan_budget [get_ports {scan_in[32]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$reg_outside -max $scan_budget [get_ports {scan_out[32]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[32]}]
set_input_delay {*}$reg_outside -max 2000 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$reg_outside -max 2000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Between the clocks only the request and acknowledge levels, through their
# two-flop synchronizers, and the held registers that those levels qualify
# cross. Each such path is held to one functional core_clk period.
set_max_delay 690 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 690 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the synchronizers and the handshake take the place of a hold check
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The raw resets are asynchronous and reach only the reset synchronizers of
# the top and the slices. Their wires are held to one core_clk period.
set_max_delay 690 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# the synchronizers are the hold check of the raw resets
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# In the flow only, the reset wire to each slice is held to 390 ps. The
# slice's model checks its reset pin against the slice's clock pin, which
# leaves out the slice's own clock insertion delay of up to 300 ps, while
# the bound above ignores clock latency. Read flat, the wire then has 300 ps
# less than the model shows.
if {$mode eq "flow"} {
  set slice_resets [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == mre_slice" *] -filter "name == core_rst_n"]
  if {[llength $slice_resets]} {
    set_max_delay 390 -ignore_clock_latency -from [get_ports core_rst_n] -to $slice_resets
  }
}

# In the flow only: scan_en changes between shift and capture and then holds
# for a whole 10 ns shift cycle, 14 core_clk periods, before the next edge.
if {$mode eq "flow"} {
  set_multicycle_path -setup 14 -from [get_ports scan_en]
  set_multicycle_path -hold 13 -from [get_ports scan_en]
  set_max_delay [expr {14 * $core_period}] -from [get_ports scan_en] -to [get_clocks reg_clk]
}
