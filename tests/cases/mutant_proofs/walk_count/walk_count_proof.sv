module walk_count_proof (
  input  logic         clk,
  input  logic         rst_clear,
  input  logic         port_open,
  input  logic         alloc_valid,
  input  logic         rda_vni_known,
  input  logic         rda_malformed,
  input  logic         rda_vni_hit,
  input  logic         rda_list,
  input  logic [8:0]   rda_head,
  input  logic         rdb_done,
  input  logic         rdb_malformed,
  input  logic         rdb_vni_hit,
  input  logic         rdb_list,
  input  logic [8:0]   rdb_head,
  input  logic [15:0]  rdb_bd,
  input  logic         rdb_vtep_hit,
  input  logic [63:0]  rdb_local_ports,
  input  logic [63:0]  rdb_df_ports,
  input  logic [23:0]  rdb_label,
  input  logic [47:0]  rdb_meta,
  input  logic [6:0]   rdb_valid_bytes,
  input  logic         fl_wr_valid,
  input  logic [8:0]   fl_wr_node,
  input  logic [127:0] fl_wr_data,
  input  logic         hb_wr_valid,
  input  logic [4:0]   hb_wr_ctx,
  input  logic [511:0] hb_wr_data,
  input  logic         cp_ready
);

  localparam int CONTEXTS = 20;

  logic [4:0]   gold_rda_ctx, mut_rda_ctx;
  logic [4:0]   gold_rdb_ctx, mut_rdb_ctx;
  logic         gold_release_valid, mut_release_valid;
  logic [4:0]   gold_release_ctx, mut_release_ctx;
  logic         gold_fl_wr_done, mut_fl_wr_done;
  logic         gold_cp_valid, mut_cp_valid;
  logic [511:0] gold_cp_hdr, mut_cp_hdr;
  logic [127:0] gold_cp_desc, mut_cp_desc;
  logic         gold_ev_copy, mut_ev_copy;
  logic [2:0]   gold_ev_sh_drops, mut_ev_sh_drops;
  logic [2:0]   gold_ev_df_drops, mut_ev_df_drops;
  logic         gold_ev_walk_bound, mut_ev_walk_bound;

  mre_walker #(.CONTEXTS(CONTEXTS)) u_gold (
    .clk, .rst_clear, .scan_en(1'b0), .port_open, .alloc_valid,
    .rda_ctx(gold_rda_ctx), .rda_vni_known, .rda_malformed, .rda_vni_hit, .rda_list, .rda_head,
    .rdb_ctx(gold_rdb_ctx), .rdb_done, .rdb_malformed, .rdb_vni_hit, .rdb_list, .rdb_head, .rdb_bd,
    .rdb_vtep_hit, .rdb_local_ports, .rdb_df_ports, .rdb_label, .rdb_meta, .rdb_valid_bytes,
    .release_valid(gold_release_valid), .release_ctx(gold_release_ctx),
    .fl_wr_valid, .fl_wr_node, .fl_wr_data, .fl_wr_done(gold_fl_wr_done),
    .hb_wr_valid, .hb_wr_ctx, .hb_wr_data,
    .cp_valid(gold_cp_valid), .cp_ready, .cp_hdr(gold_cp_hdr), .cp_desc(gold_cp_desc),
    .ev_copy(gold_ev_copy), .ev_sh_drops(gold_ev_sh_drops), .ev_df_drops(gold_ev_df_drops),
    .ev_walk_bound(gold_ev_walk_bound)
  );

  mre_walker_mutant #(.CONTEXTS(CONTEXTS)) u_mutant (
    .clk, .rst_clear, .scan_en(1'b0), .port_open, .alloc_valid,
    .rda_ctx(mut_rda_ctx), .rda_vni_known, .rda_malformed, .rda_vni_hit, .rda_list, .rda_head,
    .rdb_ctx(mut_rdb_ctx), .rdb_done, .rdb_malformed, .rdb_vni_hit, .rdb_list, .rdb_head, .rdb_bd,
    .rdb_vtep_hit, .rdb_local_ports, .rdb_df_ports, .rdb_label, .rdb_meta, .rdb_valid_bytes,
    .release_valid(mut_release_valid), .release_ctx(mut_release_ctx),
    .fl_wr_valid, .fl_wr_node, .fl_wr_data, .fl_wr_done(mut_fl_wr_done),
    .hb_wr_valid, .hb_wr_ctx, .hb_wr_data,
    .cp_valid(mut_cp_valid), .cp_ready, .cp_hdr(mut_cp_hdr), .cp_desc(mut_cp_desc),
    .ev_copy(mut_ev_copy), .ev_sh_drops(mut_ev_sh_drops), .ev_df_drops(mut_ev_df_drops),
    .ev_walk_bound(mut_ev_walk_bound)
  );

  // Each cut block gets the same inputs in both walkers, which is asserted below, so it gives
  // the same outputs: its state follows its inputs alone, and the macros register their reads.
  always_comb begin
