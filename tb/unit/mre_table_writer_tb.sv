`timescale 1ps / 1ps

module mre_table_writer_tb;

  import mre_pkg::*;

  typedef struct {
    int slice;
    logic [1:0] op;
    logic [9:0] addr;
    logic [127:0] data;
  } command_t;

  logic clk = 1'b0;
  logic rst_clear = 1'b1;

  logic access_valid = 1'b0;
  logic access_write = 1'b0;
  logic [15:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic access_done;
  logic [31:0] access_rdata;

  logic [3:0] tbl_valid;
  logic [1:0] tbl_op;
  logic [9:0] tbl_addr;
  logic [127:0] tbl_data;
  logic [3:0] tbl_done = '0;
  logic [3:0][31:0] tbl_rdata = '0;
  logic [3:0] tbl_drained = 4'b1010;

  logic vtep_write_valid;
  logic [1:0] vtep_write_bank;
  logic [7:0] vtep_write_row;
  logic [63:0] vtep_write_data;
  logic vtep_write_done = 1'b0;
  logic seg_write_valid;
  logic [1:0] seg_write_bank;
  logic [5:0] seg_write_row;
  logic [255:0] seg_write_data;
  logic seg_write_done = 1'b0;

  logic disp_write_valid;
  logic [6:0] disp_index;
  logic [7:0] disp_write_data;
  logic [7:0] disp_read_data;
  logic [3:0][6:0] lookup_sel = '0;
  logic [3:0][7:0] lookup_row = '0;
  logic [3:0][7:0] displaced_row;
  logic [3:0] displaced_valid;
  logic [3:0][1:0] displaced_bank;
  logic [3:0][mre_pkg::CTX_W-1:0] displaced_ctx;

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int slice_delay [4];
  bit slice_busy [4];
  command_t commands [$];
  int vtep_writes [$];
  int seg_writes [$];
  int answered [4];
  int done_count = 0;

  always #345 clk = ~clk;

  mre_table_writer #(
    .CONTEXTS(16)
  ) dut (
    .clk(clk),
    .rst_clear(rst_clear),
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

  mre_vtep_displacement u_displacement (
    .clk(clk),
    .rst_clear(1'b0),
    .write_valid(disp_write_valid),
    .write_index(disp_index),
    .write_data(disp_write_data),
    .read_index(disp_index),
    .read_data(disp_read_data),
    .lookup_valid(4'b1111),
    .lookup_bank('0),
    .lookup_sel(lookup_sel),
    .lookup_row(lookup_row),
    .lookup_ctx('0),
    .displaced_valid(displaced_valid),
    .displaced_bank(displaced_bank),
    .displaced_row(displaced_row),
    .displaced_ctx(displaced_ctx)
  );

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // slice and bank stand-ins
  always @(posedge clk) begin
    cycle <= cycle + 1;
    vtep_write_done <= vtep_write_valid;
    seg_write_done <= seg_write_valid;
    if (vtep_write_valid) begin
      vtep_writes.push_back(int'({vtep_write_bank, vtep_write_row}));
    end
    if (seg_write_valid) begin
      seg_writes.push_back(int'({seg_write_bank, seg_write_row}));
    end
    if (access_done) begin
      done_count <= done_count + 1;
    end

    for (int slice = 0; slice < 4; slice++) begin
      tbl_done[slice] <= 1'b0;
      if (tbl_valid[slice]) begin
        command_t command;
        if (slice_busy[slice]) begin
          fail($sformatf("slice %0d got a second command before answering", slice));
        end
        command.slice = slice;
        command.op = tbl_op;
        command.addr = tbl_addr;
        command.data = tbl_data;
        commands.push_back(command);
        slice_busy[slice] = 1'b1;
        slice_delay[slice] = $urandom_range(9);
      end else if (slice_busy[slice]) begin
        if (slice_delay[slice] == 0) begin
          tbl_done[slice] <= 1'b1;
          tbl_rdata[slice] <= 32'h5100_0000 + 32'(slice * 16) + 32'(commands[$].addr[2:0]);
          slice_busy[slice] = 1'b0;
          answered[slice]++;
        end else begin
          slice_delay[slice]--;
        end
      end
    end
  end

  // one access as the register port gives it: a pulse, operands held until the next
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    int done_earlier;
    done_earlier = done_count;
    @(negedge clk);
    access_valid = 1'b1;
    access_write = write;
    access_addr = address;
    access_wdata = data;
    @(negedge clk);
    access_valid = 1'b0;
    waited = 0;
    while (!access_done && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("no done for %0h", address));
    end
    read_data = access_rdata;
    @(negedge clk);
    if (done_count != done_earlier + 1) begin
      fail($sformatf("access %0h gave %0d done pulses", address, done_count - done_earlier));
    end
    checks++;
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] value);
    logic [31:0] read_data;
    access(1'b0, address, '0, read_data);
    if (read_data !== value) begin
      fail($sformatf("read %0h gave %h, expected %h", address, read_data, value));
    end
  endtask

  task automatic write(logic [15:0] address, logic [31:0] value);
    logic [31:0] read_data;
    access(1'b1, address, value, read_data);
  endtask

  task automatic stage(logic [255:0] row);
    for (int word = 0; word < 8; word++) begin
      write(REG_STAGE + 16'(word), row[32*word +: 32]);
    end
  endtask

  task automatic commit_to_slices(int table_code, int target, int row, logic [255:0] staged);
    int expected_slices [$];
    int answered_earlier [4];
    commands.delete();
    for (int slice = 0; slice < 4; slice++) begin
      answered_earlier[slice] = answered[slice];
      if (target == 4 || target == slice) begin
        expected_slices.push_back(slice);
      end
    end
    write(REG_COMMIT, {9'd0, 3'(target), 4'(table_code), 16'(row)});
    if (commands.size() != expected_slices.size()) begin
      fail($sformatf("commit table %0d target %0d reached %0d slices", table_code, target, commands.size()));
    end
    foreach (commands[index]) begin
      if (commands[index].op != 2'(table_code) || commands[index].addr != 10'(row) || commands[index].data != staged[127:0]) begin
        fail($sformatf("commit table %0d to slice %0d has wrong fields", table_code, commands[index].slice));
      end
    end
    foreach (expected_slices[index]) begin
      if (answered[expected_slices[index]] != answered_earlier[expected_slices[index]] + 1) begin
        fail($sformatf("commit acknowledged before slice %0d answered", expected_slices[index]));
      end
    end
  endtask

  initial begin
    logic [255:0] row;
    logic [31:0] read_data;
    logic [7:0] displacement [128];

    for (int slice = 0; slice < 4; slice++) begin
      slice_busy[slice] = 1'b0;
      answered[slice] = 0;
    end

    repeat (4) @(negedge clk);
    rst_clear = 1'b0;
    repeat (2) @(negedge clk);

    // identity and status
    expect_read(REG_ID, DEVICE_ID);
    expect_read(REG_CONTEXTS, 32'd16);
    expect_read(REG_DRAINED, 32'ha);
    tbl_drained = 4'b0101;
    repeat (2) @(negedge clk);
    expect_read(REG_DRAINED, 32'h5);

    // staging words
    row = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    stage(row);
    for (int word = 0; word < 8; word++) begin
      expect_read(REG_STAGE + 16'(word), row[32*word +: 32]);
    end

    // displacement registers and the lookup path
    for (int index = 0; index < 128; index++) begin
      displacement[index] = 8'($urandom);
      write(REG_DISP + 16'(index), {24'($urandom), displacement[index]});
    end
    for (int index = 0; index < 128; index++) begin
      expect_read(REG_DISP + 16'(index), {24'd0, displacement[index]});
    end
    for (int trial = 0; trial < 64; trial++) begin
      for (int slice = 0; slice < 4; slice++) begin
        lookup_sel[slice] = 7'($urandom);
        lookup_row[slice] = 8'($urandom);
      end
      @(posedge clk);
      #1;
      for (int slice = 0; slice < 4; slice++) begin
        if (displaced_row[slice] != (lookup_row[slice] ^ displacement[lookup_sel[slice]])) begin
          fail($sformatf("slice %0d row not displaced", slice));
        end
      end
    end

    // slice table commits, one slice and all four
    for (int table_code = 0; table_code < 3; table_code++) begin
      for (int target = 0; target < 5; target++) begin
        commit_to_slices(table_code, target, $urandom_range(1023), row);
      end
    end

    // commits with no target or an unused table code reach nothing
    commit_to_slices(0, 5, 3, row);
    commit_to_slices(2, 7, 3, row);
    commands.delete();
    write(REG_COMMIT, {9'd0, 3'd4, 4'd9, 16'd1});
    if (commands.size() != 0 || vtep_writes.size() != 0 || seg_writes.size() != 0) begin
      fail("table code 9 wrote something");
    end

    // bank commits
    write(REG_COMMIT, {9'd0, 3'd0, TABLE_VTEP, 16'h02b6});
    if (vtep_writes.size() != 1 || vtep_writes[0] != int'({2'd2, 8'had})) begin
      fail("vtep commit went to the wrong place");
    end
    if (vtep_write_data != row[63:0]) begin
      fail("vtep commit data");
    end
    write(REG_COMMIT, {9'd0, 3'd0, TABLE_SEGMENT, 16'h00c7});
    if (seg_writes.size() != 1 || seg_writes[0] != int'({2'd3, 6'h31})) begin
      fail("segment commit went to the wrong place");
    end
    if (seg_write_data != row) begin
      fail("segment commit data");
    end

    // counters and markers
    for (int slice = 0; slice < 4; slice++) begin
      for (int counter = 0; counter < 8; counter++) begin
        commands.delete();
        expect_read(REG_COUNT + 16'(16 * slice + counter), 32'h5100_0000 + 32'(slice * 16 + counter));
        if (commands.size() != 1 || commands[0].slice != slice || commands[0].op != TBL_COMMAND || commands[0].addr != 10'(counter)) begin
          fail($sformatf("counter %0d of slice %0d asked wrongly", counter, slice));
        end
      end
    end
    expect_read(REG_COUNT + 16'd9, 32'd0);
    for (int mask = 0; mask < 16; mask++) begin
      commands.delete();
      write(REG_MARKER, 32'(mask));
      if (commands.size() != $countones(mask)) begin
        fail($sformatf("marker %0h reached %0d slices", mask, commands.size()));
      end
      foreach (commands[index]) begin
        if (commands[index].op != TBL_COMMAND || commands[index].addr != 10'h200 || !mask[commands[index].slice]) begin
          fail("marker command fields");
        end
      end
    end

    // unmapped addresses
    expect_read(16'h0004, 32'd0);
    expect_read(16'h0010, 32'd0);
    expect_read(16'h0300, 32'd0);
    expect_read(16'hffff, 32'd0);
    write(16'h0004, 32'hffff_ffff);
    write(16'h0280, 32'hffff_ffff);
    expect_read(REG_DISP, {24'd0, displacement[0]});

    // core reset during a commit to all slices keeps staging and displacement
    commands.delete();
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_addr = REG_COMMIT;
    access_wdata = {9'd0, 3'd4, 4'd2, 16'd5};
    @(negedge clk);
    access_valid = 1'b0;
    @(negedge clk);
    rst_clear = 1'b1;
    repeat (12) @(negedge clk);
    if (access_done || tbl_valid != '0) begin
      fail("control not cleared by reset");
    end
    rst_clear = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      slice_busy[slice] = 1'b0;
    end
    for (int word = 0; word < 8; word++) begin
      expect_read(REG_STAGE + 16'(word), row[32*word +: 32]);
    end
    expect_read(REG_DISP + 16'd77, {24'd0, displacement[77]});
    commit_to_slices(2, 4, 5, row);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("mre_table_writer_tb failed");
    end
    $finish;
  end

endmodule
