// Bit synchronizer

module xab_sync_bit #(
  parameter int STAGES = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic            stage1_q;
  logic [STAGES:2] stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_q <= RESET_VALUE;
      stage_q <= {(STAGES - 1){RESET_VALUE}};
    end else begin
      stage1_q <= d;
      stage_q[2] <= stage1_q;
      for (int i = 3; i <= STAGES; i++) begin
        stage_q[i] <= stage_q[i - 1];
      end
    end
  end

  assign q = stage_q[STAGES];

endmodule