`ifndef CONTROL
    assume (u_mutant.u_flood_list.even_data == u_gold.u_flood_list.even_data);
`endif
    assume (u_mutant.u_flood_list.odd_data == u_gold.u_flood_list.odd_data);
    assume (u_mutant.header_read_data == u_gold.header_read_data);
    assume (mut_rda_ctx == gold_rda_ctx);
    assume (u_mutant.prefetch_request == u_gold.prefetch_request);
    assume (u_mutant.prefetch_node == u_gold.prefetch_node);
    assume (u_mutant.head_valid == u_gold.head_valid);
    assume (u_mutant.head_node == u_gold.head_node);
    assume (u_mutant.emitter_ready == u_gold.emitter_ready);
    assume (u_mutant.push_valid == u_gold.push_valid);
    assume (u_mutant.push_copy == u_gold.push_copy);
    assume (u_mutant.push_end == u_gold.push_end);
    assume (u_mutant.push_ctx == u_gold.push_ctx);
    assume (u_mutant.push_desc == u_gold.push_desc);
    assume (u_mutant.push_ready == u_gold.push_ready);
    assume (u_mutant.header_read_valid == u_gold.header_read_valid);
    assume (u_mutant.header_read_ctx == u_gold.header_read_ctx);
    assume (mut_cp_valid == gold_cp_valid);
    assume (mut_cp_hdr == gold_cp_hdr);
    assume (mut_cp_desc == gold_cp_desc);
    assume (mut_release_valid == gold_release_valid);
    assume (mut_release_ctx == gold_release_ctx);
    assume (mut_ev_copy == gold_ev_copy);
  end

  // inputs of the cut blocks and the walker's own outputs
  always_comb begin
    assert (u_mutant.u_flood_list.even_enable == u_gold.u_flood_list.even_enable);
    assert (u_mutant.u_flood_list.odd_enable == u_gold.u_flood_list.odd_enable);
    assert (u_mutant.u_flood_list.address == u_gold.u_flood_list.address);
    assert (u_mutant.flood_read_data == u_gold.flood_read_data);
    assert (u_mutant.prefetch_grant == u_gold.prefetch_grant);
    assert (u_mutant.take == u_gold.take);
    assert (u_mutant.node_leave == u_gold.node_leave);
    assert (u_mutant.node == u_gold.node);
    assert (u_mutant.pass == u_gold.pass);
    assert (u_mutant.node_final == u_gold.node_final);
    assert (u_mutant.packet_ctx == u_gold.packet_ctx);
    assert (u_mutant.packet_vtep_hit == u_gold.packet_vtep_hit);
    assert (u_mutant.packet_valid_bytes == u_gold.packet_valid_bytes);
    assert (u_mutant.packet_bd == u_gold.packet_bd);
    assert (u_mutant.packet_label == u_gold.packet_label);
    assert (u_mutant.packet_meta == u_gold.packet_meta);
    assert (mut_rdb_ctx == gold_rdb_ctx);
    assert (mut_fl_wr_done == gold_fl_wr_done);
    assert (mut_ev_sh_drops == gold_ev_sh_drops);
    assert (mut_ev_df_drops == gold_ev_df_drops);
    assert (mut_ev_walk_bound == gold_ev_walk_bound);
  end

  // the walkers' own state, equal but for the counts, which the mutant keeps with bit 4 of
  // every odd count inverted
  always_comb begin
    assert (u_mutant.read_count == (u_gold.read_count ^ {5'b0, u_gold.read_count[0], 4'b0}));
    assert (!u_gold.node_valid || u_mutant.node_count == (u_gold.node_count ^ {5'b0, !u_gold.node_count[0], 4'b0}));
    assert (u_mutant.read_at_bound == u_gold.read_at_bound);
    assert (u_mutant.node_at_bound == u_gold.node_at_bound);
    assert (u_mutant.take_ctx == u_gold.take_ctx);
    assert (u_mutant.node_valid == u_gold.node_valid);
    assert (u_mutant.read_pending == u_gold.read_pending);
    assert (u_mutant.held_valid == u_gold.held_valid);
    assert (u_mutant.held_node == u_gold.held_node);
    assert (u_mutant.packet_empty == u_gold.packet_empty);
    assert (u_mutant.packet_local_ports == u_gold.packet_local_ports);
    assert (u_mutant.packet_df_ports == u_gold.packet_df_ports);
    assert (u_mutant.split_horizon_event == u_gold.split_horizon_event);
    assert (u_mutant.non_df_event == u_gold.non_df_event);
    assert (u_mutant.drops_valid == u_gold.drops_valid);
    assert (u_mutant.u_flood_list.read_odd == u_gold.u_flood_list.read_odd);
    assert (u_mutant.u_node_gate.u_icg.enable_latched == u_gold.u_node_gate.u_icg.enable_latched);
    assert (u_mutant.u_packet_gate.u_icg.enable_latched == u_gold.u_packet_gate.u_icg.enable_latched);
    assert (u_mutant.u_held_gate.u_icg.enable_latched == u_gold.u_held_gate.u_icg.enable_latched);
`ifdef REACH
    // the mutant is not idle: its count leaves the walk's own during a chain
    cover (u_gold.read_count == 10'd3 && u_mutant.read_count == 10'd19);
`endif
  end

endmodule
