module mre_register_port (
  input  logic reg_clk,
  input  logic reg_rst_clear,
  input  logic reg_port_open,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic core_clk,
  input  logic core_rst_clear,
  input  logic core_port_open,
  output logic access_valid,
  output logic access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata
);

  // Cycles that the core waits after its reset before it takes a request.
  // An acknowledge caught in the reg_clk synchronizer as a core reset
  // asserts can take two reg_clk cycles to retire the request, so the core
  // must not repeat that access or reload its read data meanwhile.
  localparam int SETTLE_CYCLES = 16;

  logic held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic request_level;
  logic ack_level;
  logic ack_sync;
  logic reg_start;

  logic request_sync;
  logic core_ack_level;
  logic busy;
  logic abandoned;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle_count;
  logic settled;
  logic core_start;

  // reg_clk side
  assign reg_start = cfg_req && !request_level && !ack_level && !ack_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_start) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst_clear) begin
      request_level <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      // Only the request waits for the port to open. The operands still load, so a reset that
      // asserts close to an edge cannot leave a request behind with half-loaded operands.
      if (reg_start && reg_port_open) begin
        request_level <= 1'b1;
      end else if (ack_sync) begin
        request_level <= 1'b0;
      end

      if (request_level && ack_sync) begin
        ack_level <= 1'b1;
      end else if (!cfg_req) begin
        ack_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request_level && ack_sync) begin
      cfg_rdata <= access_rdata;
    end
  end

  assign cfg_ack = ack_level && reg_port_open;

  mre_sync2 u_ack_sync (
    .clk(reg_clk),
    .async_in(core_ack_level && core_port_open),
    .sync_out(ack_sync)
  );

  // core_clk side
  mre_sync2 u_request_sync (
    .clk(core_clk),
    .async_in(request_level),
    .sync_out(request_sync)
  );

  assign settled = settle_count == ($clog2(SETTLE_CYCLES))'(SETTLE_CYCLES - 1);
  assign core_start = settled && request_sync && !busy && !core_ack_level;

  always_ff @(posedge core_clk) begin
    if (core_rst_clear) begin
      settle_count <= '0;
      access_valid <= 1'b0;
      busy <= 1'b0;
      abandoned <= 1'b0;
      core_ack_level <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 1'b1;
      end

      access_valid <= core_start;

      if (core_start) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      // a request dropped by a reg_clk reset gets no acknowledge
      if (core_start) begin
        abandoned <= 1'b0;
      end else if (busy && !request_sync) begin
        abandoned <= 1'b1;
      end

      if (busy && access_done && !abandoned && request_sync) begin
        core_ack_level <= 1'b1;
      end else if (!request_sync) begin
        core_ack_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_start) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

endmodule
