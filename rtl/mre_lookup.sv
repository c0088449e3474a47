module mre_lookup
  import mre_pkg::*;
#(
  parameter int CONTEXTS = 16
) (
  input  logic                  clk,
  input  logic                  rst_clear,

  input  logic                  request_valid,
  input  logic [CTX_W-1:0]      request_ctx,
  input  logic [31:0]           request_hash,

  output logic                  vtep_req_valid,
  output logic [1:0]            vtep_req_bank,
  output logic [7:0]            vtep_req_row,
  output logic [6:0]            vtep_req_sel,
  output logic [CTX_W-1:0]      vtep_req_ctx,
  input  logic                  vtep_rsp_valid,
  input  logic [CTX_W-1:0]      vtep_rsp_ctx,
  input  logic [63:0]           vtep_rsp_data,

  output logic [CTX_W-1:0]      tag_ctx,
  input  logic [21:0]           tag_data,
  output logic                  vtep_valid,
  output logic [CTX_W-1:0]      vtep_ctx,
  output logic                  vtep_hit,
  output logic                  vtep_miss,

  output logic                  seg_req_valid,
  output logic [7:0]            seg_req_index,
  output logic [CTX_W-1:0]      seg_req_ctx,
  input  logic                  seg_rsp_valid,
  input  logic [CTX_W-1:0]      seg_rsp_ctx,
  input  logic [SEG_RSP_W-1:0]  seg_rsp_data,

  output logic                  seg_valid,
  output logic [CTX_W-1:0]      seg_ctx,
  output logic [63:0]           seg_local_ports,
  output logic [63:0]           seg_df_ports,
  output logic [23:0]           seg_label
);

  // Requests wait only while all credits are out, and every waiting request
  // belongs to an open context, so CONTEXTS - CREDITS entries never overflow.
  localparam int QUEUE_DEPTH = CONTEXTS > CREDITS ? CONTEXTS - CREDITS : 1;
  localparam int VTEP_REQ_W = 2 + 8 + 7 + CTX_W;
  localparam int SEG_REQ_W = 8 + CTX_W;

  // response input registers
  logic vtep_rsp_valid_q;
  logic [CTX_W-1:0] vtep_rsp_ctx_q;
  logic [63:0] vtep_rsp_data_q;
  logic seg_rsp_valid_q;
  logic [CTX_W-1:0] seg_rsp_ctx_q;
  logic [SEG_RSP_W-1:0] seg_rsp_data_q;

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      vtep_rsp_valid_q <= 1'b0;
      seg_rsp_valid_q <= 1'b0;
    end else begin
      vtep_rsp_valid_q <= vtep_rsp_valid;
      seg_rsp_valid_q <= seg_rsp_valid;
    end
  end

  // a second copy of the context number drives only the tag read
  logic [CTX_W-1:0] tag_ctx_q;

  always_ff @(posedge clk) begin
    vtep_rsp_ctx_q <= vtep_rsp_ctx;
    tag_ctx_q <= vtep_rsp_ctx;
    vtep_rsp_data_q <= vtep_rsp_data;
    seg_rsp_ctx_q <= seg_rsp_ctx;
    seg_rsp_data_q <= seg_rsp_data;
  end

  // vtep request
  logic [VTEP_REQ_W-1:0] vtep_request;

  mre_lookup_queue #(
    .WIDTH(VTEP_REQ_W),
    .DEPTH(QUEUE_DEPTH),
    .CREDITS(CREDITS)
  ) u_vtep_queue (
    .clk(clk),
    .rst_clear(rst_clear),
    .push_valid(request_valid),
    .push_data({request_hash[1:0], request_hash[9:2], request_hash[16:10], request_ctx}),
    .credit_return(vtep_rsp_valid_q),
    .request_valid(vtep_req_valid),
    .request_data(vtep_request)
  );

  assign {vtep_req_bank, vtep_req_row, vtep_req_sel, vtep_req_ctx} = vtep_request;

  // vtep response: tag compare, entry 0 first
  logic [31:0] entry0;
  logic [31:0] entry1;
  logic match0;
  logic match1;
  logic [7:0] segment;

  always_comb begin
    entry0 = vtep_rsp_data_q[31:0];
    entry1 = vtep_rsp_data_q[63:32];
    match0 = entry0[VTEP_VALID] && entry0[VTEP_TAG_LSB +: 22] == tag_data;
    match1 = entry1[VTEP_VALID] && entry1[VTEP_TAG_LSB +: 22] == tag_data;
    segment = ({8{match0}} & entry0[VTEP_SEGMENT_LSB +: 8])
            | ({8{match1 && !match0}} & entry1[VTEP_SEGMENT_LSB +: 8]);
  end

  assign tag_ctx = tag_ctx_q;
  assign vtep_valid = vtep_rsp_valid_q;
  assign vtep_ctx = vtep_rsp_ctx_q;
  assign vtep_hit = match0 || match1;
  assign vtep_miss = vtep_rsp_valid_q && !match0 && !match1;

  // segment request
  mre_lookup_queue #(
    .WIDTH(SEG_REQ_W),
    .DEPTH(QUEUE_DEPTH),
    .CREDITS(CREDITS)
  ) u_seg_queue (
    .clk(clk),
    .rst_clear(rst_clear),
    .push_valid(vtep_rsp_valid_q),
    .push_data({segment, vtep_rsp_ctx_q}),
    .credit_return(seg_rsp_valid_q),
    .request_valid(seg_req_valid),
    .request_data({seg_req_index, seg_req_ctx})
  );

  // segment response
  assign seg_valid = seg_rsp_valid_q;
  assign seg_ctx = seg_rsp_ctx_q;
  assign seg_local_ports = seg_rsp_data_q[63:0];
  assign seg_df_ports = seg_rsp_data_q[SEG_DF_LSB +: 64];
  assign seg_label = seg_rsp_data_q[SEG_LABEL_LSB +: 24];

endmodule
