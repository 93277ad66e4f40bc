// Crayfish-XAB tile top

module xab_tile (
  // Clocks, resets and test
  input  logic          clk_core,
  input  logic          clk_fabric,
  input  logic          rst_core_n,
  input  logic          rst_fabric_n,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out,
  input  logic          scan_en,
  input  logic          scan_mode,

  // Ingress
  input  logic          ing_valid,
  output logic          ing_ready,
  input  logic [1023:0] ing_data,
  input  logic          ing_kind,
  input  logic [3:0]    ing_row_block,
  input  logic [3:0]    ing_group,
  input  logic          ing_last,

  // K/V load
  input  logic          kvl_tvalid,
  output logic          kvl_tready,
  input  logic [511:0]  kvl_tdata,

  // K/V broadcast
  output logic          bc_valid,
  input  logic          bc_ready,
  output logic [511:0]  bc_data,
  output logic          bc_kind,
  output logic          bc_last,

  // Gradient drain
  output logic          drn_tvalid,
  input  logic          drn_tready,
  output logic [511:0]  drn_tdata,
  output logic          drn_tlast,

  // AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [7:0]    ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp
);

  import xab_pkg::*;

  logic          core_rst_n;
  logic          core_up;
  logic          fabric_up;
  logic [1:0]    phase;
  logic [1:0]    phase_fabric;
  logic          done_pulse;
  logic          done_event;
  logic          pad_drop;
  logic          pad_drop_event;
  logic [6:0]    config_enc_rows;
  logic [15:0]   config_qblocks;
  logic          send;
  logic          send_start;
  logic          bridge_idle;
  logic          bridge_complete;
  logic          response_reject;
  logic [31:0]   response_stalls;
  logic [15:0]   response_blocks;
  logic          command_valid;
  logic          command_start;
  logic [6:0]    command_enc_rows;
  logic [15:0]   command_qblocks;
  logic          start_ready;
  logic          start_reject;
  logic [6:0]    enc_rows;
  logic [15:0]   qblocks;
  logic          run_start;
  logic          load_enable;
  logic          run_phase;
  logic          drain_phase;
  logic          count_enable;
  logic          drain_go;
  logic          load_done;
  logic          bc_done;
  logic          blocks_done;
  logic          drain_done;
  logic          all_full;
  logic          all_idle;
  logic [15:0]   blocks;
  logic [31:0]   stalls;
  logic [3:0]    in_valid;
  logic [3:0]    in_kind;
  logic [15:0]   in_row;
  logic [15:0]   in_group;
  logic [1023:0] in_data;
  logic [3:0]    in_credit;
  logic [63:0]   row_valid;
  logic [3:0]    drain_start;
  logic [3:0]    slice_idle;
  logic [3:0]    dr_valid;
  logic [511:0]  dr_data;
  logic [3:0]    dr_credit;
  logic          kv_k_ce;
  logic          kv_v_ce;
  logic          kv_k_clock_enable;
  logic          kv_v_clock_enable;
  logic          kv_we;
  logic [7:0]    kv_addr;
  logic [511:0]  kv_wdata;
  logic [511:0]  kv_k_rdata;
  logic [511:0]  kv_v_rdata;

  // Core reset
  xab_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  // Register file
  xab_tile_regs u_regs (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .config_enc_rows(config_enc_rows),
    .config_qblocks(config_qblocks),
    .phase(phase_fabric),
    .core_up(core_up),
    .done_event(done_event),
    .pad_drop_event(pad_drop_event),
    .send(send),
    .send_start(send_start),
    .bridge_idle(bridge_idle),
    .bridge_complete(bridge_complete),
    .response_reject(response_reject),
    .response_stalls(response_stalls),
    .response_blocks(response_blocks)
  );

  // Crossings
  xab_tile_bridge u_bridge (
    .scan_mode(scan_mode),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .clk_fabric(clk_fabric),
    .send(send),
    .send_start(send_start),
    .config_enc_rows(config_enc_rows),
    .config_qblocks(config_qblocks),
    .idle(bridge_idle),
    .complete(bridge_complete),
    .response_reject(response_reject),
    .response_stalls(response_stalls),
    .response_blocks(response_blocks),
    .core_up(core_up),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .command_valid(command_valid),
    .command_start(command_start),
    .command_enc_rows(command_enc_rows),
    .command_qblocks(command_qblocks),
    .start_ready(start_ready),
    .start_reject(start_reject),
    .stalls(stalls),
    .blocks(blocks),
    .fabric_up(fabric_up)
  );

  // Phase synchronizers
  // Use three stages, so that the core reset copy, which makes STATUS show idle, is never behind
  // the run-to-idle step of a core reset, the one phase change that flips both bits.
  xab_sync_bit #(.STAGES(3), .RESET_VALUE(PHASE_IDLE[1])) u_phase1_sync (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(phase[1]),
    .q(phase_fabric[1])
  );

  xab_sync_bit #(.STAGES(3), .RESET_VALUE(PHASE_IDLE[0])) u_phase0_sync (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(phase[0]),
    .q(phase_fabric[0])
  );

  // Only the fabric reset clears the done toggle, so a core reset alone raises no event
  xab_pulse_sync u_done_sync (
    .source_clk(clk_core),
    .source_rst_n(fabric_up),
    .source_pulse(done_pulse),
    .dest_clk(clk_fabric),
    .dest_rst_n(rst_fabric_n),
    .dest_pulse(done_event)
  );

  // Padded-row drops
  // A drop can come in every cycle, so each one waits until the fabric has seen
  // the previous flip. The resets are those of DONE.
  xab_pulse_sync #(.HANDSHAKE(1'b1)) u_pad_drop_sync (
    .source_clk(clk_core),
    .source_rst_n(fabric_up),
    .source_pulse(pad_drop),
    .dest_clk(clk_fabric),
    .dest_rst_n(rst_fabric_n),
    .dest_pulse(pad_drop_event)
  );

  // Run control
  xab_tile_control u_control (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .command_valid(command_valid),
    .command_start(command_start),
    .config_enc_rows(command_enc_rows),
    .config_qblocks(command_qblocks),
    .start_ready(start_ready),
    .start_reject(start_reject),
    .load_done(load_done),
    .bc_done(bc_done),
    .blocks_done(blocks_done),
    .drain_done(drain_done),
    .all_full(all_full),
    .all_idle(all_idle),
    .phase(phase),
    .enc_rows(enc_rows),
    .qblocks(qblocks),
    .run_start(run_start),
    .load_enable(load_enable),
    .run_phase(run_phase),
    .drain_phase(drain_phase),
    .count_enable(count_enable),
    .drain_go(drain_go),
    .done_pulse(done_pulse)
  );

  // Ingress band
  xab_tile_ingress u_ingress (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_kind(ing_kind),
    .ing_row_block(ing_row_block),
    .ing_group(ing_group),
    .ing_last(ing_last),
    .run_phase(run_phase),
    .count_enable(count_enable),
    .run_start(run_start),
    .enc_rows(enc_rows),
    .qblocks(qblocks),
    .drain_go(drain_go),
    .all_full(all_full),
    .all_idle(all_idle),
    .blocks_done(blocks_done),
    .blocks(blocks),
    .stalls(stalls),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_row(in_row),
    .in_group(in_group),
    .in_data(in_data),
    .in_credit(in_credit),
    .row_valid(row_valid),
    .drain_start(drain_start),
    .slice_idle(slice_idle),
    .pad_drop(pad_drop)
  );

  // Slice 0, rows 4j+0
  xab_slice u_slice0 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .in_valid(in_valid[0]),
    .in_kind(in_kind[0]),
    .in_row(in_row[3:0]),
    .in_group(in_group[3:0]),
    .in_data(in_data[255:0]),
    .in_credit(in_credit[0]),
    .dr_valid(dr_valid[0]),
    .dr_data(dr_data[127:0]),
    .dr_credit(dr_credit[0]),
    .ctl_row_valid(row_valid[15:0]),
    .ctl_drain_start(drain_start[0]),
    .ctl_idle(slice_idle[0]),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // Slice 1, rows 4j+1
  xab_slice u_slice1 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .in_valid(in_valid[1]),
    .in_kind(in_kind[1]),
    .in_row(in_row[7:4]),
    .in_group(in_group[7:4]),
    .in_data(in_data[511:256]),
    .in_credit(in_credit[1]),
    .dr_valid(dr_valid[1]),
    .dr_data(dr_data[255:128]),
    .dr_credit(dr_credit[1]),
    .ctl_row_valid(row_valid[31:16]),
    .ctl_drain_start(drain_start[1]),
    .ctl_idle(slice_idle[1]),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // Slice 2, rows 4j+2
  xab_slice u_slice2 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .in_valid(in_valid[2]),
    .in_kind(in_kind[2]),
    .in_row(in_row[11:8]),
    .in_group(in_group[11:8]),
    .in_data(in_data[767:512]),
    .in_credit(in_credit[2]),
    .dr_valid(dr_valid[2]),
    .dr_data(dr_data[383:256]),
    .dr_credit(dr_credit[2]),
    .ctl_row_valid(row_valid[47:32]),
    .ctl_drain_start(drain_start[2]),
    .ctl_idle(slice_idle[2]),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // Slice 3, rows 4j+3
  xab_slice u_slice3 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .in_valid(in_valid[3]),
    .in_kind(in_kind[3]),
    .in_row(in_row[15:12]),
    .in_group(in_group[15:12]),
    .in_data(in_data[1023:768]),
    .in_credit(in_credit[3]),
    .dr_valid(dr_valid[3]),
    .dr_data(dr_data[511:384]),
    .dr_credit(dr_credit[3]),
    .ctl_row_valid(row_valid[63:48]),
    .ctl_drain_start(drain_start[3]),
    .ctl_idle(slice_idle[3]),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // K/V buffer
  xab_tile_kvbuf u_kvbuf (
    .clk(clk_core),
    .scan_en(scan_en),
    .k_clock_enable(kv_k_clock_enable),
    .v_clock_enable(kv_v_clock_enable),
    .k_ce(kv_k_ce),
    .v_ce(kv_v_ce),
    .we(kv_we),
    .addr(kv_addr),
    .wdata(kv_wdata),
    .k_rdata(kv_k_rdata),
    .v_rdata(kv_v_rdata)
  );

  // Egress band
  xab_tile_egress u_egress (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .kvl_tvalid(kvl_tvalid),
    .kvl_tready(kvl_tready),
    .kvl_tdata(kvl_tdata),
    .bc_valid(bc_valid),
    .bc_ready(bc_ready),
    .bc_data(bc_data),
    .bc_kind(bc_kind),
    .bc_last(bc_last),
    .drn_tvalid(drn_tvalid),
    .drn_tready(drn_tready),
    .drn_tdata(drn_tdata),
    .drn_tlast(drn_tlast),
    .load_enable(load_enable),
    .run_phase(run_phase),
    .drain_phase(drain_phase),
    .qblocks(qblocks),
    .load_done(load_done),
    .bc_done(bc_done),
    .drain_done(drain_done),
    .kv_k_ce(kv_k_ce),
    .kv_v_ce(kv_v_ce),
    .kv_k_clock_enable(kv_k_clock_enable),
    .kv_v_clock_enable(kv_v_clock_enable),
    .kv_we(kv_we),
    .kv_addr(kv_addr),
    .kv_wdata(kv_wdata),
    .kv_k_rdata(kv_k_rdata),
    .kv_v_rdata(kv_v_rdata),
    .dr_valid(dr_valid),
    .dr_data(dr_data),
    .dr_credit(dr_credit)
  );

  // Top-level chains are stitched after synthesis
  assign scan_out[23:16] = '0;

endmodule
