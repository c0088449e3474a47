`timescale 1ps / 1ps

module mre_crossbar_tb #(
  parameter int SEGMENT = 0
);

  localparam int ROW_W = SEGMENT ? 6 : 8;
  localparam int DATA_W = SEGMENT ? 256 : 64;
  localparam int RSP_W = SEGMENT ? mre_pkg::SEG_RSP_W : 64;
  localparam int ROWS = 1 << ROW_W;
  localparam int CTX_W = mre_pkg::CTX_W;
  localparam int CREDITS = mre_pkg::CREDITS;

  typedef struct {
    int bank;
    int row;
    int latency;
  } request_t;

  typedef struct {
    int bank;
    int row;
    int ctx;
    int sent;
    int latency;
  } pending_t;

  logic clk = 1'b0;
  logic rst_clear = 1'b1;

  logic [3:0] req_valid = '0;
  logic [3:0][1:0] req_bank = '0;
  logic [3:0][ROW_W-1:0] req_row = '0;
  logic [3:0][CTX_W-1:0] req_ctx = '0;
  logic [3:0] rsp_valid;
  logic [3:0][CTX_W-1:0] rsp_ctx;
  logic [3:0][RSP_W-1:0] rsp_data;
  logic write_valid = 1'b0;
  logic [1:0] write_bank = '0;
  logic [ROW_W-1:0] write_row = '0;
  logic [DATA_W-1:0] write_data = '0;
  logic write_done;

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int credits [4];
  int sequence_number [4];
  int credit_delay = 0;
  bit slices_hold = 1'b0;
  request_t to_send [4][$];
  pending_t outstanding [4][$];
  int credit_return [$];
  int credit_due [$];
  int arrival_order [$];
  int bank_reads = 0;
  logic [DATA_W-1:0] reference [4][ROWS];

  always #345 clk = ~clk;

  mre_crossbar #(
    .ROW_W(ROW_W),
    .DATA_W(DATA_W),
    .RSP_W(RSP_W)
  ) dut (
    .clk(clk),
    .rst_clear(rst_clear),
    .req_valid(req_valid),
    .req_bank(req_bank),
    .req_row(req_row),
    .req_ctx(req_ctx),
    .rsp_valid(rsp_valid),
    .rsp_ctx(rsp_ctx),
    .rsp_data(rsp_data),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data),
    .write_done(write_done)
  );

  function automatic logic [DATA_W-1:0] pattern(int bank, int row, int salt);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = 32'((bank * 256 + row + salt * 4099) * 32'h9e3779b1 + word * 32'h7f4a7c15);
    end
    return value[DATA_W-1:0];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // bench slices: request flops, credits and input registers
  always @(posedge clk) begin
    cycle <= cycle + 1;

    for (int slice = 0; slice < 4; slice++) begin
      if (rsp_valid[slice]) begin
        if (outstanding[slice].size() == 0) begin
          fail($sformatf("slice %0d response with nothing outstanding", slice));
        end else begin
          pending_t expected;
          expected = outstanding[slice].pop_front();
          checks++;
          if (rsp_ctx[slice] != CTX_W'(expected.ctx)) begin
            fail($sformatf("slice %0d ctx %0d, expected %0d", slice, rsp_ctx[slice], expected.ctx));
          end
          if (rsp_data[slice] !== reference[expected.bank][expected.row][RSP_W-1:0]) begin
            fail($sformatf("slice %0d bank %0d row %0d wrong data", slice, expected.bank, expected.row));
          end
          if (expected.latency != 0 && cycle - expected.sent != expected.latency) begin
            fail($sformatf("slice %0d latency %0d, expected %0d", slice, cycle - expected.sent, expected.latency));
          end
          if (cycle - expected.sent < 5) begin
            fail($sformatf("slice %0d latency %0d below 5", slice, cycle - expected.sent));
          end
          arrival_order.push_back(slice);
          if (credit_delay == 0) begin
            credits[slice]++;
          end else begin
            credit_return.push_back(slice);
            credit_due.push_back(cycle + $urandom_range(credit_delay));
          end
        end
      end
    end

    while (credit_return.size() != 0 && credit_due[0] <= cycle) begin
      credits[credit_return.pop_front()]++;
      void'(credit_due.pop_front());
    end

    for (int slice = 0; slice < 4; slice++) begin
      if (!rst_clear && !slices_hold && to_send[slice].size() != 0 && credits[slice] > 0) begin
        request_t next;
        pending_t entry;
        next = to_send[slice].pop_front();
        entry.bank = next.bank;
        entry.row = next.row;
        entry.ctx = sequence_number[slice] % 32;
        entry.sent = cycle;
        entry.latency = next.latency;
        outstanding[slice].push_back(entry);
        sequence_number[slice]++;
        credits[slice]--;
        req_valid[slice] <= 1'b1;
        req_bank[slice] <= 2'(next.bank);
        req_row[slice] <= ROW_W'(next.row);
        req_ctx[slice] <= CTX_W'(entry.ctx);
      end else begin
        req_valid[slice] <= 1'b0;
        req_bank[slice] <= 2'($urandom);
        req_row[slice] <= ROW_W'($urandom);
      end
    end
  end

  // queue occupancy never exceeds the credits
  always @(posedge clk) begin
    if (!rst_clear) begin
      for (int slice = 0; slice < 4; slice++) begin
        if ($countones(dut.queue_valid[slice]) + int'(dut.in_valid[slice]) > CREDITS) begin
          fail($sformatf("slice %0d queue over %0d", slice, CREDITS));
        end
        if (dut.queue_valid[slice][CREDITS-1] && dut.in_valid[slice] && !dut.granted[slice]) begin
          fail($sformatf("slice %0d queue overflow", slice));
        end
      end
      bank_reads <= bank_reads + $countones(dut.read_enable);
    end
  end

  task automatic send(int slice, int bank, int row, int latency);
    request_t request;
    request.bank = bank;
    request.row = row;
    request.latency = latency;
    to_send[slice].push_back(request);
  endtask

  task automatic settle();
    int waited;
    waited = 0;
    while (waited < 20000) begin
      int busy;
      busy = 0;
      for (int slice = 0; slice < 4; slice++) begin
        busy += to_send[slice].size() + outstanding[slice].size();
      end
      if (busy == 0 && credit_return.size() == 0) begin
        break;
      end
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail("traffic did not drain");
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic write_row_now(int bank, int row, logic [DATA_W-1:0] data);
    write_valid = 1'b1;
    write_bank = 2'(bank);
    write_row = ROW_W'(row);
    write_data = data;
    @(negedge clk);
    write_valid = 1'b0;
    reference[bank][row] = reference[bank][row] | data;
    if (!write_done) begin
      fail("write_done missing one cycle after the write");
    end
  endtask

  task automatic check_rotation(int first, int count, int members);
    for (int position = 1; position < count; position++) begin
      int previous;
      int current;
      int expected;
      previous = arrival_order[first + position - 1];
      current = arrival_order[first + position];
      expected = (previous + 1) % 4;
      while (((members >> expected) & 1) == 0) begin
        expected = (expected + 1) % 4;
      end
      if (current != expected) begin
        fail($sformatf("round robin gave slice %0d after %0d", current, previous));
      end
    end
  endtask

  initial begin
    int start_reads;
    int first;
    logic [DATA_W-1:0] fresh;

    for (int slice = 0; slice < 4; slice++) begin
      credits[slice] = CREDITS;
      sequence_number[slice] = 0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        reference[bank][row] = '0;
      end
    end

    repeat (5) @(negedge clk);
    rst_clear = 1'b0;
    @(negedge clk);

    // table fill, last row of each bank left empty
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < ROWS - 1; row++) begin
        write_row_now(bank, row, pattern(bank, row, 0));
      end
    end

    // latency without contention
    for (int slice = 0; slice < 4; slice++) begin
      send(slice, slice, 3 + slice, 5);
      settle();
    end
    for (int index = 0; index < 8; index++) begin
      send(0, index % 4, index, 5);
      send(1, (index + 1) % 4, (index + 20) % (ROWS - 1), 5);
      send(2, (index + 2) % 4, (index + 40) % (ROWS - 1), 5);
      send(3, (index + 3) % 4, (index + 60) % (ROWS - 1), 5);
    end
    settle();
    $display("latency: %0d responses checked", checks);

    // round robin, four and three requesters on one bank
    first = arrival_order.size();
    for (int index = 0; index < 8; index++) begin
      for (int slice = 0; slice < 4; slice++) begin
        send(slice, 1, 8 * slice + index, 0);
      end
    end
    settle();
    check_rotation(first, 32, 4'b1111);
    first = arrival_order.size();
    for (int index = 0; index < 8; index++) begin
      send(0, 2, 10 + index, 0);
      send(1, 2, 20 + index, 0);
      send(3, 2, 30 + index, 0);
    end
    settle();
    check_rotation(first, 24, 4'b1011);
    $display("round robin: %0d responses checked", checks);

    // same-row combining
    start_reads = bank_reads;
    for (int slice = 0; slice < 4; slice++) begin
      send(slice, 3, 17, 5);
    end
    settle();
    if (bank_reads - start_reads != 1) begin
      fail($sformatf("four same-row requests took %0d reads", bank_reads - start_reads));
    end
    start_reads = bank_reads;
    send(0, 0, 9, 0);
    send(1, 0, 12, 0);
    send(2, 0, 9, 0);
    send(3, 0, 12, 0);
    settle();
    if (bank_reads - start_reads != 2) begin
      fail($sformatf("two row pairs took %0d reads", bank_reads - start_reads));
    end
    start_reads = bank_reads;
    for (int index = 0; index < 8; index++) begin
      for (int slice = 0; slice < 4; slice++) begin
        send(slice, 2, 30 + index, 5);
      end
    end
    settle();
    if (bank_reads - start_reads != 8) begin
      fail($sformatf("eight combined rounds took %0d reads", bank_reads - start_reads));
    end
    $display("combining: %0d responses checked", checks);

    // write first: a lookup meeting a write on its bank waits one cycle and sees the new row
    fresh = pattern(2, ROWS - 1, 1);
    send(0, 2, ROWS - 1, 6);
    send(1, 3, 5, 5);
    repeat (2) @(negedge clk);
    write_valid = 1'b1;
    write_bank = 2'd2;
    write_row = ROW_W'(ROWS - 1);
    write_data = fresh;
    @(negedge clk);
    write_valid = 1'b0;
    reference[2][ROWS-1] = fresh;
    if (!write_done) begin
      fail("write_done missing");
    end
    settle();
    $display("write first: %0d responses checked", checks);

    // writes hold a bank while a slice fills its whole queue behind them
    for (int index = 0; index < CREDITS; index++) begin
      send(0, 1, 50 + index, 0);
    end
    for (int index = 0; index < 24; index++) begin
      write_row_now(1, index, pattern(1, index, 0));
    end
    if (!dut.queue_valid[0][CREDITS-1]) begin
      fail("queue did not fill behind the writes");
    end
    settle();
    $display("queue depth: %0d responses checked", checks);

    // random traffic with slow credit return
    credit_delay = 6;
    for (int index = 0; index < 3000; index++) begin
      int slice;
      slice = $urandom_range(3);
      send(slice, $urandom_range(3), $urandom_range(3) * 7 + (($urandom_range(3) == 0) ? slice : 0), 0);
    end
    settle();
    credit_delay = 0;
    $display("random: %0d responses checked", checks);

    // reset in mid-traffic, then traffic again
    for (int index = 0; index < 200; index++) begin
      send($urandom_range(3), $urandom_range(3), $urandom_range(ROWS - 2), 0);
    end
    repeat (20) @(negedge clk);
    rst_clear = 1'b1;
    slices_hold = 1'b1;
    repeat (4) @(negedge clk);
    for (int slice = 0; slice < 4; slice++) begin
      to_send[slice].delete();
      outstanding[slice].delete();
      credits[slice] = CREDITS;
    end
    credit_return.delete();
    credit_due.delete();
    repeat (2) @(negedge clk);
    rst_clear = 1'b0;
    slices_hold = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      send(slice, slice, 40, 5);
    end
    repeat (12) @(negedge clk);
    for (int index = 0; index < 400; index++) begin
      send($urandom_range(3), $urandom_range(3), $urandom_range(ROWS - 2), 0);
    end
    settle();
    $display("reset: %0d responses checked", checks);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("mre_crossbar_tb failed");
    end
    $finish;
  end

endmodule
