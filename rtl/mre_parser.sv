module mre_parser
  import mre_pkg::*;
#(
  parameter int CONTEXTS = 16
) (
  input  logic                 clk,
  input  logic                 rst_clear,

  input  logic                 hdr_valid,
  input  logic                 hdr_ready,
  output logic                 accept_ready,
  input  logic [HDR_W-1:0]     hdr_data,
  input  logic [47:0]          hdr_meta,

  input  logic                 release_valid,
  input  logic                 table_hold,
  output logic                 table_slot,
  output logic                 accepted,
  output logic                 malformed,
  output logic [CTX_W-1:0]     open_contexts,

  output logic                 alloc_valid,
  output logic [CTX_W-1:0]     alloc_ctx,
  output logic                 alloc_malformed,
  output logic [47:0]          alloc_meta,
  output logic [6:0]           alloc_valid_bytes,
  output logic [21:0]          alloc_tag,

  output logic                 hb_wr_valid,
  output logic [CTX_W-1:0]     hb_wr_ctx,
  output logic [CP_HDR_W-1:0]  hb_wr_data,

  output logic                 lookup_valid,
  output logic [CTX_W-1:0]     lookup_ctx,
  output logic [23:0]          lookup_vni,
  output logic [3:0][7:0]      lookup_bucket,
  output logic [31:0]          lookup_hash
);

  // the inner header starts at byte 50 or later
  localparam int TAIL_FIRST = 50;
  localparam int TAIL_W = HDR_W - 8 * TAIL_FIRST;
  localparam int OFFSETS = 13;
  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] PORT_VXLAN = 16'd4789;

  function automatic logic is_tpid(input logic [15:0] ether_type);
    return ether_type == 16'h8100 || ether_type == 16'h88a8;
  endfunction

  // input register
  logic [HDR_W-1:0] header_q;
  logic [47:0] meta_q;
  logic accept_q;

  always_ff @(posedge clk) begin
    header_q <= hdr_data;
    meta_q <= hdr_meta;
  end

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= hdr_valid && hdr_ready;
    end
  end

  // allocator
  // The ready flop looks one header ahead: after a transfer in this cycle
  // (hdr_valid && hdr_ready) it stays high only while a second context is
  // free, and otherwise while one is. hdr_valid reaches only accept_q and
  // that select, both in front of flops, so hdr_ready does not depend on
  // hdr_valid within a cycle.
  logic [CTX_W-1:0] occupancy_q;
  logic [CTX_W-1:0] occupancy_next;
  logic [CTX_W-1:0] pointer_q;
  logic ready_next;

  always_comb begin
    occupancy_next = occupancy_q + CTX_W'(accept_q) - CTX_W'(release_valid);
    if (hdr_valid && hdr_ready) begin
      ready_next = occupancy_next < CTX_W'(CONTEXTS - 1);
    end else begin
      ready_next = occupancy_next < CTX_W'(CONTEXTS);
    end
  end

  assign open_contexts = occupancy_next;
  assign accepted = accept_q;

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      occupancy_q <= '0;
      pointer_q <= '0;
      accept_ready <= 1'b1;
    end else begin
      occupancy_q <= occupancy_next;
      accept_ready <= ready_next && !table_hold;
      if (accept_q) begin
        if (pointer_q == CTX_W'(CONTEXTS - 1)) begin
          pointer_q <= '0;
        end else begin
          pointer_q <= pointer_q + 1'b1;
        end
      end
    end
  end

  // stage 1: outer header checks
  // Every check and field is worked out for each tag count in parallel,
  // and the tag count only picks among the three at the end.
  logic [7:0] window [128];
  logic [15:0] ether_type [3];
  logic [2:0] tags;
  logic [2:0] ipv4_ok;
  logic [2:0] vxlan_ok;
  logic [3:0] ihl [3];
  logic [23:0] vni_by_tags [3];
  logic [3:0] offset_by_tags [3];
  logic [OFFSETS-1:0] udp_ok;
  logic header_ok;
  logic [23:0] vni;
  logic [31:0] source;
  logic [3:0] offset;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      window[i] = header_q[8*i +: 8];
    end

    for (int t = 0; t < 3; t++) begin
      ether_type[t] = {window[12 + 4*t], window[13 + 4*t]};
    end
    tags[0] = !is_tpid(ether_type[0]);
    tags[1] = is_tpid(ether_type[0]) && !is_tpid(ether_type[1]);
    tags[2] = is_tpid(ether_type[0]) && is_tpid(ether_type[1]);

    // udp port and vxlan flag at each of the 13 offsets
    for (int k = 0; k < OFFSETS; k++) begin
      udp_ok[k] = {window[36 + 4*k], window[37 + 4*k]} == PORT_VXLAN
               && window[42 + 4*k][3];
    end

    for (int t = 0; t < 3; t++) begin
      ihl[t] = window[14 + 4*t][3:0];
      ipv4_ok[t] = ether_type[t] == TYPE_IPV4
                && window[14 + 4*t][7:4] == 4'd4
                && window[20 + 4*t][5:0] == 6'd0
                && window[21 + 4*t] == 8'd0
                && window[23 + 4*t] == 8'd17;
      offset_by_tags[t] = ihl[t] + 4'(t) - 4'd5;
      vxlan_ok[t] = 1'b0;
      vni_by_tags[t] = '0;
      for (int length = 5; length <= 15; length++) begin
        if (ihl[t] == 4'(length)) begin
          vxlan_ok[t] = udp_ok[t + length - 5];
          vni_by_tags[t] = {window[26 + 4*t + 4*length], window[27 + 4*t + 4*length], window[28 + 4*t + 4*length]};
        end
      end
    end

    header_ok = |(tags & ipv4_ok & vxlan_ok);

    vni = '0;
    offset = '0;
    source = '0;
    for (int t = 0; t < 3; t++) begin
      vni = vni | ({24{tags[t]}} & vni_by_tags[t]);
      offset = offset | ({4{tags[t]}} & offset_by_tags[t]);
      source = source | ({32{tags[t]}} & {window[26 + 4*t], window[27 + 4*t], window[28 + 4*t], window[29 + 4*t]});
    end
  end

  logic stage1_valid;
  logic [CTX_W-1:0] stage1_ctx;
  logic stage1_malformed;
  logic [3:0] stage1_offset;
  logic [23:0] stage1_vni;
  logic [31:0] stage1_source;
  logic [47:0] stage1_meta;
  logic [TAIL_W-1:0] stage1_tail;

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_ctx <= pointer_q;
    stage1_malformed <= !header_ok;
    stage1_offset <= offset;
    stage1_vni <= vni;
    stage1_source <= source;
    stage1_meta <= meta_q;
    stage1_tail <= header_q[HDR_W-1:8*TAIL_FIRST];
  end

  // stage 2: alignment and hashes
  logic [CP_HDR_W+TAIL_W-1:0] tail_extended;
  logic [CP_HDR_W+TAIL_W-1:0] tail_shifted;
  logic [6:0] valid_bytes;
  logic [3:0][7:0] bucket;
  logic [31:0] source_hash;

  always_comb begin
    tail_extended = {{CP_HDR_W{1'b0}}, stage1_tail};
    tail_shifted = tail_extended >> {stage1_offset, 5'd0};
    if (stage1_offset <= 4'd3) begin
      valid_bytes = 7'd64;
    end else begin
      valid_bytes = 7'd78 - {1'b0, stage1_offset, 2'd0};
    end
    for (int way = 0; way < 4; way++) begin
      bucket[way] = vni_hash(stage1_vni, way);
    end
    source_hash = vtep_hash(stage1_source);
  end

  logic stage2_valid;
  logic [CTX_W-1:0] stage2_ctx;
  logic stage2_malformed;
  logic [CP_HDR_W-1:0] stage2_inner;
  logic [6:0] stage2_valid_bytes;
  logic [3:0][7:0] stage2_bucket;
  logic [23:0] stage2_vni;
  logic [31:0] stage2_hash;
  logic [47:0] stage2_meta;

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_ctx <= stage1_ctx;
    stage2_malformed <= stage1_malformed;
    stage2_inner <= tail_shifted[CP_HDR_W-1:0];
    stage2_valid_bytes <= valid_bytes;
    stage2_bucket <= bucket;
    stage2_vni <= stage1_vni;
    stage2_hash <= source_hash;
    stage2_meta <= stage1_meta;
  end

  // table write slot
  // A held-back acceptance leaves stage 3 empty four cycles later, and the
  // bucket write takes the VNI table in that cycle.
  logic [3:0] bubble_q;

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      bubble_q <= '0;
    end else begin
      bubble_q <= {bubble_q[2:0], table_hold};
    end
  end

  assign table_slot = bubble_q[3];

  // stage 3: context, header buffer and lookups
  assign alloc_valid = stage2_valid;
  assign alloc_ctx = stage2_ctx;
  assign alloc_malformed = stage2_malformed;
  assign alloc_meta = stage2_meta;
  assign alloc_valid_bytes = stage2_valid_bytes;
  assign alloc_tag = stage2_hash[31:10];

  assign hb_wr_valid = stage2_valid && !stage2_malformed;
  assign hb_wr_ctx = stage2_ctx;
  assign hb_wr_data = stage2_inner;

  assign lookup_valid = stage2_valid && !stage2_malformed;
  assign lookup_ctx = stage2_ctx;
  assign lookup_vni = stage2_vni;
  assign lookup_bucket = stage2_bucket;
  assign lookup_hash = stage2_hash;

  assign malformed = stage2_valid && stage2_malformed;

endmodule
