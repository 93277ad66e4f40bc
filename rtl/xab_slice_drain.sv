// Slice drain sequence and output

module xab_slice_drain (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ctl_drain_start,
  input  logic [15:0]  ctl_row_valid,
  input  logic         dr_credit,
  input  logic         drain_issue,
  input  logic         drain_read,
  input  logic [3:0]   drain_row,
  input  logic [127:0] drain_words,
  output logic         drain_request,
  output logic [8:0]   drain_tag,
  output logic         busy,
  output logic         dr_valid,
  output logic [127:0] dr_data
);

  localparam int CREDIT_BITS = $clog2(xab_pkg::DRAIN_CREDITS + 1);

  // Port registers
  logic        start;
  logic        credit_return;
  logic [15:0] row_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      start <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      start <= ctl_drain_start;
      credit_return <= dr_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    row_valid <= ctl_row_valid;
  end

  // Read sequence in the order kind, row, group
  logic [CREDIT_BITS-1:0] credits;
  logic                   active;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      drain_tag <= '0;
      credits <= CREDIT_BITS'(xab_pkg::DRAIN_CREDITS);
    end else begin
      active <= start | (active & ~(drain_issue & (&drain_tag)));
      drain_tag <= drain_tag + {8'd0, drain_issue};
      credits <= credits - {{(CREDIT_BITS-1){1'b0}}, drain_issue} + {{(CREDIT_BITS-1){1'b0}}, credit_return};
    end
  end

  assign drain_request = active & (|credits);
  assign busy = start | active;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= drain_read;
    end
  end

  // Send zero for a padded row
  always_ff @(posedge clk_core) begin
    dr_data <= row_valid[drain_row] ? drain_words : 128'd0;
  end

endmodule
