// Slice clearing after reset

module xab_slice_clear #(
  parameter int CREDITS = xab_pkg::SLICE_CREDITS
) (
  input  logic       clk_core,
  input  logic       rst_core_n,
  output logic       active,
  output logic       clearing,
  output logic [7:0] clear_address,
  output logic       init_credit
);

  // Count 256 bank writes, then one credit a cycle
  logic [8:0] count;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      active <= 1'b1;
      count <= '0;
    end else if (active) begin
      active <= count != 9'(256 + CREDITS - 1);
      count <= count + 9'd1;
    end
  end

  assign clearing = active & ~count[8];
  assign clear_address = count[7:0];
  assign init_credit = active & count[8];

endmodule
