// The walker's node queue as written against a copy in which slot 3 also takes the flood
// list output when a packet without a node arrives (seed 2 survivor 29). The copy also
// tells whether the packet at the head came with a node. Both get the same free inputs;
// the walker pops only a valid head.
// The walker reads head_node only for a packet with a node: take_read and the walk need
// take_has_node, and an empty packet ends at its first node with the filter off.
module node_slot_proof (
  input  logic         clk,
  input  logic         rst_clear,
  input  logic         alloc_valid,
  input  logic         context_vni_known,
  input  logic         context_malformed,
  input  logic         context_vni_hit,
  input  logic         context_list,
  input  logic [8:0]   context_head,
  input  logic         read_grant,
  input  logic [127:0] read_data,
  input  logic         pop
);

  localparam int CONTEXTS = 20;

  logic [4:0]   gold_ctx, mut_ctx;
  logic         gold_request, mut_request, gold_head_valid, mut_head_valid, head_has_node;
  logic [8:0]   gold_node, mut_node;
  logic [127:0] gold_head, mut_head;

  mre_node_queue #(.CONTEXTS(CONTEXTS)) u_gold (
    .clk, .rst_clear, .scan_en(1'b0), .alloc_valid,
    .context_ctx(gold_ctx), .context_vni_known, .context_malformed, .context_vni_hit, .context_list,
    .context_head, .read_request(gold_request), .read_node(gold_node), .read_grant, .read_data,
    .head_valid(gold_head_valid), .head_node(gold_head), .pop
  );

  mre_node_queue_mutant #(.CONTEXTS(CONTEXTS)) u_mutant (
    .clk, .rst_clear, .scan_en(1'b0), .alloc_valid,
    .context_ctx(mut_ctx), .context_vni_known, .context_malformed, .context_vni_hit, .context_list,
    .context_head, .read_request(mut_request), .read_node(mut_node), .read_grant, .read_data,
    .head_valid(mut_head_valid), .head_node(mut_head), .pop, .head_has_node
  );

  logic cleared = 1'b0;
  logic [3:0] pops = 4'd0;

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      cleared <= 1'b1;
      pops <= 4'd0;
    end else if (pop && pops != 4'd15) begin
      pops <= pops + 4'd1;
    end
  end

  always_comb begin
    assume (!pop || gold_head_valid);
    if (cleared) begin
      assert (gold_ctx == mut_ctx);
      assert (gold_request == mut_request && gold_node == mut_node);
      assert (gold_head_valid == mut_head_valid);
`ifdef ANY_HEAD
      assert (!gold_head_valid || gold_head == mut_head);
`else
      assert (!gold_head_valid || !head_has_node || gold_head == mut_head);
`endif
    end
`ifdef REACH
    cover (cleared && !rst_clear && gold_head_valid && head_has_node && pops >= 4'd7);
`endif
  end

endmodule
