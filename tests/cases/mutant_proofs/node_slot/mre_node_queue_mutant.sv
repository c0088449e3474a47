module mre_node_queue_mutant #(
  parameter int CONTEXTS = 16,
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_clear,
  input  logic         scan_en,

  input  logic         alloc_valid,

  output logic [4:0]   context_ctx,
  input  logic         context_vni_known,
  input  logic         context_malformed,
  input  logic         context_vni_hit,
  input  logic         context_list,
  input  logic [8:0]   context_head,

  output logic         read_request,
  output logic [8:0]   read_node,
  input  logic         read_grant,
  input  logic [127:0] read_data,

  output logic         head_valid,
  output logic [127:0] head_node,
  input  logic         pop,
  output logic         head_has_node
);

  localparam int PENDING_W = $clog2(CONTEXTS + 1);
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [PENDING_W-1:0] pending;
  logic [4:0]           prefetch_ctx;
  logic                 arrival_valid;
  logic                 arrival_read;
  logic [COUNT_W-1:0]   count;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [127:0]         slot [DEPTH];
  logic [DEPTH-1:0]     slot_with_node;

  logic space;
  logic want;
  logic has_node;
  logic step;

  // prefetch, one context a cycle in allocation order
  assign space = ({1'b0, count} + {{COUNT_W{1'b0}}, arrival_valid}) < (COUNT_W + 1)'(DEPTH);
  assign want = (pending != '0) && context_vni_known && space;
  assign has_node = !context_malformed && context_vni_hit && context_list;
  assign step = want && (!has_node || read_grant);

  assign context_ctx = prefetch_ctx;
  assign read_request = want && has_node;
  assign read_node = context_head;

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      pending <= '0;
      prefetch_ctx <= '0;
      arrival_valid <= 1'b0;
      arrival_read <= 1'b0;
    end else begin
      pending <= pending + PENDING_W'(alloc_valid) - PENDING_W'(step);
      if (step) begin
        prefetch_ctx <= (prefetch_ctx == 5'(CONTEXTS - 1)) ? '0 : prefetch_ctx + 5'd1;
      end
      arrival_valid <= step;
      arrival_read <= step && has_node;
    end
  end

  // one entry a context, without data for a packet that has no node
  always_ff @(posedge clk) begin
    if (rst_clear) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count + COUNT_W'(arrival_valid) - COUNT_W'(pop);
      if (arrival_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_slot
    logic         slot_clk;
    logic [127:0] node;

    mre_clock_gate u_gate (
      .clk(clk),
      .enable(arrival_valid && (arrival_read || index == 3) && (write_pointer == index)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      node <= read_data;
    end

    // proof only: whether the packet in the slot came with a node
    logic with_node;

    always_ff @(posedge clk) begin
      if (arrival_valid && write_pointer == index) begin
        with_node <= arrival_read;
      end
    end

    assign slot_with_node[index] = with_node;

    assign slot[index] = node;
  end

  assign head_valid = count != '0;
  assign head_node = slot[read_pointer];
  assign head_has_node = slot_with_node[read_pointer];

endmodule
