`timescale 1ps / 1ps

module mre_register_port_tb;

  typedef enum int {
    HOLD,
    DROP
  } reset_reaction_t;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic core_port_open;
  logic core_rst_clear;
  logic reg_port_open;
  logic reg_rst_clear;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic access_valid;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done = 1'b0;
  logic [31:0] access_rdata;

  int errors = 0;
  int accesses = 0;
  int responder_delay = 0;
  bit responder_busy = 1'b0;
  logic [31:0] volatile_count = '0;
  logic [31:0] registers [32];
  logic [31:0] expected [32];
  int performed [int];
  int core_reset_count = 0;
  int reg_reset_count = 0;
  int access_identity = 0;
  bit reg_reset_seen = 1'b0;

  always #345 core_clk = ~core_clk;

  initial begin
    #1234;
    forever begin
      #2000 reg_clk = ~reg_clk;
    end
  end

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

  mre_register_port dut (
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

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // core responder: writes at the start, read data register without reset
  always @(posedge core_clk) begin
    access_done <= 1'b0;
    volatile_count <= volatile_count + 1;
    if (core_rst_clear) begin
      responder_busy <= 1'b0;
    end else begin
      if (access_valid) begin
        int identity;
        identity = int'(access_wdata[31:16]);
        if (responder_busy) begin
          fail("access started while the previous one is open");
        end
        if (!performed.exists(identity)) begin
          performed[identity] = 0;
        end
        performed[identity]++;
        if (access_write) begin
          registers[access_addr[4:0]] <= access_wdata;
        end
        responder_busy <= 1'b1;
        responder_delay <= ($urandom_range(7) == 0) ? 20 + $urandom_range(60) : $urandom_range(12);
      end
      if (responder_busy) begin
        if (responder_delay == 0) begin
          access_done <= 1'b1;
          access_rdata <= (access_addr[4:2] == 3'd6) ? volatile_count : registers[access_addr[4:0]];
          responder_busy <= 1'b0;
        end else begin
          responder_delay <= responder_delay - 1;
        end
      end
    end
  end

  // no acknowledge while reg_clk logic is in reset
  always @(posedge reg_clk or negedge reg_clk) begin
    if (!reg_port_open && cfg_ack) begin
      fail("cfg_ack while reg_clk logic is in reset");
    end
  end

  // crossing data is stable for a whole cycle of the sampling clock;
  // changes are seen at the falling edge after the rising edge that made them
  realtime rdata_changed = 0;
  realtime held_changed = 0;

  logic [31:0] rdata_before;
  logic [48:0] held_before;

  always @(negedge core_clk) begin
    if (access_rdata !== rdata_before) begin
      rdata_changed = $realtime - 345;
    end
    rdata_before = access_rdata;
  end

  always @(negedge reg_clk) begin
    if ({dut.held_write, dut.held_addr, dut.held_wdata} !== held_before) begin
      held_changed = $realtime - 2000;
    end
    held_before = {dut.held_write, dut.held_addr, dut.held_wdata};
  end

  always @(posedge reg_clk) begin
    if (dut.request_level && dut.ack_sync && $realtime - rdata_changed < 4000) begin
      fail("read data sampled within a reg_clk cycle of a change");
    end
  end

  always @(posedge core_clk) begin
    if (dut.core_start && $realtime - held_changed < 690) begin
      fail("held request sampled within a core_clk cycle of a change");
    end
  end

  task automatic pulse_core_reset(int width);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
    core_reset_count++;
  endtask

  task automatic pulse_reg_reset(int width);
    reg_rst_n = 1'b0;
    reg_reset_seen = 1'b1;
    #(width);
    reg_rst_n = 1'b1;
    reg_reset_count++;
  endtask

  // one four-phase transfer; the master drives 100 ps after the reg_clk edge
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input reset_reaction_t reaction, output logic [31:0] read_data,
                          output bit completed);
    int waited;
    completed = 1'b0;
    reg_reset_seen = 1'b0;
    @(posedge reg_clk);
    #100;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (reaction == DROP && reg_reset_seen) begin
        #100;
        cfg_req = 1'b0;
        cfg_addr = 16'($urandom);
        cfg_wdata = $urandom;
        wait (reg_rst_n);
        return;
      end
    end while (!cfg_ack && waited < 500);
    if (waited >= 500) begin
      fail($sformatf("no acknowledge for address %0h", address));
      #100;
      cfg_req = 1'b0;
      return;
    end
    read_data = cfg_rdata;
    completed = 1'b1;
    #100;
    cfg_req = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
    do begin
      @(posedge reg_clk);
    end while (cfg_ack);
  endtask

  task automatic random_access(reset_reaction_t reaction, int scratch);
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit completed;
    int identity;
    access_identity++;
    identity = access_identity;
    write = 1'($urandom);
    address = scratch ? 16'(28 + $urandom_range(3)) : 16'($urandom_range(27));
    data = {16'(identity), 16'($urandom)};
    transfer(write, address, data, reaction, read_data, completed);
    if (completed) begin
      accesses++;
      if (scratch || address[4:2] == 3'd6) begin
        return;
      end
      if (write) begin
        expected[address[4:0]] = data;
      end else if (read_data !== expected[address[4:0]]) begin
        fail($sformatf("read %0h gave %h, expected %h", address, read_data, expected[address[4:0]]));
      end
    end
  endtask

  // both sides out of reset before the next transfer starts
  task automatic quiet();
    wait (reg_port_open && core_port_open);
    repeat (2) @(posedge reg_clk);
  endtask

  function automatic int times_performed(int identity);
    return performed.exists(identity) ? performed[identity] : 0;
  endfunction

  initial begin
    int first;
    int repeated;

    for (int index = 0; index < 32; index++) begin
      registers[index] = 32'(index);
      expected[index] = 32'(index);
    end

    #20000;
    core_rst_n = 1'b1;
    #7000;
    reg_rst_n = 1'b1;
    #30000;

    // plain transfers, each performed once; addresses 24 to 27 read a
    // free-running count, 28 to 31 are scratch
    first = access_identity + 1;
    for (int index = 0; index < 200; index++) begin
      random_access(HOLD, 0);
    end
    for (int identity = first; identity <= access_identity; identity++) begin
      if (times_performed(identity) != 1) begin
        fail($sformatf("access %0d performed %0d times", identity, times_performed(identity)));
      end
    end
    $display("plain: %0d transfers", accesses);

    // core reset alone at any phase of a transfer, master holds the request
    repeated = 0;
    for (int index = 0; index < 300; index++) begin
      int count;
      fork
        random_access(HOLD, 0);
        begin
          #($urandom_range(40000));
          pulse_core_reset(100 + $urandom_range(index % 3 == 0 ? 600 : 15000));
        end
      join
      quiet();
      count = times_performed(access_identity);
      if (count < 1 || count > 2) begin
        fail($sformatf("access %0d performed %0d times across a core reset", access_identity, count));
      end
      repeated += int'(count == 2);
      #($urandom_range(3000));
    end
    $display("core reset: %0d transfers, %0d performed twice", accesses, repeated);

    // short core reset while the acknowledge crosses to reg_clk, on reads whose value changes
    for (int index = 0; index < 200; index++) begin
      logic [31:0] read_data;
      bit completed;
      access_identity++;
      fork
        transfer(1'b0, 16'(24 + $urandom_range(3)), {16'(access_identity), 16'd0}, HOLD, read_data, completed);
        begin
          @(posedge dut.core_ack_level);
          #($urandom_range(5000));
          pulse_core_reset(100 + $urandom_range(600));
        end
      join
      quiet();
      accesses++;
    end
    $display("core reset during acknowledge: %0d transfers", accesses);

    // reg reset alone, master holds the request through it
    for (int index = 0; index < 100; index++) begin
      int count;
      fork
        random_access(HOLD, 0);
        begin
          #($urandom_range(30000));
          pulse_reg_reset(100 + $urandom_range(20000));
        end
      join
      quiet();
      count = times_performed(access_identity);
      if (count < 1 || count > 2) begin
        fail($sformatf("access %0d performed %0d times across a reg reset", access_identity, count));
      end
      #($urandom_range(3000));
    end
    $display("reg reset, request held: %0d transfers", accesses);

    // reg reset alone, master gives up and starts another access in the first cycle after
    for (int index = 0; index < 100; index++) begin
      int abandoned;
      fork
        random_access(DROP, 1);
        begin
          #($urandom_range(20000));
          pulse_reg_reset(4500 + $urandom_range(12000));
        end
      join
      quiet();
      abandoned = access_identity;
      random_access(HOLD, 0);
      if (times_performed(abandoned) > 1) begin
        fail($sformatf("abandoned access %0d performed %0d times", abandoned, times_performed(abandoned)));
      end
      if (times_performed(access_identity) != 1) begin
        fail($sformatf("access %0d after a reg reset performed %0d times", access_identity, times_performed(access_identity)));
      end
    end
    $display("reg reset, request dropped: %0d transfers", accesses);

    // request waiting while the core is held in reset, and in its first cycle after
    for (int index = 0; index < 20; index++) begin
      fork
        random_access(HOLD, 0);
        pulse_core_reset(20000 + $urandom_range(20000));
      join
      quiet();
    end
    $display("long core reset: %0d transfers", accesses);

    // both resets at random times
    for (int index = 0; index < 200; index++) begin
      int count;
      fork
        random_access(HOLD, 0);
        begin
          #($urandom_range(40000));
          if ($urandom_range(1)) begin
            pulse_core_reset(100 + $urandom_range(8000));
          end else begin
            pulse_reg_reset(100 + $urandom_range(8000));
          end
        end
      join
      quiet();
      count = times_performed(access_identity);
      if (count < 1 || count > 2) begin
        fail($sformatf("access %0d performed %0d times", access_identity, count));
      end
    end
    $display("mixed resets: %0d transfers, %0d core and %0d reg resets", accesses, core_reset_count, reg_reset_count);

    $display("%0d passed, %0d failed", accesses - errors, errors);
    if (errors != 0) begin
      $error("mre_register_port_tb failed");
    end
    $finish;
  end

endmodule
