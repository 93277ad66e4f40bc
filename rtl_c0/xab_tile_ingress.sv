// Ingress band

module xab_tile_ingress
  import xab_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          ing_valid,
  output logic          ing_ready,
  input  logic [1023:0] ing_data,
  input  logic          ing_kind,
  input  logic [3:0]    ing_row_block,
  input  logic [3:0]    ing_group,
  input  logic          ing_last,

  input  logic          run_phase,
  input  logic          count_enable,
  input  logic          run_start,
  input  logic [6:0]    enc_rows,
  input  logic [15:0]   qblocks,
  input  logic          drain_go,
  output logic          all_full,
  output logic          all_idle,
  output logic          blocks_done,
  output logic [15:0]   blocks,
  output logic [31:0]   stalls,

  output logic [3:0]    in_valid,
  output logic [3:0]    in_kind,
  output logic [15:0]   in_row,
  output logic [15:0]   in_group,
  output logic [1023:0] in_data,
  input  logic [3:0]    in_credit,
  output logic [63:0]   row_valid,
  output logic [3:0]    drain_start,
  input  logic [3:0]    slice_idle,
  output logic          pad_drop
);

  localparam logic [3:0] CREDITS_FULL = 4'(SLICE_CREDITS);

  logic          ready_q;
  logic          pin_valid_q;
  logic          pin_ready_q;
  logic [1023:0] pin_data_q;
  logic          pin_kind_q;
  logic [3:0]    pin_row_q;
  logic [3:0]    pin_group_q;
  logic          pin_last_q;

  logic [3:0]    credits_q [SLICES];
  logic [3:0]    send;
  logic [3:0]    credit_ok;
  logic          take;
  logic          more_ok;
  logic [9:0]    beats_ahead;

  logic [8:0]    beats_q;
  logic [15:0]   blocks_q;
  logic          final_q;
  logic [16:0]   blocks_ahead_q;
  logic          done_q;
  logic [31:0]   stalls_q;
  logic          all_full_q;
  logic [3:0]    idle_q;

  // Pin register, captured every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_ready_q <= 1'b0;
    end else begin
      pin_valid_q <= ing_valid;
      pin_ready_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_data_q <= ing_data;
    pin_kind_q <= ing_kind;
    pin_row_q <= ing_row_block;
    pin_group_q <= ing_group;
    pin_last_q <= ing_last;
  end

  assign take = pin_valid_q & pin_ready_q;

  // Row-valid masks, static during a run
  always_ff @(posedge clk) begin
    for (int row = 0; row < BLOCK_ROWS; row++) begin
      row_valid[16 * (row % 4) + row / 4] <= 7'(row) < enc_rows;
    end
  end

  // Route each kept row to its slice
  always_comb begin
    for (int q = 0; q < SLICES; q++) begin
      send[q] = take & row_valid[16 * q + int'(pin_row_q)];
    end
  end

  // A taken beat with a quarter left unsent has dropped a padded row
  assign pad_drop = take & !(&send);

  // Quarter registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < SLICES; q++) begin
      in_kind[q] <= pin_kind_q;
      in_row[4 * q +: 4] <= pin_row_q;
      in_group[4 * q +: 4] <= pin_group_q;
      in_data[256 * q +: 256] <= pin_data_q[256 * q +: 256];
    end
  end

  // Credit counters, one per slice queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < SLICES; q++) begin
        credits_q[q] <= '0;
      end
    end else begin
      for (int q = 0; q < SLICES; q++) begin
        credits_q[q] <= credits_q[q] - 4'(send[q]) + 4'(in_credit[q]);
      end
    end
  end

  // Reserve a credit for the beat in the pin register and for one that may be taken now
  always_comb begin
    for (int q = 0; q < SLICES; q++) begin
      credit_ok[q] = credits_q[q] > 4'(send[q]) + 4'(ready_q);
    end
  end

  // Stop exactly after the last beat of the last block
  assign beats_ahead = 10'(beats_q) + 10'(take) + 10'(ready_q);
  assign more_ok = !done_q & !(final_q & take & pin_last_q) & (!final_q | !beats_ahead[9]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= run_phase & (&credit_ok) & more_ok;
    end
  end

  assign ing_ready = ready_q & rst_n;

  // Beat and block counts of the run; blocks_ahead_q runs two blocks ahead so that the final block is found by a compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_q <= '0;
      blocks_q <= '0;
      blocks_ahead_q <= 17'd2;
      final_q <= 1'b0;
      done_q <= 1'b1;
    end else if (run_start) begin
      beats_q <= '0;
      blocks_q <= '0;
      blocks_ahead_q <= 17'd2;
      final_q <= qblocks == 16'd1;
      done_q <= qblocks == 16'd0;
    end else if (take) begin
      beats_q <= pin_last_q ? 9'd0 : beats_q + 9'd1;
      if (pin_last_q) begin
        blocks_q <= blocks_q + 16'd1;
        blocks_ahead_q <= blocks_ahead_q + 17'd1;
        final_q <= blocks_ahead_q == 17'(qblocks);
        done_q <= final_q;
      end
    end
  end

  assign blocks = blocks_q;
  assign blocks_done = done_q;

  // Stall cycles, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalls_q <= '0;
    end else if (run_start) begin
      stalls_q <= '0;
    end else if (count_enable & pin_valid_q & !pin_ready_q & !(&stalls_q)) begin
      stalls_q <= stalls_q + 32'd1;
    end
  end

  assign stalls = stalls_q;

  // Slice state for the drain start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_full_q <= 1'b0;
      idle_q <= '0;
      drain_start <= '0;
    end else begin
      all_full_q <= (credits_q[0] == CREDITS_FULL) & (credits_q[1] == CREDITS_FULL) & (credits_q[2] == CREDITS_FULL) & (credits_q[3] == CREDITS_FULL);
      idle_q <= slice_idle;
      drain_start <= {SLICES{drain_go}};
    end
  end

  assign all_full = all_full_q;
  assign all_idle = &idle_q;

  // Credit bounds
  for (genvar q = 0; q < SLICES; q++) begin : g_credit_check
    credit_overflow : assert property (@(posedge clk) disable iff (!rst_n) credits_q[q] <= CREDITS_FULL);
    credit_underflow : assert property (@(posedge clk) disable iff (!rst_n) !(send[q] & (credits_q[q] == 4'd0)));
  end

endmodule
