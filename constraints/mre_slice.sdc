# Sign-off reads a mode file, which names its mode and sources this file.
# Synthesis and layout read this file alone: functional periods with
# scan_en left free, so that shift paths get hold repair as well.
if {![info exists mode]} {
  set mode flow
}
set core_period [expr {$mode eq "shift" ? 10000 : 690}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they take twice the derate
set typical_only [get_lib_cells {*/fakeram_256x128 */ram_1r1w_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# In the flow only, the budgets are larger and the minimum delays earlier
# than sign-off's. A path between a slice and the top loses about 45 ps of
# setup at the slow corner and 20 ps of hold at the fast one to the derates
# on the clock branches that the two levels do not share. The south links
# pass through the top without a register, so the slice keeps all of that
# in hand there, and 20 ps of setup on the north links, whose top side the
# top repairs itself. Hold bought at the fast corner costs about 2.5 times
# as much at the slow one, so the hold margin is no larger.
set south_setup_margin [expr {$mode eq "flow" ? 70 : 0}]
set south_hold_margin [expr {$mode eq "flow" ? -20 : 0}]
set north_setup_margin [expr {$mode eq "flow" ? 20 : 0}]

# South links take the top's 275 ps plus 15 ps for the top's port buffer
# and its straight wire to the slice edge.
set south_budget 290
set south_inputs [get_ports {hdr_valid hdr_data[*] hdr_meta[*] cp_ready}]
set south_outputs [get_ports {hdr_ready cp_valid cp_hdr[*] cp_desc[*]}]
set_input_delay {*}$outside -max [expr {$south_budget + $south_setup_margin}] $south_inputs
set_input_delay {*}$outside -min $south_hold_margin $south_inputs

# In the flow only, cp_ready keeps 30 ps more. It reaches the copy queue's
# clock gates, and the top's layout read cpK_ready into each slice about
# 33 ps below the slice's own slack on it, against 23 ps on the header
# inputs (Release 1.3, first top layout on the mended slice).
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max [expr {$south_budget + $south_setup_margin + 30}] [get_ports cp_ready]
}
set_output_delay {*}$outside -max [expr {$south_budget + $south_setup_margin}] $south_outputs
set_output_delay {*}$outside -min $south_hold_margin $south_outputs

# North links are registered on both sides, and each side takes 40% of
# the period, which leaves a fifth for the wire between them.
set north_budget [expr {0.4 * $core_period}]
set north_inputs [get_ports {vtep_rsp_* seg_rsp_* tbl_valid tbl_op[*] tbl_addr[*] tbl_data[*]}]
set north_outputs [get_ports {vtep_req_* seg_req_* tbl_done tbl_rdata[*] tbl_drained}]
set_input_delay {*}$outside -max [expr {$north_budget + $north_setup_margin}] $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max [expr {$north_budget + $north_setup_margin}] $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $north_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $north_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# core_rst_n is asynchronous and reaches only the reset synchronizer, whose
# release is retimed there. Its wire is held to one core_clk period.
set_max_delay 690 -ignore_clock_latency -from [get_ports core_rst_n]
# the synchronizer is the hold check of the raw reset
set_false_path -hold -from [get_ports core_rst_n]

# In the flow only: scan_en changes between shift and capture and then holds
# for a whole 10 ns shift cycle, 14 core_clk periods, before the next edge.
if {$mode eq "flow"} {
  set_multicycle_path -setup 14 -from [get_ports scan_en]
  set_multicycle_path -hold 13 -from [get_ports scan_en]
}

# In the flow only, before the clock tree: a clock gate stands above the
# registers that it gates, so the tree reaches its clock pin well before
# the registers' mean arrival, 152 ps on the mean of the routed slice of
# Release 1.2 (120 to 166 ps), and its enable check loses that much. With
# ideal clocks, placement saw the copy queue's gates with 80 ps to spare
# and spread the cp_ready cone into their enables over 130 um, and the
# tree then left them 146 ps short. Their clock pins therefore take 150 ps
# less latency until the tree is built, and their outputs none, so the
# registers behind them keep the ideal clock. The tree's own arrivals
# replace both once it is built.
if {$mode eq "flow"} {
  set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
  set gate_clocks [get_pins -of_objects $clock_gates -filter "name == CLK"]
  set gate_outputs [get_pins -of_objects $clock_gates -filter "name == GCLK"]
  if {[info exists ::clock_tree_built]} {
    unset_clock_latency $gate_clocks
    unset_clock_latency $gate_outputs
  } else {
    set_clock_latency -150 $gate_clocks
    set_clock_latency 0 $gate_outputs
  }
}
