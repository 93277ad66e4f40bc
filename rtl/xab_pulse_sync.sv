// Toggle pulse synchronizer

module xab_pulse_sync (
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

  // Flip on each source pulse
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= toggle_q ^ source_pulse;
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
