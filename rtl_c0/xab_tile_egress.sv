// Egress band

module xab_tile_egress
  import xab_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         kvl_tvalid,
  output logic         kvl_tready,
  input  logic [511:0] kvl_tdata,

  output logic         bc_valid,
  input  logic         bc_ready,
  output logic [511:0] bc_data,
  output logic         bc_kind,
  output logic         bc_last,

  output logic         drn_tvalid,
  input  logic         drn_tready,
  output logic [511:0] drn_tdata,
  output logic         drn_tlast,

  input  logic         load_enable,
  input  logic         run_phase,
  input  logic         drain_phase,
  input  logic [15:0]  qblocks,
  output logic         load_done,
  output logic         bc_done,
  output logic         drain_done,

  output logic         kv_k_ce,
  output logic         kv_v_ce,
  output logic         kv_k_clock_enable,
  output logic         kv_v_clock_enable,
  output logic         kv_we,
  output logic [7:0]   kv_addr,
  output logic [511:0] kv_wdata,
  input  logic [511:0] kv_k_rdata,
  input  logic [511:0] kv_v_rdata,

  input  logic [3:0]   dr_valid,
  input  logic [511:0] dr_data,
  output logic [3:0]   dr_credit
);

  localparam int FIFO_DEPTH = DRAIN_CREDITS;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  // K/V load
  logic         kvl_ready_q;
  logic         kvl_valid_q;
  logic         kvl_ready_seen_q;
  logic [511:0] kvl_data_q;
  logic [9:0]   load_count_q;
  logic [10:0]  load_ahead;
  logic         load_take;

  // Capture the load beat every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kvl_valid_q <= 1'b0;
      kvl_ready_seen_q <= 1'b0;
    end else begin
      kvl_valid_q <= kvl_tvalid;
      kvl_ready_seen_q <= kvl_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    kvl_data_q <= kvl_tdata;
  end

  assign load_take = kvl_valid_q & kvl_ready_seen_q;

  // Count written beats; the ready flop reserves one for the beat that may be taken now
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_count_q <= '0;
    end else if (!load_enable) begin
      load_count_q <= '0;
    end else if (load_take) begin
      load_count_q <= load_count_q + 10'd1;
    end
  end

  assign load_ahead = 11'(load_count_q) + 11'(load_take) + 11'(kvl_ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kvl_ready_q <= 1'b0;
    end else begin
      kvl_ready_q <= load_enable & (load_ahead < 11'(BEATS_PER_BLOCK));
    end
  end

  assign kvl_tready = kvl_ready_q & rst_n;
  assign load_done = load_count_q[9];

  // Broadcast
  logic         bc_valid_q;
  logic         bc_kind_q;
  logic         bc_last_q;
  logic [511:0] bc_data_q;
  logic [8:0]   bc_beat_q;
  logic [15:0]  bc_pass_q;
  logic         read_match_q;
  logic [8:0]   read_beat_q;
  logic         all_sent;
  logic         read_match;
  logic         issue;
  logic [8:0]   issue_beat;
  logic         accept;
  logic [3:0]   bc_column_clk;

  assign all_sent = bc_pass_q == qblocks;

  // Read the expected beat, or the one after it when the expected beat is arriving now.
  // A beat that arrives while the output is held is dropped and read again, so no skid buffer is needed.
  assign read_match = read_match_q;
  assign issue = run_phase & !all_sent;
  assign issue_beat = read_match ? bc_beat_q + 9'd1 : bc_beat_q;
  assign accept = read_match & !all_sent & (!bc_valid_q | bc_ready);

  // The next read arrives as the expected beat unless this one arrives unaccepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_match_q <= 1'b0;
    end else begin
      read_match_q <= issue & (!read_match | accept);
    end
  end

  always_ff @(posedge clk) begin
    read_beat_q <= issue_beat;
  end

  // Expected beat and pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_beat_q <= '0;
      bc_pass_q <= '0;
    end else if (!run_phase) begin
      bc_beat_q <= '0;
      bc_pass_q <= '0;
    end else if (accept) begin
      bc_beat_q <= bc_beat_q + 9'd1;
      if (&bc_beat_q) begin
        bc_pass_q <= bc_pass_q + 16'd1;
      end
    end
  end

  // Output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
      bc_kind_q <= 1'b0;
      bc_last_q <= 1'b0;
    end else if (accept) begin
      bc_valid_q <= 1'b1;
      bc_kind_q <= read_beat_q[8];
      bc_last_q <= &read_beat_q;
    end else if (bc_ready) begin
      bc_valid_q <= 1'b0;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_bc_column
    xab_clock_gate u_gate (
      .clk(clk),
      .enable(accept | !rst_n),
      .test_enable(scan_en),
      .gated_clk(bc_column_clk[s])
    );

    logic [127:0] column_q;

    always_ff @(posedge bc_column_clk[s]) begin
      column_q <= read_beat_q[8] ? kv_v_rdata[128 * s +: 128] : kv_k_rdata[128 * s +: 128];
    end

    assign bc_data_q[128 * s +: 128] = column_q;
  end

  assign bc_valid = bc_valid_q & rst_n;
  assign bc_kind = bc_kind_q;
  assign bc_last = bc_last_q;
  assign bc_data = bc_data_q;
  assign bc_done = all_sent & !bc_valid_q;

  // K/V buffer pins, written in the load phase and read in the run phase
  assign kv_we = load_take;
  assign kv_addr = load_take ? load_count_q[7:0] : issue_beat[7:0];
  assign kv_k_ce = (load_take & !load_count_q[8]) | (issue & !issue_beat[8]);
  assign kv_v_ce = (load_take & load_count_q[8]) | (issue & issue_beat[8]);
  assign kv_wdata = kvl_data_q;

  // K/V buffer clocks, each half open while it is written or read
  // The load terms take the phase in place of load_take. A beat is taken only in
  // the load phase, because the ready flop counts the beat in flight and none is
  // left once the count reaches a block, which ends the phase.
  assign kv_k_clock_enable = (load_enable & !load_count_q[8]) | (issue & !issue_beat[8]) | !rst_n;
  assign kv_v_clock_enable = (load_enable & load_count_q[8]) | (issue & issue_beat[8]) | !rst_n;

  // Drain FIFOs, one per slice, and merge
  logic [POINTER_BITS-1:0] write_pointer_q [SLICES];
  logic [POINTER_BITS-1:0] read_pointer_q [SLICES];
  logic [POINTER_BITS:0]   fifo_count_q [SLICES];
  logic [3:0]              fifo_ready;
  logic                    pop;
  logic                    drn_valid_q;
  logic                    drn_last_q;
  logic [511:0]            drn_data_q;
  logic [9:0]              drn_count_q;
  logic [3:0]              drn_column_clk;

  always_comb begin
    for (int q = 0; q < SLICES; q++) begin
      fifo_ready[q] = fifo_count_q[q] != '0;
    end
  end

  assign pop = (&fifo_ready) & (!drn_valid_q | drn_tready);

  for (genvar q = 0; q < SLICES; q++) begin : g_drain_fifo
    logic [FIFO_DEPTH-1:0] entry_clk;
    logic [127:0]          entry_word [FIFO_DEPTH];
    logic [127:0]          column_q;

    // Write each word into its own gated entry
    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
      xab_clock_gate u_gate (
        .clk(clk),
        .enable((dr_valid[q] & (write_pointer_q[q] == POINTER_BITS'(e))) | !rst_n),
        .test_enable(scan_en),
        .gated_clk(entry_clk[e])
      );

      logic [127:0] word_q;

      always_ff @(posedge entry_clk[e]) begin
        word_q <= dr_data[128 * q +: 128];
      end

      assign entry_word[e] = word_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer_q[q] <= '0;
        read_pointer_q[q] <= '0;
        fifo_count_q[q] <= '0;
      end else begin
        write_pointer_q[q] <= write_pointer_q[q] + POINTER_BITS'(dr_valid[q]);
        read_pointer_q[q] <= read_pointer_q[q] + POINTER_BITS'(pop);
        fifo_count_q[q] <= fifo_count_q[q] + (POINTER_BITS + 1)'(dr_valid[q]) - (POINTER_BITS + 1)'(pop);
      end
    end

    // Load the merged beat
    xab_clock_gate u_gate (
      .clk(clk),
      .enable(pop | !rst_n),
      .test_enable(scan_en),
      .gated_clk(drn_column_clk[q])
    );

    always_ff @(posedge drn_column_clk[q]) begin
      column_q <= entry_word[read_pointer_q[q]];
    end

    assign drn_data_q[128 * q +: 128] = column_q;

    fifo_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(dr_valid[q] & (fifo_count_q[q] == (POINTER_BITS + 1)'(FIFO_DEPTH))));
  end

  // Return one drain credit to every slice for each merged beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_credit <= '0;
    end else begin
      dr_credit <= {SLICES{pop}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_count_q <= '0;
    end else if (!drain_phase) begin
      drn_count_q <= '0;
    end else if (pop) begin
      drn_count_q <= drn_count_q + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid_q <= 1'b0;
      drn_last_q <= 1'b0;
    end else if (pop) begin
      drn_valid_q <= 1'b1;
      drn_last_q <= drn_count_q == 10'(BEATS_PER_BLOCK - 1);
    end else if (drn_tready) begin
      drn_valid_q <= 1'b0;
    end
  end

  assign drn_tvalid = drn_valid_q & rst_n;
  assign drn_tlast = drn_last_q;
  assign drn_tdata = drn_data_q;
  assign drain_done = drn_count_q[9] & !drn_valid_q;

endmodule
