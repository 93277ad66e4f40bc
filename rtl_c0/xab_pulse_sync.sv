// Toggle pulse synchronizer

module xab_pulse_sync #(
  parameter bit HANDSHAKE = 1'b0
) (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_pulse,
  input  logic dest_clk,
  input  logic dest_rst_n,
  output logic dest_pulse
);

  logic toggle_q;
  logic toggle_sync;
  logic toggle_seen_q;
  logic flip;

  // Return handshake
  // A pulse waits in a pending flop until the last flip has come back, so that
  // pulses in consecutive cycles merge into one event instead of cancelling
  // each other in the destination's stages.
  if (HANDSHAKE) begin : g_handshake
    logic pending_q;
    logic toggle_back;

    xab_sync_bit u_back_sync (
      .clk(source_clk),
      .rst_n(source_rst_n),
      .d(toggle_sync),
      .q(toggle_back)
    );

    assign flip = pending_q & (toggle_back == toggle_q);

    always_ff @(posedge source_clk) begin
      if (!source_rst_n) begin
        pending_q <= 1'b0;
      end else begin
        pending_q <= source_pulse | (pending_q & !flip);
      end
    end
  end else begin : g_direct
    assign flip = source_pulse;
  end

  // Flip on each source pulse
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= toggle_q ^ flip;
    end
  end

  xab_sync_bit u_sync (
    .clk(dest_clk),
    .rst_n(dest_rst_n),
    .d(toggle_q),
    .q(toggle_sync)
  );

  // Turn each toggle edge back into a pulse
  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      toggle_seen_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
    end
  end

  assign dest_pulse = toggle_sync ^ toggle_seen_q;

endmodule
