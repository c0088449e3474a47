// Context file as written against a copy with the seed 1 and seed 2 survivors planted
// together: tag bit 0 of entry 15 read inverted with the inverted value on its hold path,
// and the field write of entries 3, 8 and 18 taken on every edge of the entry clock. The
// changes sit in registers of their own, so the claim for all of them holds for each.
// The writes to each context follow the order of the slice: alloc, then for a well-formed
// header the VNI result two edges later, the VTEP result after the round trip and the
// segment result after that, then the release.
module order_proof (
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
  input  logic [4:0]  rdb_ctx
);

  localparam int CONTEXTS = 20;
  localparam logic [2:0] FREE = 3'd0, ALLOCATED = 3'd1, VNI_DONE = 3'd2, VTEP_DONE = 3'd3,
                         SEG_DONE = 3'd4, MALFORMED = 3'd5;

  logic [2:0] state [CONTEXTS];

  logic        gold_done, gold_malformed, gold_hit, gold_list;
  logic [63:0] gold_local_ports, gold_df_ports, mut_local_ports, mut_df_ports;
  logic [23:0] gold_label, mut_label;
  logic [21:0] gold_tag, mut_tag;

  // the slice registers the VTEP response context twice, once for the tag read
  mre_context_file #(.CONTEXTS(CONTEXTS)) u_gold (
    .clk, .rst_clear, .scan_en(1'b0),
    .alloc_valid, .alloc_ctx, .alloc_malformed, .alloc_meta, .alloc_valid_bytes, .alloc_tag,
    .vni_valid, .vni_ctx, .vni_hit, .vni_list, .vni_head, .vni_bd,
    .vtep_valid, .vtep_ctx, .vtep_hit,
    .seg_valid, .seg_ctx, .seg_local_ports, .seg_df_ports, .seg_label,
    .release_valid, .release_ctx,
    .rda_ctx, .rda_vni_known(), .rda_malformed(), .rda_vni_hit(), .rda_list(), .rda_head(),
    .rdb_ctx, .rdb_done(gold_done), .rdb_malformed(gold_malformed), .rdb_vni_hit(gold_hit),
    .rdb_list(gold_list), .rdb_head(), .rdb_bd(), .rdb_vtep_hit(), .rdb_local_ports(gold_local_ports),
    .rdb_df_ports(gold_df_ports), .rdb_label(gold_label), .rdb_meta(), .rdb_valid_bytes(),
    .tag_ctx(vtep_ctx), .tag_data(gold_tag)
  );

  mre_context_file_mutant #(.CONTEXTS(CONTEXTS)) u_mutant (
    .clk, .rst_clear, .scan_en(1'b0),
    .alloc_valid, .alloc_ctx, .alloc_malformed, .alloc_meta, .alloc_valid_bytes, .alloc_tag,
    .vni_valid, .vni_ctx, .vni_hit, .vni_list, .vni_head, .vni_bd,
    .vtep_valid, .vtep_ctx, .vtep_hit,
    .seg_valid, .seg_ctx, .seg_local_ports, .seg_df_ports, .seg_label,
    .release_valid, .release_ctx,
    .rda_ctx, .rda_vni_known(), .rda_malformed(), .rda_vni_hit(), .rda_list(), .rda_head(),
    .rdb_ctx, .rdb_done(), .rdb_malformed(), .rdb_vni_hit(), .rdb_list(), .rdb_head(), .rdb_bd(),
    .rdb_vtep_hit(), .rdb_local_ports(mut_local_ports), .rdb_df_ports(mut_df_ports),
    .rdb_label(mut_label), .rdb_meta(), .rdb_valid_bytes(),
    .tag_ctx(vtep_ctx), .tag_data(mut_tag)
  );

  // order of the writes to each context
`ifdef REACH_TAKE
  // the take task needs bit 0 of each field alone, so the other bits stay at zero,
  // which keeps its unrolled run small
  always_comb begin
    assume (alloc_meta == '0 && alloc_valid_bytes == '0 && alloc_tag[21:1] == '0);
    assume (vni_head == '0 && vni_bd == '0);
    assume (seg_local_ports[63:1] == '0 && seg_df_ports[63:1] == '0 && seg_label[23:1] == '0);
  end
`endif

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

  // the slice clears every context before its first header
  logic cleared = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_clear) begin
      cleared <= 1'b1;
    end
  end

  // The tag is compared only with a VTEP response, and the walker latches the segment
  // fields only when it takes a context with copies. Every bit of a field is a flop of its
  // own under the same controls, so the claim is made for bit 0 of each, which keeps the
  // proof small; the tag mutant touches bit 0 alone.
  logic take_with_copies;
  assign take_with_copies = gold_done && !gold_malformed && gold_hit && gold_list;

  // takes with copies of the contexts whose segment fields the mutant writes
  logic [2:0] seen = 3'b000;
  always_ff @(posedge clk) begin
    if (cleared && !rst_clear && take_with_copies) begin
      if (rdb_ctx == 5'd3) seen[0] <= 1'b1;
      if (rdb_ctx == 5'd8) seen[1] <= 1'b1;
      if (rdb_ctx == 5'd18) seen[2] <= 1'b1;
    end
  end

  always_comb begin
`ifndef REACH_TAKE
    if (cleared && !rst_clear && vtep_valid) begin
      assert (gold_tag[0] == mut_tag[0]);
    end
    if (cleared && !rst_clear && take_with_copies) begin
      assert (gold_local_ports[0] == mut_local_ports[0]);
      assert (gold_df_ports[0] == mut_df_ports[0]);
      assert (gold_label[0] == mut_label[0]);
    end
`else
    // fails once each of the three has been taken with copies after the clear
    assert (!(seen[0] && seen[1] && seen[2]));
`endif
`ifdef REACH
    // the tag's claim; the take task shows the segment fields' claim on a real run
    cover (cleared && !rst_clear && vtep_valid && vtep_ctx == 5'd15);
`endif
  end

endmodule
