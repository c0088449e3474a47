// Context file as written against the mutant (entry 8, meta[45] read inverted, and the
// inverted value also on its hold path). Both get the same writes. The writes obey the
// order that the slice and the top give every context:
//   alloc, then for a well-formed header one VNI result, one VTEP result and one segment
//   result, each on an edge of its own and in that order, then the release.
// Claim: whenever the walker can take a context with copies (segment result written, not
// malformed, VNI hit and list), both read the same meta[45] on port b.
module meta_proof (
  input  logic        clk,
  input  logic        rst_clear,
  input  logic        alloc_valid,
  input  logic [4:0]  alloc_ctx,
  input  logic        alloc_malformed,
  input  logic [47:0] alloc_meta,
  input  logic [6:0]  alloc_valid_bytes,
  input  logic [21:0] alloc_tag,
  input  logic        vni_valid,
  input  logic [4:0]  vni_ctx,
  input  logic        vni_hit,
  input  logic        vni_list,
  input  logic [8:0]  vni_head,
  input  logic [15:0] vni_bd,
  input  logic        vtep_valid,
  input  logic [4:0]  vtep_ctx,
  input  logic        vtep_hit,
  input  logic        seg_valid,
  input  logic [4:0]  seg_ctx,
  input  logic [63:0] seg_local_ports,
  input  logic [63:0] seg_df_ports,
  input  logic [23:0] seg_label,
  input  logic        release_valid,
  input  logic [4:0]  release_ctx,
  input  logic [4:0]  rda_ctx,
  input  logic [4:0]  rdb_ctx,
  input  logic [4:0]  tag_ctx
);

  localparam int CONTEXTS = 20;
  localparam logic [2:0] FREE = 3'd0, ALLOCATED = 3'd1, VNI_DONE = 3'd2, VTEP_DONE = 3'd3,
                         SEG_DONE = 3'd4, MALFORMED = 3'd5;

  logic [2:0] state [CONTEXTS];

  logic        gold_done, gold_malformed, gold_hit, gold_list;
  logic [47:0] gold_meta;
  logic        mut_done, mut_malformed, mut_hit, mut_list;
  logic [47:0] mut_meta;

  mre_context_file #(.CONTEXTS(CONTEXTS)) u_gold (
    .clk, .rst_clear, .scan_en(1'b0),
    .alloc_valid, .alloc_ctx, .alloc_malformed, .alloc_meta, .alloc_valid_bytes, .alloc_tag,
    .vni_valid, .vni_ctx, .vni_hit, .vni_list, .vni_head, .vni_bd,
    .vtep_valid, .vtep_ctx, .vtep_hit,
    .seg_valid, .seg_ctx, .seg_local_ports, .seg_df_ports, .seg_label,
    .release_valid, .release_ctx,
    .rda_ctx, .rda_vni_known(), .rda_malformed(), .rda_vni_hit(), .rda_list(), .rda_head(),
    .rdb_ctx, .rdb_done(gold_done), .rdb_malformed(gold_malformed), .rdb_vni_hit(gold_hit),
    .rdb_list(gold_list), .rdb_head(), .rdb_bd(), .rdb_vtep_hit(), .rdb_local_ports(), .rdb_df_ports(),
    .rdb_label(), .rdb_meta(gold_meta), .rdb_valid_bytes(), .tag_ctx, .tag_data()
  );

  mre_context_file_mutant #(.CONTEXTS(CONTEXTS)) u_mutant (
    .clk, .rst_clear, .scan_en(1'b0),
    .alloc_valid, .alloc_ctx, .alloc_malformed, .alloc_meta, .alloc_valid_bytes, .alloc_tag,
    .vni_valid, .vni_ctx, .vni_hit, .vni_list, .vni_head, .vni_bd,
    .vtep_valid, .vtep_ctx, .vtep_hit,
    .seg_valid, .seg_ctx, .seg_local_ports, .seg_df_ports, .seg_label,
    .release_valid, .release_ctx,
    .rda_ctx, .rda_vni_known(), .rda_malformed(), .rda_vni_hit(), .rda_list(), .rda_head(),
    .rdb_ctx, .rdb_done(mut_done), .rdb_malformed(mut_malformed), .rdb_vni_hit(mut_hit),
    .rdb_list(mut_list), .rdb_head(), .rdb_bd(), .rdb_vtep_hit(), .rdb_local_ports(), .rdb_df_ports(),
    .rdb_label(), .rdb_meta(mut_meta), .rdb_valid_bytes(), .tag_ctx, .tag_data()
  );

  // order of the writes to each context
  always_comb begin
    assume (!alloc_valid || alloc_ctx < CONTEXTS);
    assume (!vni_valid || vni_ctx < CONTEXTS);
    assume (!vtep_valid || vtep_ctx < CONTEXTS);
    assume (!seg_valid || seg_ctx < CONTEXTS);
    assume (!release_valid || release_ctx < CONTEXTS);
    assume (rdb_ctx < CONTEXTS);
`ifndef NO_ORDER
    if (!rst_clear) begin
      assume (!alloc_valid || state[alloc_ctx] == FREE);
      assume (!vni_valid || state[vni_ctx] == ALLOCATED);
      assume (!vtep_valid || state[vtep_ctx] == VNI_DONE);
      assume (!seg_valid || state[seg_ctx] == VTEP_DONE);
      assume (!release_valid || state[release_ctx] == SEG_DONE || state[release_ctx] == MALFORMED);
    end
`endif
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (rst_clear) begin
        state[c] <= FREE;
      end else if (alloc_valid && alloc_ctx == 5'(c)) begin
        state[c] <= alloc_malformed ? MALFORMED : ALLOCATED;
      end else if (vni_valid && vni_ctx == 5'(c)) begin
        state[c] <= VNI_DONE;
      end else if (vtep_valid && vtep_ctx == 5'(c)) begin
        state[c] <= VTEP_DONE;
      end else if (seg_valid && seg_ctx == 5'(c)) begin
        state[c] <= SEG_DONE;
      end else if (release_valid && release_ctx == 5'(c)) begin
        state[c] <= FREE;
      end
    end
  end

  // the walker takes a context only with rdb_done, and makes copies only with take_has_node
  logic take_with_copies;
  assign take_with_copies = gold_done && !gold_malformed && gold_hit && gold_list;

  always_comb begin
    if (!rst_clear && take_with_copies) begin
      assert (gold_meta[45] == mut_meta[45]);
    end
`ifdef REACH
    // the claim is not empty: entry 8 can be taken with copies under the order
    cover (!rst_clear && take_with_copies && rdb_ctx == 5'd8);
`endif
  end

endmodule
