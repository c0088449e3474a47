// the real VNI lookup feeds two context files, one as written and one with
// vni_hit stuck at 1 (the mutant); every other input is free and shared
module vni_hit_proof (
  input  logic              clk,
  input  logic              rst_clear,
  input  logic              lookup_valid,
  input  logic [4:0]        lookup_ctx,
  input  logic [23:0]       lookup_vni,
  input  logic [3:0][7:0]   lookup_bucket,
  input  logic              table_slot,
  input  logic [9:0]        table_address,
  input  logic [127:0]      table_data,
  input  logic              stash_write,
  input  logic [2:0]        stash_index,
  input  logic [63:0]       stash_data,
  input  logic              alloc_valid,
  input  logic [4:0]        alloc_ctx,
  input  logic              alloc_malformed,
  input  logic [47:0]       alloc_meta,
  input  logic [6:0]        alloc_valid_bytes,
  input  logic [21:0]       alloc_tag,
  input  logic              vtep_valid,
  input  logic [4:0]        vtep_ctx,
  input  logic              vtep_hit,
  input  logic              seg_valid,
  input  logic [4:0]        seg_ctx,
  input  logic [63:0]       seg_local_ports,
  input  logic [63:0]       seg_df_ports,
  input  logic [23:0]       seg_label,
  input  logic              release_valid,
  input  logic [4:0]        release_ctx,
  input  logic [4:0]        rda_ctx,
  input  logic [4:0]        rdb_ctx,
  input  logic [4:0]        tag_ctx
);

  logic              vni_valid;
  logic [4:0]        vni_ctx;
  logic              vni_hit;
  logic              vni_list;
  logic [8:0]        vni_head;
  logic [15:0]       vni_bd;
  logic              vni_miss;

  mre_vni_lookup u_lookup (
    .clk, .rst_clear, .lookup_valid, .lookup_ctx, .lookup_vni, .lookup_bucket,
    .table_slot, .table_address, .table_data, .stash_write, .stash_index, .stash_data,
    .vni_valid, .vni_ctx, .vni_hit, .vni_list, .vni_head, .vni_bd, .vni_miss
  );

  logic gold_a_known, gold_a_malformed, gold_a_hit, gold_a_list;
  logic mut_a_known, mut_a_malformed, mut_a_hit, mut_a_list;
  logic gold_b_malformed, gold_b_hit, gold_b_list;
  logic mut_b_malformed, mut_b_hit, mut_b_list;

  mre_context_file #(.CONTEXTS(20)) u_gold (
    .clk, .rst_clear, .scan_en(1'b0),
    .alloc_valid, .alloc_ctx, .alloc_malformed, .alloc_meta, .alloc_valid_bytes, .alloc_tag,
    .vni_valid, .vni_ctx, .vni_hit(vni_hit), .vni_list, .vni_head, .vni_bd,
    .vtep_valid, .vtep_ctx, .vtep_hit,
    .seg_valid, .seg_ctx, .seg_local_ports, .seg_df_ports, .seg_label,
    .release_valid, .release_ctx,
    .rda_ctx, .rda_vni_known(gold_a_known), .rda_malformed(gold_a_malformed), .rda_vni_hit(gold_a_hit),
    .rda_list(gold_a_list), .rda_head(),
    .rdb_ctx, .rdb_done(), .rdb_malformed(gold_b_malformed), .rdb_vni_hit(gold_b_hit), .rdb_list(gold_b_list),
    .rdb_head(), .rdb_bd(), .rdb_vtep_hit(), .rdb_local_ports(), .rdb_df_ports(), .rdb_label(), .rdb_meta(),
    .rdb_valid_bytes(), .tag_ctx, .tag_data()
  );

  mre_context_file #(.CONTEXTS(20)) u_mutant (
    .clk, .rst_clear, .scan_en(1'b0),
    .alloc_valid, .alloc_ctx, .alloc_malformed, .alloc_meta, .alloc_valid_bytes, .alloc_tag,
    .vni_valid, .vni_ctx, .vni_hit(1'b1), .vni_list, .vni_head, .vni_bd,
    .vtep_valid, .vtep_ctx, .vtep_hit,
    .seg_valid, .seg_ctx, .seg_local_ports, .seg_df_ports, .seg_label,
    .release_valid, .release_ctx,
    .rda_ctx, .rda_vni_known(mut_a_known), .rda_malformed(mut_a_malformed), .rda_vni_hit(mut_a_hit),
    .rda_list(mut_a_list), .rda_head(),
    .rdb_ctx, .rdb_done(), .rdb_malformed(mut_b_malformed), .rdb_vni_hit(mut_b_hit), .rdb_list(mut_b_list),
    .rdb_head(), .rdb_bd(), .rdb_vtep_hit(), .rdb_local_ports(), .rdb_df_ports(), .rdb_label(), .rdb_meta(),
    .rdb_valid_bytes(), .tag_ctx, .tag_data()
  );

  // has_node of the node queue and take_has_node of the walker, the only readers of the hit bit
  logic gold_has_node, mut_has_node, gold_take_has_node, mut_take_has_node;
  assign gold_has_node = !gold_a_malformed && gold_a_hit && gold_a_list;
  assign mut_has_node = !mut_a_malformed && mut_a_hit && mut_a_list;
  assign gold_take_has_node = !gold_b_malformed && gold_b_hit && gold_b_list;
  assign mut_take_has_node = !mut_b_malformed && mut_b_hit && mut_b_list;

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (started) begin
      assert (!vni_list || vni_hit);
      assert (gold_has_node == mut_has_node);
      assert (gold_take_has_node == mut_take_has_node);
      assert (gold_a_list == mut_a_list && gold_b_list == mut_b_list);
`ifdef CONTROL
      // the stored hit bits themselves do differ, after a VNI miss
      assert (gold_a_hit == mut_a_hit);
`endif
    end
  end

endmodule
