module mre_top (
  input  logic core_clk,
  input  logic reg_clk,
  input  logic core_rst_n,
  input  logic reg_rst_n,

  input  logic hdr0_valid,
  output logic hdr0_ready,
  input  logic [1023:0] hdr0_data,
  input  logic [127:0] hdr0_meta,
  output logic cp0_valid,
  input  logic cp0_ready,
  output logic [511:0] cp0_hdr,
  output logic [127:0] cp0_desc,

  input  logic hdr1_valid,
  output logic hdr1_ready,
  input  logic [1023:0] hdr1_data,
  input  logic [127:0] hdr1_meta,
  output logic cp1_valid,
  input  logic cp1_ready,
  output logic [511:0] cp1_hdr,
  output logic [127:0] cp1_desc,

  input  logic hdr2_valid,
  output logic hdr2_ready,
  input  logic [1023:0] hdr2_data,
  input  logic [127:0] hdr2_meta,
  output logic cp2_valid,
  input  logic cp2_ready,
  output logic [511:0] cp2_hdr,
  output logic [127:0] cp2_desc,

  input  logic hdr3_valid,
  output logic hdr3_ready,
  input  logic [1023:0] hdr3_data,
  input  logic [127:0] hdr3_meta,
  output logic cp3_valid,
  input  logic cp3_ready,
  output logic [511:0] cp3_hdr,
  output logic [127:0] cp3_desc,

  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  localparam int CTX_W = mre_pkg::CTX_W;


  logic core_port_open;
  logic core_rst_clear;
  logic reg_port_open;
  logic reg_rst_clear;

  logic [3:0] vtep_req_valid;
  logic [3:0][1:0] vtep_req_bank;
  logic [3:0][7:0] vtep_req_row;
  logic [3:0][6:0] vtep_req_sel;
  logic [3:0][CTX_W-1:0] vtep_req_ctx;
  logic [3:0] vtep_displaced_valid;
  logic [3:0][1:0] vtep_displaced_bank;
  logic [3:0][7:0] vtep_displaced_row;
  logic [3:0][CTX_W-1:0] vtep_displaced_ctx;
  logic [3:0] vtep_rsp_valid;
  logic [3:0][CTX_W-1:0] vtep_rsp_ctx;
  logic [3:0][63:0] vtep_rsp_data;

  logic [3:0] seg_req_valid;
  logic [3:0][7:0] seg_req_index;
  logic [3:0][CTX_W-1:0] seg_req_ctx;
  logic [3:0][1:0] seg_req_bank;
  logic [3:0][5:0] seg_req_row;
  logic [3:0] seg_rsp_valid;
  logic [3:0][CTX_W-1:0] seg_rsp_ctx;
  logic [3:0][151:0] seg_rsp_data;

  logic [3:0] tbl_valid;
  logic [1:0] tbl_op;
  logic [9:0] tbl_addr;
  logic [127:0] tbl_data;
  logic [3:0] tbl_done;
  logic [3:0][31:0] tbl_rdata;
  logic [3:0] tbl_drained;

  logic [3:0][7:0] slice_scan_out;

  logic access_valid;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;

  logic vtep_write_valid;
  logic [1:0] vtep_write_bank;
  logic [7:0] vtep_write_row;
  logic [63:0] vtep_write_data;
  logic vtep_write_done;
  logic seg_write_valid;
  logic [1:0] seg_write_bank;
  logic [5:0] seg_write_row;
  logic [255:0] seg_write_data;
  logic seg_write_done;

  logic disp_write_valid;
  logic [6:0] disp_index;
  logic [7:0] disp_write_data;
  logic [7:0] disp_read_data;

  // the top's own chains are stitched in layout and drive scan_out[35:32]
  assign scan_out[31:0] = slice_scan_out;
  assign scan_out[35:32] = '0;

  // resets
  mre_reset_sync u_core_reset (
    .clk(core_clk),
    .raw_rst_n(core_rst_n),
    .port_open(core_port_open),
    .rst_clear(core_rst_clear)
  );

  mre_reset_sync u_reg_reset (
    .clk(reg_clk),
    .raw_rst_n(reg_rst_n),
    .port_open(reg_port_open),
    .rst_clear(reg_rst_clear)
  );

  // slices
  mre_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(slice_scan_out[0]),
    .hdr_valid(hdr0_valid),
    .hdr_ready(hdr0_ready),
    .hdr_data(hdr0_data),
    .hdr_meta(hdr0_meta),
    .cp_valid(cp0_valid),
    .cp_ready(cp0_ready),
    .cp_hdr(cp0_hdr),
    .cp_desc(cp0_desc),
    .vtep_req_valid(vtep_req_valid[0]),
    .vtep_req_bank(vtep_req_bank[0]),
    .vtep_req_row(vtep_req_row[0]),
    .vtep_req_sel(vtep_req_sel[0]),
    .vtep_req_ctx(vtep_req_ctx[0]),
    .vtep_rsp_valid(vtep_rsp_valid[0]),
    .vtep_rsp_ctx(vtep_rsp_ctx[0]),
    .vtep_rsp_data(vtep_rsp_data[0]),
    .seg_req_valid(seg_req_valid[0]),
    .seg_req_index(seg_req_index[0]),
    .seg_req_ctx(seg_req_ctx[0]),
    .seg_rsp_valid(seg_rsp_valid[0]),
    .seg_rsp_ctx(seg_rsp_ctx[0]),
    .seg_rsp_data(seg_rsp_data[0]),
    .tbl_valid(tbl_valid[0]),
    .tbl_op(tbl_op),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .tbl_done(tbl_done[0]),
    .tbl_rdata(tbl_rdata[0]),
    .tbl_drained(tbl_drained[0])
  );

  mre_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(slice_scan_out[1]),
    .hdr_valid(hdr1_valid),
    .hdr_ready(hdr1_ready),
    .hdr_data(hdr1_data),
    .hdr_meta(hdr1_meta),
    .cp_valid(cp1_valid),
    .cp_ready(cp1_ready),
    .cp_hdr(cp1_hdr),
    .cp_desc(cp1_desc),
    .vtep_req_valid(vtep_req_valid[1]),
    .vtep_req_bank(vtep_req_bank[1]),
    .vtep_req_row(vtep_req_row[1]),
    .vtep_req_sel(vtep_req_sel[1]),
    .vtep_req_ctx(vtep_req_ctx[1]),
    .vtep_rsp_valid(vtep_rsp_valid[1]),
    .vtep_rsp_ctx(vtep_rsp_ctx[1]),
    .vtep_rsp_data(vtep_rsp_data[1]),
    .seg_req_valid(seg_req_valid[1]),
    .seg_req_index(seg_req_index[1]),
    .seg_req_ctx(seg_req_ctx[1]),
    .seg_rsp_valid(seg_rsp_valid[1]),
    .seg_rsp_ctx(seg_rsp_ctx[1]),
    .seg_rsp_data(seg_rsp_data[1]),
    .tbl_valid(tbl_valid[1]),
    .tbl_op(tbl_op),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .tbl_done(tbl_done[1]),
    .tbl_rdata(tbl_rdata[1]),
    .tbl_drained(tbl_drained[1])
  );

  mre_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(slice_scan_out[2]),
    .hdr_valid(hdr2_valid),
    .hdr_ready(hdr2_ready),
    .hdr_data(hdr2_data),
    .hdr_meta(hdr2_meta),
    .cp_valid(cp2_valid),
    .cp_ready(cp2_ready),
    .cp_hdr(cp2_hdr),
    .cp_desc(cp2_desc),
    .vtep_req_valid(vtep_req_valid[2]),
    .vtep_req_bank(vtep_req_bank[2]),
    .vtep_req_row(vtep_req_row[2]),
    .vtep_req_sel(vtep_req_sel[2]),
    .vtep_req_ctx(vtep_req_ctx[2]),
    .vtep_rsp_valid(vtep_rsp_valid[2]),
    .vtep_rsp_ctx(vtep_rsp_ctx[2]),
    .vtep_rsp_data(vtep_rsp_data[2]),
    .seg_req_valid(seg_req_valid[2]),
    .seg_req_index(seg_req_index[2]),
    .seg_req_ctx(seg_req_ctx[2]),
    .seg_rsp_valid(seg_rsp_valid[2]),
    .seg_rsp_ctx(seg_rsp_ctx[2]),
    .seg_rsp_data(seg_rsp_data[2]),
    .tbl_valid(tbl_valid[2]),
    .tbl_op(tbl_op),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .tbl_done(tbl_done[2]),
    .tbl_rdata(tbl_rdata[2]),
    .tbl_drained(tbl_drained[2])
  );

  mre_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(slice_scan_out[3]),
    .hdr_valid(hdr3_valid),
    .hdr_ready(hdr3_ready),
    .hdr_data(hdr3_data),
    .hdr_meta(hdr3_meta),
    .cp_valid(cp3_valid),
    .cp_ready(cp3_ready),
    .cp_hdr(cp3_hdr),
    .cp_desc(cp3_desc),
    .vtep_req_valid(vtep_req_valid[3]),
    .vtep_req_bank(vtep_req_bank[3]),
    .vtep_req_row(vtep_req_row[3]),
    .vtep_req_sel(vtep_req_sel[3]),
    .vtep_req_ctx(vtep_req_ctx[3]),
    .vtep_rsp_valid(vtep_rsp_valid[3]),
    .vtep_rsp_ctx(vtep_rsp_ctx[3]),
    .vtep_rsp_data(vtep_rsp_data[3]),
    .seg_req_valid(seg_req_valid[3]),
    .seg_req_index(seg_req_index[3]),
    .seg_req_ctx(seg_req_ctx[3]),
    .seg_rsp_valid(seg_rsp_valid[3]),
    .seg_rsp_ctx(seg_rsp_ctx[3]),
    .seg_rsp_data(seg_rsp_data[3]),
    .tbl_valid(tbl_valid[3]),
    .tbl_op(tbl_op),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .tbl_done(tbl_done[3]),
    .tbl_rdata(tbl_rdata[3]),
    .tbl_drained(tbl_drained[3])
  );

  // vtep lookups
  mre_vtep_displacement u_vtep_displacement (
    .clk(core_clk),
    .rst_clear(core_rst_clear),
    .write_valid(disp_write_valid),
    .write_index(disp_index),
    .write_data(disp_write_data),
    .read_index(disp_index),
    .read_data(disp_read_data),
    .lookup_valid(vtep_req_valid),
    .lookup_bank(vtep_req_bank),
    .lookup_sel(vtep_req_sel),
    .lookup_row(vtep_req_row),
    .lookup_ctx(vtep_req_ctx),
    .displaced_valid(vtep_displaced_valid),
    .displaced_bank(vtep_displaced_bank),
    .displaced_row(vtep_displaced_row),
    .displaced_ctx(vtep_displaced_ctx)
  );

  mre_crossbar #(
    .ROW_W(8),
    .DATA_W(64),
    .RSP_W(64)
  ) u_vtep_xbar (
    .clk(core_clk),
    .rst_clear(core_rst_clear),
    .req_valid(vtep_displaced_valid),
    .req_bank(vtep_displaced_bank),
    .req_row(vtep_displaced_row),
    .req_ctx(vtep_displaced_ctx),
    .rsp_valid(vtep_rsp_valid),
    .rsp_ctx(vtep_rsp_ctx),
    .rsp_data(vtep_rsp_data),
    .write_valid(vtep_write_valid),
    .write_bank(vtep_write_bank),
    .write_row(vtep_write_row),
    .write_data(vtep_write_data),
    .write_done(vtep_write_done)
  );

  // segment lookups
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      seg_req_bank[slice] = seg_req_index[slice][1:0];
      seg_req_row[slice] = seg_req_index[slice][7:2];
    end
  end

  mre_crossbar #(
    .ROW_W(6),
    .DATA_W(256),
    .RSP_W(mre_pkg::SEG_RSP_W)
  ) u_seg_xbar (
    .clk(core_clk),
    .rst_clear(core_rst_clear),
    .req_valid(seg_req_valid),
    .req_bank(seg_req_bank),
    .req_row(seg_req_row),
    .req_ctx(seg_req_ctx),
    .rsp_valid(seg_rsp_valid),
    .rsp_ctx(seg_rsp_ctx),
    .rsp_data(seg_rsp_data),
    .write_valid(seg_write_valid),
    .write_bank(seg_write_bank),
    .write_row(seg_write_row),
    .write_data(seg_write_data),
    .write_done(seg_write_done)
  );

  // register port and table writes
  mre_register_port u_register_port (
    .reg_clk(reg_clk),
    .reg_rst_clear(reg_rst_clear),
    .reg_port_open(reg_port_open),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .core_clk(core_clk),
    .core_rst_clear(core_rst_clear),
    .core_port_open(core_port_open),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  mre_table_writer u_table_writer (
    .clk(core_clk),
    .rst_clear(core_rst_clear),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .tbl_valid(tbl_valid),
    .tbl_op(tbl_op),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .tbl_done(tbl_done),
    .tbl_rdata(tbl_rdata),
    .tbl_drained(tbl_drained),
    .vtep_write_valid(vtep_write_valid),
    .vtep_write_bank(vtep_write_bank),
    .vtep_write_row(vtep_write_row),
    .vtep_write_data(vtep_write_data),
    .vtep_write_done(vtep_write_done),
    .seg_write_valid(seg_write_valid),
    .seg_write_bank(seg_write_bank),
    .seg_write_row(seg_write_row),
    .seg_write_data(seg_write_data),
    .seg_write_done(seg_write_done),
    .disp_write_valid(disp_write_valid),
    .disp_index(disp_index),
    .disp_write_data(disp_write_data),
    .disp_read_data(disp_read_data)
  );

endmodule
