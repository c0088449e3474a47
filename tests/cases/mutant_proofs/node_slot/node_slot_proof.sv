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

  // The two queues keep the same state, and each slot that holds a packet with a node
  // holds the same node in both; these are proven with the claim, and strengthen it so
  // that induction closes.
  logic [3:0] with_node;
  assign with_node = {u_mutant.g_slot[3].with_node, u_mutant.g_slot[2].with_node,
                      u_mutant.g_slot[1].with_node, u_mutant.g_slot[0].with_node};

  always_comb begin
    assert (u_gold.pending == u_mutant.pending && u_gold.prefetch_ctx == u_mutant.prefetch_ctx);
    assert (u_gold.arrival_valid == u_mutant.arrival_valid && u_gold.arrival_read == u_mutant.arrival_read);
    assert (u_gold.count == u_mutant.count && u_gold.write_pointer == u_mutant.write_pointer
            && u_gold.read_pointer == u_mutant.read_pointer);
    if (with_node[0]) assert (u_gold.g_slot[0].node == u_mutant.g_slot[0].node);
    if (with_node[1]) assert (u_gold.g_slot[1].node == u_mutant.g_slot[1].node);
    if (with_node[2]) assert (u_gold.g_slot[2].node == u_mutant.g_slot[2].node);
    if (with_node[3]) assert (u_gold.g_slot[3].node == u_mutant.g_slot[3].node);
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
