`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int SECTION = 2 * CHAINS + 8;
  localparam int WINDOW = 3 * SECTION;
  localparam int CYCLES = LONGEST + WINDOW + 8;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;
  logic [CHAINS-1:0] observed [CYCLES];

  always #(PERIOD_NS / 2.0) shift_clk = !shift_clk;

  `include "scan_shift_dut.svh"

  // walking one, alternating bits, walking zero
  // Each chain carries its one and zero at its own cycle and alternates in
  // the opposite phase to its neighbours, so two swapped or shorted chains fail.
  function automatic logic pattern_bit(int chain, int cycle);
    int offset;
    offset = cycle % SECTION;
    case (cycle / SECTION)
      0: return offset == 4 + 2 * chain;
      1: return (offset + chain) % 2 == 1;
      2: return offset != 4 + 2 * chain;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int mismatches(int chain, int delay, logic inverted);
    int count;
    count = 0;
    for (int index = 0; index < WINDOW; index++) begin
      if (observed[delay + index][chain] !== (pattern_bit(chain, index) ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // where the pattern did arrive, for a chain that failed
  function automatic string arrival(int chain);
    for (int delay = 1; delay + WINDOW <= CYCLES; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (mismatches(chain, delay, 1'(inverted)) == 0) begin
          return $sformatf("pattern arrived after %0d cycles, %s", delay,
                           inverted ? "inverted" : "not inverted");
        end
      end
    end
    return "pattern never arrived";
  endfunction

  // shift
  // Each cycle scan_out is sampled and scan_in driven at the falling edge,
  // so a bit driven in cycle n shows at scan_out in cycle n + length.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[cycle][chain] = scan_out[CHAIN_BIT[chain]];
        scan_in[CHAIN_BIT[chain]] = cycle < WINDOW ? pattern_bit(chain, cycle) : 1'b0;
      end
    end
  end

  // check
  initial begin
    int failed;
    int length;
    int wrong;
    logic inverted;

    failed = 0;
    repeat (CYCLES + 1) @(posedge shift_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = CHAIN_LENGTH[chain];
      inverted = length % 2 == 1;
      wrong = mismatches(chain, length, inverted);
      if (wrong == 0) begin
        $display("PASS chain %0d: scan_in[%0d] to scan_out[%0d], %0d flip-flops, %s, %0d bits",
                 CHAIN_ID[chain], CHAIN_BIT[chain], CHAIN_BIT[chain], length,
                 inverted ? "inverted" : "not inverted", WINDOW);
      end else begin
        failed++;
        $display("FAIL chain %0d: scan_in[%0d] to scan_out[%0d], %0d flip-flops, %0d of %0d bits wrong, %s",
                 CHAIN_ID[chain], CHAIN_BIT[chain], CHAIN_BIT[chain], length, wrong, WINDOW, arrival(chain));
      end
    end

    if (failed > 0) begin
      $fatal(1, "%0d of %0d scan chains failed", failed, CHAINS);
    end
    $display("PASS: %0d scan chains", CHAINS);
    $finish;
  end

endmodule
