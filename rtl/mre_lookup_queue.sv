module mre_lookup_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int CREDITS = 8
) (
  input  logic             clk,
  input  logic             rst_clear,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic             credit_return,
  output logic             request_valid,
  output logic [WIDTH-1:0] request_data
);

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [4:0] count_q;
  logic [3:0] credits_q;
  logic credit_ready;
  logic queued;
  logic send;
  logic pop;
  logic store;
  logic [4:0] store_index;

  // a credit returned in this cycle can be spent at once
  always_comb begin
    credit_ready = credits_q != 4'd0 || credit_return;
    queued = count_q != 5'd0;
    send = credit_ready && (queued || push_valid);
    pop = send && queued;
    store = push_valid && (queued || !send);
    store_index = count_q - 5'(pop);
  end

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      count_q <= '0;
      credits_q <= 4'(CREDITS);
      request_valid <= 1'b0;
    end else begin
      count_q <= count_q + 5'(store) - 5'(pop);
      credits_q <= credits_q + 4'(credit_return) - 4'(send);
      request_valid <= send;
    end
  end

  // queue shifts toward entry 0 on every pop
  // A bypassed request is written past the tail as well, which keeps the
  // entry enables off the credit and compare paths.
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push_valid && store_index == 5'(index)) begin
        entry_q[index] <= push_data;
      end else if (pop && index + 1 < DEPTH) begin
        entry_q[index] <= entry_q[(index + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queued) begin
      request_data <= entry_q[0];
    end else begin
      request_data <= push_data;
    end
  end

endmodule
