// Accumulator slice

module xab_slice (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         in_valid,
  input  logic         in_kind,
  input  logic [3:0]   in_row,
  input  logic [3:0]   in_group,
  input  logic [255:0] in_data,
  output logic         in_credit,
  output logic         dr_valid,
  output logic [127:0] dr_data,
  input  logic         dr_credit,
  input  logic [15:0]  ctl_row_valid,
  input  logic         ctl_drain_start,
  output logic         ctl_idle,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  localparam int WINDOW = 4;
  localparam int DEPTH = xab_pkg::SLICE_QUEUE_DEPTH;
  localparam int SLOTS = xab_pkg::SLICE_CREDITS;

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Clearing after reset
  logic       clear_active;
  logic       clearing;
  logic [7:0] clear_address;
  logic       init_credit;

  xab_slice_clear #(
    .CREDITS(xab_pkg::SLICE_CREDITS)
  ) u_clear (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .active(clear_active),
    .clearing(clearing),
    .clear_address(clear_address),
    .init_credit(init_credit)
  );

  // Input queue and issue window
  logic [WINDOW-1:0]      window_valid;
  logic [WINDOW-1:0][8:0] window_tag;
  logic [WINDOW-1:0]      window_group;
  logic [WINDOW-1:0][3:0] window_match;
  logic [2:0]             recent_valid;
  logic [2:0][8:0]        recent_tag;
  logic [WINDOW-1:0]      issue_select;
  logic                   queue_empty;
  logic [255:0]           input_data;
  logic [SLOTS-1:0]       slot_write;
  logic [SLOTS-1:0]       slot_release;

  xab_slice_queue #(
    .DEPTH(DEPTH),
    .SLOTS(SLOTS),
    .WINDOW(WINDOW)
  ) u_queue (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_row(in_row),
    .in_group(in_group),
    .in_data(in_data),
    .issue_select(issue_select),
    .flight_valid(recent_valid),
    .flight_tag(recent_tag),
    .window_valid(window_valid),
    .window_tag(window_tag),
    .window_group(window_group),
    .window_match(window_match),
    .empty(queue_empty),
    .input_data(input_data),
    .slot_write(slot_write),
    .slot_release(slot_release)
  );

  // Scheduler and bank commands
  logic            drain_request;
  logic [8:0]      drain_tag;
  logic            drain_issue;
  logic [7:0]      bank_ce;
  logic [7:0]      bank_we;
  logic [7:0][7:0] bank_address;
  logic            read_group;
  logic            drain_read;
  logic [3:0]      drain_row;
  logic            write_zero;
  logic            pipeline_busy;

  xab_slice_sched #(
    .WINDOW(WINDOW)
  ) u_sched (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .window_valid(window_valid),
    .window_tag(window_tag),
    .window_group(window_group),
    .window_match(window_match),
    .drain_request(drain_request),
    .drain_tag(drain_tag),
    .clearing(clearing),
    .clear_address(clear_address),
    .init_credit(init_credit),
    .issue_select(issue_select),
    .drain_issue(drain_issue),
    .in_credit(in_credit),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_address(bank_address),
    .read_group(read_group),
    .drain_read(drain_read),
    .drain_row(drain_row),
    .write_zero(write_zero),
    .busy(pipeline_busy),
    .recent_valid(recent_valid),
    .recent_tag(recent_tag)
  );

  // Banks, index 4s + p for group s and word p, each clocked only for a command
  logic [7:0]       bank_clock;
  logic [7:0][63:0] bank_rdata;
  logic [3:0][63:0] write_data;

  xab_clock_gate u_bank0_gate (
    .clk(clk_core),
    .enable(bank_ce[0] | ~rst_core_n),
    .test_enable(scan_en),
    .gated_clk(bank_clock[0])
  );

  xab_sram_256x64 u_bank0 (
    .clk(bank_clock[0]),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_address[0]),
    .wdata(write_data[0]),
    .rdata(bank_rdata[0])
  );

  xab_clock_gate u_bank1_gate (
    .clk(clk_core),
    .enable(bank_ce[1] | ~rst_core_n),
    .test_enable(scan_en),
    .gated_clk(bank_clock[1])
  );

  xab_sram_256x64 u_bank1 (
    .clk(bank_clock[1]),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_address[1]),
    .wdata(write_data[1]),
    .rdata(bank_rdata[1])
  );

  xab_clock_gate u_bank2_gate (
    .clk(clk_core),
    .enable(bank_ce[2] | ~rst_core_n),
    .test_enable(scan_en),
    .gated_clk(bank_clock[2])
  );

  xab_sram_256x64 u_bank2 (
    .clk(bank_clock[2]),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_address[2]),
    .wdata(write_data[2]),
    .rdata(bank_rdata[2])
  );

  xab_clock_gate u_bank3_gate (
    .clk(clk_core),
    .enable(bank_ce[3] | ~rst_core_n),
    .test_enable(scan_en),
    .gated_clk(bank_clock[3])
  );

  xab_sram_256x64 u_bank3 (
    .clk(bank_clock[3]),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_address[3]),
    .wdata(write_data[3]),
    .rdata(bank_rdata[3])
  );

  xab_clock_gate u_bank4_gate (
    .clk(clk_core),
    .enable(bank_ce[4] | ~rst_core_n),
    .test_enable(scan_en),
    .gated_clk(bank_clock[4])
  );

  xab_sram_256x64 u_bank4 (
    .clk(bank_clock[4]),
    .ce(bank_ce[4]),
    .we(bank_we[4]),
    .addr(bank_address[4]),
    .wdata(write_data[0]),
    .rdata(bank_rdata[4])
  );

  xab_clock_gate u_bank5_gate (
    .clk(clk_core),
    .enable(bank_ce[5] | ~rst_core_n),
    .test_enable(scan_en),
    .gated_clk(bank_clock[5])
  );

  xab_sram_256x64 u_bank5 (
    .clk(bank_clock[5]),
    .ce(bank_ce[5]),
    .we(bank_we[5]),
    .addr(bank_address[5]),
    .wdata(write_data[1]),
    .rdata(bank_rdata[5])
  );

  xab_clock_gate u_bank6_gate (
    .clk(clk_core),
    .enable(bank_ce[6] | ~rst_core_n),
    .test_enable(scan_en),
    .gated_clk(bank_clock[6])
  );

  xab_sram_256x64 u_bank6 (
    .clk(bank_clock[6]),
    .ce(bank_ce[6]),
    .we(bank_we[6]),
    .addr(bank_address[6]),
    .wdata(write_data[2]),
    .rdata(bank_rdata[6])
  );

  xab_clock_gate u_bank7_gate (
    .clk(clk_core),
    .enable(bank_ce[7] | ~rst_core_n),
    .test_enable(scan_en),
    .gated_clk(bank_clock[7])
  );

  xab_sram_256x64 u_bank7 (
    .clk(bank_clock[7]),
    .ce(bank_ce[7]),
    .we(bank_we[7]),
    .addr(bank_address[7]),
    .wdata(write_data[3]),
    .rdata(bank_rdata[7])
  );

  // Lane pairs, one per word
  // Stop elaboration at any other lane count. Each pair adds one 64-bit word of
  // the four in a bank row, so fewer lanes would need several passes a beat.
  localparam int LANE_PAIRS = xab_pkg::ADDER_LANES / 2;

  if (xab_pkg::ADDER_LANES != 8) begin : g_lane_count
    $error("xab_slice is built for 8 adder lanes, not %0d", xab_pkg::ADDER_LANES);
  end

  logic [3:0][31:0] drain_word;

  for (genvar p = 0; p < LANE_PAIRS; p++) begin : g_lane
    xab_slice_lane #(
      .DEPTH(SLOTS)
    ) u_lane (
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .scan_en(scan_en),
      .in_word(input_data[64 * p +: 64]),
      .slot_write(slot_write),
      .slot_release(slot_release),
      .group_a_data(bank_rdata[p]),
      .group_b_data(bank_rdata[4 + p]),
      .read_group(read_group),
      .write_zero(write_zero),
      .drain_word(drain_word[p]),
      .write_data(write_data[p])
    );
  end

  // Drain
  logic drain_busy;

  xab_slice_drain u_drain (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .ctl_drain_start(ctl_drain_start),
    .ctl_row_valid(ctl_row_valid),
    .dr_credit(dr_credit),
    .drain_issue(drain_issue),
    .drain_read(drain_read),
    .drain_row(drain_row),
    .drain_words(drain_word),
    .drain_request(drain_request),
    .drain_tag(drain_tag),
    .busy(drain_busy),
    .dr_valid(dr_valid),
    .dr_data(dr_data)
  );

  // Idle once nothing is queued, in flight or draining
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ctl_idle <= 1'b0;
    end else begin
      ctl_idle <= ~clear_active & queue_empty & ~pipeline_busy & ~drain_busy;
    end
  end

endmodule
