// The slice as written, with every memory macro replaced by a model for the proof.
//
// The survivor inverts the write clock of the header buffer's high macro, so the macro
// writes on the falling edge. Its write pins come from registers, so it writes the same
// row with the same data half a cycle earlier than the macro as written. The two differ
// only when a read of a row falls on the edge at which the row is written. The model of
// ram_1r1w_64x256 below keeps bit 0 of every row of the design's macro (written on the
// rising edge) and of the mutant's (written on the falling edge), and claims that every
// read takes the same value from both. Every bit of a row is written under the same
// controls, so the model keeps bit 0, which keeps the proof small; the claim is made for
// the low macro too.
//
// The other macros return any data, and every input of the slice takes any value, each
// from a register on the rising edge, as the inputs and macro outputs of the slice do.
// The slice starts from zeros, so its synchronous clear acts first, and its reset input
// may fall at any time. scan_en is held low, as in function mode.
module header_write_proof
  import mre_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  hdr_valid,
  input  logic [HDR_W-1:0]      hdr_data,
  input  logic [META_W-1:0]     hdr_meta,
  input  logic                  cp_ready,
  input  logic                  vtep_rsp_valid,
  input  logic [CTX_W-1:0]      vtep_rsp_ctx,
  input  logic [63:0]           vtep_rsp_data,
  input  logic                  seg_rsp_valid,
  input  logic [CTX_W-1:0]      seg_rsp_ctx,
  input  logic [SEG_RSP_W-1:0]  seg_rsp_data,
  input  logic                  tbl_valid,
  input  logic [1:0]            tbl_op,
  input  logic [9:0]            tbl_addr,
  input  logic [127:0]          tbl_data
);

  logic                  hdr_valid_q;
  logic [HDR_W-1:0]      hdr_data_q;
  logic [META_W-1:0]     hdr_meta_q;
  logic                  cp_ready_q;
  logic                  vtep_rsp_valid_q;
  logic [CTX_W-1:0]      vtep_rsp_ctx_q;
  logic [63:0]           vtep_rsp_data_q;
  logic                  seg_rsp_valid_q;
  logic [CTX_W-1:0]      seg_rsp_ctx_q;
  logic [SEG_RSP_W-1:0]  seg_rsp_data_q;
  logic                  tbl_valid_q;
  logic [1:0]            tbl_op_q;
  logic [9:0]            tbl_addr_q;
  logic [127:0]          tbl_data_q;

  always_ff @(posedge core_clk) begin
    hdr_valid_q <= hdr_valid;
    hdr_data_q <= hdr_data;
    hdr_meta_q <= hdr_meta;
    cp_ready_q <= cp_ready;
    vtep_rsp_valid_q <= vtep_rsp_valid;
    vtep_rsp_ctx_q <= vtep_rsp_ctx;
    vtep_rsp_data_q <= vtep_rsp_data;
    seg_rsp_valid_q <= seg_rsp_valid;
    seg_rsp_ctx_q <= seg_rsp_ctx;
    seg_rsp_data_q <= seg_rsp_data;
    tbl_valid_q <= tbl_valid;
    tbl_op_q <= tbl_op;
    tbl_addr_q <= tbl_addr;
    tbl_data_q <= tbl_data;
  end

  mre_slice u_slice (
    .hdr_valid(hdr_valid_q), .hdr_ready(), .hdr_data(hdr_data_q), .hdr_meta(hdr_meta_q),
    .cp_valid(), .cp_ready(cp_ready_q), .cp_hdr(), .cp_desc(),
    .core_clk, .core_rst_n, .scan_en(1'b0), .scan_in(8'd0), .scan_out(),
    .vtep_req_valid(), .vtep_req_bank(), .vtep_req_row(), .vtep_req_sel(), .vtep_req_ctx(),
    .vtep_rsp_valid(vtep_rsp_valid_q), .vtep_rsp_ctx(vtep_rsp_ctx_q), .vtep_rsp_data(vtep_rsp_data_q),
    .seg_req_valid(), .seg_req_index(), .seg_req_ctx(),
    .seg_rsp_valid(seg_rsp_valid_q), .seg_rsp_ctx(seg_rsp_ctx_q), .seg_rsp_data(seg_rsp_data_q),
    .tbl_valid(tbl_valid_q), .tbl_op(tbl_op_q), .tbl_addr(tbl_addr_q), .tbl_data(tbl_data_q),
    .tbl_done(), .tbl_rdata(), .tbl_drained()
  );

  // The order that keeps a header's write away from every read of its row. Counters
  // of the proof's own, modulo 40, count the headers counted in, the steps of the
  // first-node prefetch, the takes of the walker and the releases since the clear;
  // each context number of the slice is its counter modulo 20. The assertions below
  // are proven with the claim, and strengthen it so that induction closes.
  localparam int C = CONTEXTS;

  function automatic logic [5:0] add40(input logic [5:0] a, input int b);
    int v;
    v = (int'(a) + b) % (2 * C);
    if (v < 0) v += 2 * C;
    return 6'(v);
  endfunction

  function automatic logic [5:0] diff40(input logic [5:0] a, input logic [5:0] b);
    return add40(a, -int'(b));
  endfunction

  function automatic logic [4:0] ctx_of(input logic [5:0] a);
    return (a >= 6'(C)) ? 5'(a - 6'(C)) : 5'(a);
  endfunction

  logic [5:0] counted;    // headers counted in by the allocator
  logic [5:0] stepped;    // first-node prefetch steps
  logic [5:0] taken;      // walker takes
  logic [5:0] released;   // releases

  always_ff @(posedge core_clk) begin
    if (u_slice.rst_clear) begin
      counted <= '0;
      stepped <= '0;
      taken <= '0;
      released <= '0;
    end else begin
      if (u_slice.u_parser.accept_q) counted <= add40(counted, 1);
      if (u_slice.u_walker.u_node_queue.step) stepped <= add40(stepped, 1);
      if (u_slice.u_walker.take) taken <= add40(taken, 1);
      if (u_slice.release_valid) released <= add40(released, 1);
    end
  end

  logic       s1, s2;
  logic [5:0] allocated;  // headers past the allocation stage
  logic       out_valid, out_ends;
  logic       walking;
  logic [5:0] at_out, at_slot0, at_slot1, at_emitter, at_walk, beyond;
  logic [1:0] queued;

  always_comb begin
    s1 = u_slice.u_parser.stage1_valid;
    s2 = u_slice.u_parser.stage2_valid;
    allocated = add40(counted, -(int'(s1) + int'(s2)));
    queued = u_slice.u_walker.u_copy_output.count;
    out_valid = u_slice.u_walker.u_copy_output.out_copy || u_slice.u_walker.u_copy_output.out_token;
    out_ends = out_valid && (u_slice.u_walker.u_copy_output.out_token || u_slice.u_walker.u_copy_output.out_end);
    walking = u_slice.u_walker.node_valid || u_slice.u_walker.read_pending;
    // oldest first: the release in flight, the output register, the two slots, the
    // emitter, the walk; each later context begins after an end
    at_out = add40(released, int'(u_slice.u_walker.u_copy_output.release_valid));
    at_slot0 = add40(at_out, int'(out_ends));
    at_slot1 = add40(at_slot0, int'(queued != 2'd0 && u_slice.u_walker.u_copy_output.slot0[133]));
    at_emitter = add40(at_slot1, int'(queued == 2'd2 && u_slice.u_walker.u_copy_output.slot1[133]));
    at_walk = add40(at_emitter, int'(u_slice.u_walker.u_copy_emitter.valid && u_slice.u_walker.u_copy_emitter.final_node));
    beyond = add40(at_walk, int'(walking));

`ifndef REACH
    assert (counted < 6'(2 * C) && stepped < 6'(2 * C) && taken < 6'(2 * C) && released < 6'(2 * C));
    // allocator
    assert (u_slice.u_parser.occupancy_q == 5'(diff40(counted, released)));
    assert (diff40(counted, released) + 6'(u_slice.u_parser.accept_q) <= 6'(C));
    if (u_slice.u_parser.accept_ready) assert (diff40(counted, released) + 6'(u_slice.u_parser.accept_q) < 6'(C));
    assert (u_slice.u_parser.pointer_q == ctx_of(counted));
    if (s1) assert (u_slice.u_parser.stage1_ctx == ctx_of(add40(counted, -1)));
    if (s2) assert (u_slice.u_parser.stage2_ctx == ctx_of(add40(counted, -1 - int'(s1))));
    // prefetch and first-node queue
    assert (u_slice.u_walker.u_node_queue.pending == 5'(diff40(allocated, stepped)));
    assert (diff40(allocated, stepped) <= diff40(counted, released));
    assert (u_slice.u_walker.u_node_queue.prefetch_ctx == ctx_of(stepped));
    assert (6'(u_slice.u_walker.u_node_queue.count) + 6'(u_slice.u_walker.u_node_queue.arrival_valid)
            == diff40(stepped, taken));
    assert (diff40(stepped, taken) <= 6'd4);
    assert (u_slice.u_walker.take_ctx == ctx_of(taken));
    // walk, emitter, copy queue and output, in order
    assert (beyond == taken);
    assert (diff40(taken, released) <= diff40(stepped, released));
    assert (diff40(stepped, released) <= diff40(allocated, released));
    if (walking) assert (u_slice.u_walker.packet_ctx == ctx_of(at_walk));
    if (u_slice.u_walker.u_copy_emitter.valid) assert (u_slice.u_walker.u_copy_emitter.ctx == ctx_of(at_emitter));
    if (queued == 2'd2) assert (u_slice.u_walker.u_copy_output.slot1[132:128] == ctx_of(at_slot1));
    if (queued != 2'd0) assert (u_slice.u_walker.u_copy_output.slot0[132:128] == ctx_of(at_slot0));
    if (out_valid) assert (u_slice.u_walker.u_copy_output.out_ctx == ctx_of(at_out));
    if (u_slice.u_walker.u_copy_output.release_valid) assert (u_slice.u_walker.u_copy_output.release_ctx == ctx_of(released));
    assert (queued != 2'd3);
    // the output holds a copy or a token, and a token is an end; a node that is not its
    // packet's last keeps the walk going, and no read is pending behind a last node or
    // for a packet without nodes
    assert (!(u_slice.u_walker.u_copy_output.out_copy && u_slice.u_walker.u_copy_output.out_token));
    if (u_slice.u_walker.u_copy_output.out_token) assert (u_slice.u_walker.u_copy_output.out_end);
    if (queued != 2'd0 && !u_slice.u_walker.u_copy_output.slot0[134]) assert (u_slice.u_walker.u_copy_output.slot0[133]);
    if (queued == 2'd2 && !u_slice.u_walker.u_copy_output.slot1[134]) assert (u_slice.u_walker.u_copy_output.slot1[133]);
    if (u_slice.u_walker.u_copy_emitter.valid && !u_slice.u_walker.u_copy_emitter.final_node) assert (walking);
    if (u_slice.u_walker.node_valid && u_slice.u_walker.node_final) assert (!u_slice.u_walker.read_pending);
    if (u_slice.u_walker.packet_empty) assert (!u_slice.u_walker.read_pending);
    // a node's read data waits in the held register only behind a node that is not its packet's
    // last, and never beside a pending read
    if (u_slice.u_walker.held_valid) assert (u_slice.u_walker.node_valid && !u_slice.u_walker.node_final
                                             && !u_slice.u_walker.read_pending);
    // so no copy reads the header of the context that is being written
    assert (!(u_slice.hb_wr_valid && u_slice.u_walker.header_read_valid
              && u_slice.hb_wr_ctx == u_slice.u_walker.header_read_ctx));
`endif
  end

endmodule

// The control: the macro model alone, its pins driven from registers with any values, as
// if a read could fall on a row's write edge. It must fail.
module header_write_control (
  input  logic       clk,
  input  logic       write_enable,
  input  logic [5:0] write_address,
  input  logic       write_bit,
  input  logic       read_enable,
  input  logic [5:0] read_address
);

  logic       write_q;
  logic [5:0] write_address_q;
  logic       write_bit_q;
  logic       read_q;
  logic [5:0] read_address_q;

  always_ff @(posedge clk) begin
    write_q <= write_enable;
    write_address_q <= write_address;
    write_bit_q <= write_bit;
    read_q <= read_enable;
    read_address_q <= read_address;
  end

  ram_1r1w_64x256 u_macro (
    .clk0(clk), .csb0(!write_q), .addr0(write_address_q), .din0({255'd0, write_bit_q}),
    .clk1(clk), .csb1(!read_q), .addr1(read_address_q), .dout1()
  );

endmodule

// header buffer macro: bit 0 of every row, as written and as the mutant writes it
module ram_1r1w_64x256 (
  input  logic         clk0,
  input  logic         csb0,
  input  logic [5:0]   addr0,
  input  logic [255:0] din0,
  input  logic         clk1,
  input  logic         csb1,
  input  logic [5:0]   addr1,
  output logic [255:0] dout1
);

  logic [255:0] any_data;       // no driver: any value
  always_ff @(posedge clk1) begin
    dout1 <= any_data;
  end

  logic [63:0] design_column;  // bit 0 of each row in the macro as written
  logic [63:0] mutant_column;  // the same bits in the mutant's macro
  logic        read_taken;
  logic        design_read;
  logic        mutant_read;
  logic [63:0] written;

  always_ff @(posedge clk0) begin
    if (!csb0) begin
      design_column[addr0] <= din0[0];
    end
  end

  always_ff @(negedge clk0) begin
    if (!csb0) begin
      mutant_column[addr0] <= din0[0];
    end
  end

  always_ff @(posedge clk1) begin
    read_taken <= !csb1;
    design_read <= design_column[addr1];
    mutant_read <= mutant_column[addr1];
  end

`ifndef REACH
  always_comb begin
    if (read_taken) begin
      assert (design_read == mutant_read);
    end
  end

  // The two copies differ only at a row that the mutant has written on the falling edge
  // and the design writes on the next rising edge; a read that comes on that edge from
  // another row takes the same value from both.
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      if (!clk0 && !csb0 && addr0 == 6'(row)) begin
        assert (mutant_column[row] == din0[0]);
      end else begin
        assert (mutant_column[row] == design_column[row]);
      end
    end
  end
`endif

`ifdef REACH
  // fails once a copy's header is read from a row that a header was written to
  logic reach_read;
  always_ff @(posedge clk1) begin
    if (!csb0) begin
      written[addr0] <= 1'b1;
    end
    reach_read <= !csb1 && written[addr1];
  end

  always_comb assert (!reach_read);
`endif

endmodule

// table and flood list macros: any data
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] any_data;       // no driver: any value
  always_ff @(posedge clk) begin
    rd_out <= any_data;
  end

endmodule
