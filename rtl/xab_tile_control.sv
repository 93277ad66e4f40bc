// Run control

module xab_tile_control
  import xab_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_valid,
  input  logic        command_start,
  input  logic [6:0]  config_enc_rows,
  input  logic [15:0] config_qblocks,
  output logic        start_ready,
  output logic        start_reject,

  input  logic        load_done,
  input  logic        bc_done,
  input  logic        blocks_done,
  input  logic        drain_done,
  input  logic        all_full,
  input  logic        all_idle,

  output logic [1:0]  phase,
  output logic [6:0]  enc_rows,
  output logic [15:0] qblocks,
  output logic        run_start,
  output logic        load_enable,
  output logic        run_phase,
  output logic        drain_phase,
  output logic        count_enable,
  output logic        drain_go,
  output logic        done_pulse
);

  logic [1:0]  phase_q;
  logic [1:0]  phase_next;
  logic [2:0]  age_q;
  logic        age_ok;
  logic        start_accept;
  logic        slices_ready_q;
  logic        drain_sent_q;
  logic        drain_go_next;
  logic        run_start_q;
  logic        drain_go_q;
  logic        done_q;

  // Hold every phase for at least four cycles, so that the fabric never samples two Gray bits in flight
  assign age_ok = age_q[2];

  assign start_ready = (phase_q != PHASE_IDLE) | age_ok;
  assign start_reject = phase_q != PHASE_IDLE;
  assign start_accept = command_valid & command_start & (phase_q == PHASE_IDLE);

  // Send the drain start once the last beat has settled and every slice queue is empty
  assign drain_go_next = (phase_q == PHASE_DRAIN) & !drain_sent_q & age_ok & all_full & all_idle;

  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      PHASE_IDLE: begin
        if (start_accept) begin
          phase_next = PHASE_LOAD;
        end
      end
      PHASE_LOAD: begin
        if (load_done & age_ok) begin
          phase_next = PHASE_RUN;
        end
      end
      PHASE_RUN: begin
        if (bc_done & blocks_done & age_ok) begin
          phase_next = PHASE_DRAIN;
        end
      end
      default: begin
        if (drain_sent_q & drain_done & all_idle) begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  // Phase, drain start and DONE
  // The DONE pulse waits for the fifth cycle of idle, so that its toggle reaches the fabric
  // after PHASE, whose synchronizer has one stage more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      age_q <= '0;
      drain_sent_q <= 1'b0;
      run_start_q <= 1'b0;
      drain_go_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      if (phase_next != phase_q) begin
        age_q <= '0;
      end else if (!age_ok) begin
        age_q <= age_q + 3'd1;
      end
      if (start_accept) begin
        drain_sent_q <= 1'b0;
      end else if (drain_go_next) begin
        drain_sent_q <= 1'b1;
      end
      run_start_q <= start_accept;
      drain_go_q <= drain_go_next;
      done_q <= (phase_q == PHASE_IDLE) & drain_sent_q & (age_q == 3'd3);
    end
  end

  // Run registers, taken with the start command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_rows <= '0;
      qblocks <= '0;
    end else if (start_accept) begin
      enc_rows <= config_enc_rows;
      qblocks <= config_qblocks;
    end
  end

  // Slices are ready once every credit is back and every slice is idle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slices_ready_q <= 1'b0;
    end else if (all_full & all_idle) begin
      slices_ready_q <= 1'b1;
    end
  end

  assign phase = phase_q;
  assign run_start = run_start_q;
  assign load_enable = (phase_q == PHASE_LOAD) & slices_ready_q;
  assign run_phase = phase_q == PHASE_RUN;
  assign drain_phase = phase_q == PHASE_DRAIN;
  assign count_enable = phase_q != PHASE_IDLE;
  assign drain_go = drain_go_q;
  assign done_pulse = done_q;

endmodule
