module mre_crossbar #(
  parameter int ROW_W = 8,
  parameter int DATA_W = 64,
  parameter int RSP_W = 64
) (
  input  logic clk,
  input  logic rst_clear,

  input  logic [3:0] req_valid,
  input  logic [3:0][1:0] req_bank,
  input  logic [3:0][ROW_W-1:0] req_row,
  input  logic [3:0][mre_pkg::CTX_W-1:0] req_ctx,

  output logic [3:0] rsp_valid,
  output logic [3:0][mre_pkg::CTX_W-1:0] rsp_ctx,
  output logic [3:0][RSP_W-1:0] rsp_data,

  input  logic write_valid,
  input  logic [1:0] write_bank,
  input  logic [ROW_W-1:0] write_row,
  input  logic [DATA_W-1:0] write_data,
  output logic write_done
);

  localparam int CTX_W = mre_pkg::CTX_W;
  localparam int DEPTH = mre_pkg::CREDITS;
  localparam int ENTRY_W = 4 + ROW_W + CTX_W;

  logic [3:0] in_valid;
  logic [3:0][3:0] in_bank;
  logic [3:0][ROW_W-1:0] in_row;
  logic [3:0][CTX_W-1:0] in_ctx;
  logic [3:0][ENTRY_W-1:0] in_entry;

  logic [3:0][DEPTH-1:0] queue_valid;
  logic [3:0][DEPTH-1:0][ENTRY_W-1:0] queue_entry;

  logic [3:0] head_valid;
  logic [3:0][3:0] head_bank;
  logic [3:0][ROW_W-1:0] head_row;
  logic [3:0][CTX_W-1:0] head_ctx;

  logic [3:0][3:0] same_row;
  logic [3:0] write_here;
  logic [3:0][3:0] request;
  logic [3:0][3:0] winner;
  logic [3:0][1:0] winner_index;
  logic [3:0][3:0] served;
  logic [3:0] read_enable;
  logic [3:0][ROW_W-1:0] bank_address;
  logic [3:0] granted;
  logic [3:0][1:0] last_winner;

  logic [3:0][DATA_W-1:0] sram_data;
  logic [3:0] read_issued;
  logic [3:0][RSP_W-1:0] bank_data;

  logic [3:0] issue_valid;
  logic [3:0][1:0] issue_bank;
  logic [3:0][CTX_W-1:0] issue_ctx;
  logic [3:0] return_valid;
  logic [3:0][1:0] return_bank;
  logic [3:0][CTX_W-1:0] return_ctx;

  // top input register, bank decoded to save a level in arbitration
  always_ff @(posedge clk) begin
    if (rst_clear) begin
      in_valid <= '0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      in_bank[slice] <= 4'b0001 << req_bank[slice];
    end
    in_row <= req_row;
    in_ctx <= req_ctx;
  end

  // queue head, or the input register when the queue is empty
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      in_entry[slice] = {in_bank[slice], in_row[slice], in_ctx[slice]};
      head_valid[slice] = queue_valid[slice][0] || in_valid[slice];
      if (queue_valid[slice][0]) begin
        {head_bank[slice], head_row[slice], head_ctx[slice]} = queue_entry[slice][0];
      end else begin
        {head_bank[slice], head_row[slice], head_ctx[slice]} = in_entry[slice];
      end
    end
  end

  // row compares, in parallel with arbitration
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int other = 0; other < 4; other++) begin
        same_row[slice][other] = head_row[slice] == head_row[other];
      end
    end
  end

  // per bank arbitration, write first
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_here[bank] = write_valid && write_bank == 2'(bank);
      for (int slice = 0; slice < 4; slice++) begin
        request[bank][slice] = head_valid[slice] && head_bank[slice][bank] && !write_here[bank];
      end
    end
  end

  // round robin, starting after the last winner
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic found;
      found = 1'b0;
      winner[bank] = '0;
      winner_index[bank] = last_winner[bank];
      for (int offset = 1; offset <= 4; offset++) begin
        logic [1:0] candidate;
        candidate = last_winner[bank] + 2'(offset);
        if (!found && request[bank][candidate]) begin
          found = 1'b1;
          winner[bank][candidate] = 1'b1;
          winner_index[bank] = candidate;
        end
      end
    end
  end

  // same-row combining
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int slice = 0; slice < 4; slice++) begin
        served[bank][slice] = request[bank][slice] && |(winner[bank] & same_row[slice]);
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      granted[slice] = served[0][slice] || served[1][slice] || served[2][slice] || served[3][slice];
    end
  end

  // bank controls
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_enable[bank] = |request[bank];
      bank_address[bank] = '0;
      for (int slice = 0; slice < 4; slice++) begin
        bank_address[bank] = bank_address[bank] | ({ROW_W{winner[bank][slice]}} & head_row[slice]);
      end
      if (write_here[bank]) begin
        bank_address[bank] = write_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      for (int bank = 0; bank < 4; bank++) begin
        last_winner[bank] <= 2'd3;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (read_enable[bank]) begin
          last_winner[bank] <= winner_index[bank];
        end
      end
    end
  end

  // request queues
  // The input is written at the first free place as if nothing were popped,
  // so only the final shift waits for arbitration. An input served straight
  // from the input register is written as well but never marked valid.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      logic pop;
      logic push;
      logic [DEPTH-1:0] free_place;
      logic [DEPTH-1:0] kept;
      logic [DEPTH-1:0] fill;
      pop = queue_valid[slice][0] && granted[slice];
      push = in_valid[slice] && (queue_valid[slice][0] || !granted[slice]);
      free_place = ~queue_valid[slice] & {queue_valid[slice][DEPTH-2:0], 1'b1};
      kept = pop ? {1'b0, queue_valid[slice][DEPTH-1:1]} : queue_valid[slice];
      fill = pop ? {1'b0, free_place[DEPTH-1:1]} : free_place;

      if (rst_clear) begin
        queue_valid[slice] <= '0;
      end else if (push) begin
        queue_valid[slice] <= kept | fill;
      end else begin
        queue_valid[slice] <= kept;
      end

      for (int entry = 0; entry < DEPTH; entry++) begin
        if (pop) begin
          if (entry == DEPTH - 1 || free_place[(entry+1)%DEPTH]) begin
            queue_entry[slice][entry] <= in_entry[slice];
          end else begin
            queue_entry[slice][entry] <= queue_entry[slice][(entry+1)%DEPTH];
          end
        end else if (in_valid[slice] && free_place[entry]) begin
          queue_entry[slice][entry] <= in_entry[slice];
        end
      end
    end
  end

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    if (DATA_W == 64) begin : gen_vtep
      mre_sram_256x64 u_sram (
        .clk(clk),
        .enable(read_enable[bank] || write_here[bank]),
        .write(write_here[bank]),
        .address(bank_address[bank]),
        .write_data(write_data),
        .read_data(sram_data[bank])
      );
    end else begin : gen_segment
      mre_sram_64x256 u_sram (
        .clk(clk),
        .enable(read_enable[bank] || write_here[bank]),
        .write(write_here[bank]),
        .address(bank_address[bank]),
        .write_data(write_data),
        .read_data(sram_data[bank])
      );
    end
  end

  // issue stage
  always_ff @(posedge clk) begin
    if (rst_clear) begin
      issue_valid <= '0;
      read_issued <= '0;
      write_done <= 1'b0;
    end else begin
      issue_valid <= granted;
      read_issued <= read_enable;
      write_done <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      issue_bank[slice] <= {head_bank[slice][3] || head_bank[slice][2], head_bank[slice][3] || head_bank[slice][1]};
    end
    issue_ctx <= head_ctx;
  end

  // bank output register
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_issued[bank]) begin
        bank_data[bank] <= sram_data[bank][RSP_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      return_valid <= '0;
    end else begin
      return_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_bank <= issue_bank;
    return_ctx <= issue_ctx;
  end

  // crossbar return register
  always_ff @(posedge clk) begin
    if (rst_clear) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      rsp_ctx[slice] <= return_ctx[slice];
      if (return_valid[slice]) begin
        rsp_data[slice] <= bank_data[return_bank[slice]];
      end
    end
  end

endmodule
