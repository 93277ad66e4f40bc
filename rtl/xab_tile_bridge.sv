// Command and snapshot bridge

module xab_tile_bridge (
  input  logic        scan_mode,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,

  input  logic        clk_fabric,
  input  logic        send,
  input  logic        send_start,
  input  logic [6:0]  config_enc_rows,
  input  logic [15:0] config_qblocks,
  output logic        idle,
  output logic        complete,
  output logic        response_reject,
  output logic [31:0] response_stalls,
  output logic [15:0] response_blocks,
  output logic        core_up,

  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        command_valid,
  output logic        command_start,
  output logic [6:0]  command_enc_rows,
  output logic [15:0] command_qblocks,
  input  logic        start_ready,
  input  logic        start_reject,
  input  logic [31:0] stalls,
  input  logic [15:0] blocks,
  output logic        fabric_up
);

  logic core_up_sync;
  logic fabric_up_sync;
  logic fabric_side_rst_n;
  logic core_side_rst_n;
  logic request_q;
  logic start_q;
  logic acknowledge_sync;
  logic request_sync;
  logic acknowledge_q;
  logic perform;
  logic [6:0]  enc_rows_q;
  logic [15:0] qblocks_q;
  logic        reject_q;
  logic [31:0] stalls_q;
  logic [15:0] blocks_q;

  // Each reset as seen from the other clock
  xab_sync_bit u_core_up_sync (
    .clk(clk_fabric),
    .rst_n(1'b1),
    .d(rst_core_n),
    .q(core_up_sync)
  );

  xab_sync_bit u_fabric_up_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(rst_fabric_n),
    .q(fabric_up_sync)
  );

  assign core_up = core_up_sync | scan_mode;
  assign fabric_up = fabric_up_sync | scan_mode;

  // Either reset clears the handshake flops on both sides
  assign fabric_side_rst_n = rst_fabric_n & core_up;
  assign core_side_rst_n = core_rst_n & fabric_up;

  // Fabric side: hold the request until the acknowledge arrives
  always_ff @(posedge clk_fabric) begin
    if (!fabric_side_rst_n) begin
      request_q <= 1'b0;
    end else if (send) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  // Command and CONFIG for the core, loaded at each send
  // The fabric reset leaves them alone, because the core can still act on a request
  // for up to four core edges after that reset asserts and must then see the values sent.
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric_n & send) begin
      start_q <= send_start;
      enc_rows_q <= config_enc_rows;
      qblocks_q <= config_qblocks;
    end
  end

  xab_sync_bit u_acknowledge_sync (
    .clk(clk_fabric),
    .rst_n(fabric_side_rst_n),
    .d(acknowledge_q),
    .q(acknowledge_sync)
  );

  assign idle = !request_q & !acknowledge_sync;
  assign complete = request_q & acknowledge_sync;

  // Core side: act once per request, then answer with the snapshot
  xab_sync_bit u_request_sync (
    .clk(clk_core),
    .rst_n(core_side_rst_n),
    .d(request_q),
    .q(request_sync)
  );

  assign perform = request_sync & !acknowledge_q & (!start_q | start_ready);

  always_ff @(posedge clk_core) begin
    if (!core_side_rst_n) begin
      acknowledge_q <= 1'b0;
    end else if (perform) begin
      acknowledge_q <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (perform) begin
      reject_q <= start_q & start_reject;
      stalls_q <= stalls;
      blocks_q <= blocks;
    end
  end

  assign command_valid = perform;
  assign command_start = start_q;
  assign command_enc_rows = enc_rows_q;
  assign command_qblocks = qblocks_q;

  assign response_reject = reject_q;
  assign response_stalls = stalls_q;
  assign response_blocks = blocks_q;

endmodule
