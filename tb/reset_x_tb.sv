`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.69;
  localparam real REG_PERIOD_NS = 4.0;
  localparam int RESET_REG_CYCLES = 6;
  localparam int ACTED_REG_CYCLES = 2;
  localparam int IDLE_CORE_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  // clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;
  always #(REG_PERIOD_NS / 2.0) reg_clk = !reg_clk;

  // header and copy links
  logic [3:0] hdr_valid = '0;
  logic [3:0] hdr_ready;
  logic [3:0][1023:0] hdr_data = '0;
  logic [3:0][127:0] hdr_meta = '0;
  logic [3:0] cp_valid;
  logic [3:0] cp_ready = '0;
  logic [3:0][511:0] cp_hdr;
  logic [3:0][127:0] cp_desc;

  // register port
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // scan
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  mre_top dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .hdr0_valid(hdr_valid[0]),
    .hdr0_ready(hdr_ready[0]),
    .hdr0_data(hdr_data[0]),
    .hdr0_meta(hdr_meta[0]),
    .cp0_valid(cp_valid[0]),
    .cp0_ready(cp_ready[0]),
    .cp0_hdr(cp_hdr[0]),
    .cp0_desc(cp_desc[0]),
    .hdr1_valid(hdr_valid[1]),
    .hdr1_ready(hdr_ready[1]),
    .hdr1_data(hdr_data[1]),
    .hdr1_meta(hdr_meta[1]),
    .cp1_valid(cp_valid[1]),
    .cp1_ready(cp_ready[1]),
    .cp1_hdr(cp_hdr[1]),
    .cp1_desc(cp_desc[1]),
    .hdr2_valid(hdr_valid[2]),
    .hdr2_ready(hdr_ready[2]),
    .hdr2_data(hdr_data[2]),
    .hdr2_meta(hdr_meta[2]),
    .cp2_valid(cp_valid[2]),
    .cp2_ready(cp_ready[2]),
    .cp2_hdr(cp_hdr[2]),
    .cp2_desc(cp_desc[2]),
    .hdr3_valid(hdr_valid[3]),
    .hdr3_ready(hdr_ready[3]),
    .hdr3_data(hdr_data[3]),
    .hdr3_meta(hdr_meta[3]),
    .cp3_valid(cp_valid[3]),
    .cp3_ready(cp_ready[3]),
    .cp3_hdr(cp_hdr[3]),
    .cp3_desc(cp_desc[3]),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // random but defined data
  task automatic scramble_data();
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int word = 0; word < 32; word++) begin
        hdr_data[pipe][32*word +: 32] <= $urandom;
      end
      for (int word = 0; word < 4; word++) begin
        hdr_meta[pipe][32*word +: 32] <= $urandom;
      end
    end
    cp_ready <= 4'($urandom);
    cfg_write <= 1'($urandom);
    cfg_addr <= 16'($urandom);
    cfg_wdata <= $urandom;
    scan_in <= {4'($urandom), $urandom};
  endtask

  // output checks
  bit checking = 1'b0;
  bit in_reset = 1'b1;
  int errors = 0;
  int samples = 0;
  string first_error = "";

  function automatic void report(string message);
    errors++;
    if (first_error == "") begin
      first_error = message;
    end
    if (errors <= REPORT_LIMIT) begin
      $error("%s", message);
    end
  endfunction

  function automatic void check_level(string name, logic value);
    if ($isunknown(value)) begin
      report($sformatf("%s is %b at %0.3f ns", name, value, $realtime));
    end else if (in_reset && value) begin
      report($sformatf("%s is high in reset at %0.3f ns", name, $realtime));
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int pipe = 0; pipe < 4; pipe++) begin
        check_level($sformatf("hdr%0d_ready", pipe), hdr_ready[pipe]);
        check_level($sformatf("cp%0d_valid", pipe), cp_valid[pipe]);
      end
      check_level("cfg_ack", cfg_ack);
      if ($isunknown(scan_out)) begin
        report($sformatf("scan_out is %h at %0.3f ns", scan_out, $realtime));
      end
    end
  end

  // sequence
  initial begin
    scramble_data();
    repeat (ACTED_REG_CYCLES) @(posedge reg_clk);
    @(negedge core_clk);
    checking = 1'b1;

    // Release off both clock grids, so the synchronizers see a real
    // asynchronous edge.
    repeat (RESET_REG_CYCLES - ACTED_REG_CYCLES) @(posedge reg_clk);
    #1.13;
    in_reset = 1'b0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    repeat (IDLE_CORE_CYCLES) begin
      @(posedge core_clk);
      scramble_data();
    end
    @(negedge core_clk);
    checking = 1'b0;

    $display("idle outputs: hdr_ready %b cp_valid %b cfg_ack %b scan_out %h", hdr_ready, cp_valid,
             cfg_ack, scan_out);
    if (errors == 0) begin
      $display("PASS: control outputs known over %0d samples through reset and idle", samples);
    end else begin
      $display("FAIL: %0d control output samples unknown or high in reset, first %s", errors,
               first_error);
    end
    $finish;
  end

endmodule
