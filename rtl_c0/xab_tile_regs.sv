// AHB-Lite register file

module xab_tile_regs
  import xab_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic [6:0]  config_enc_rows,
  output logic [15:0] config_qblocks,
  input  logic [1:0]  phase,
  input  logic        core_up,
  input  logic        done_event,
  input  logic        pad_drop_event,

  output logic        send,
  output logic        send_start,
  input  logic        bridge_idle,
  input  logic        bridge_complete,
  input  logic        response_reject,
  input  logic [31:0] response_stalls,
  input  logic [15:0] response_blocks
);

  typedef enum logic [1:0] {
    STATE_READY,
    STATE_COMMAND,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  state_t      state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        address_phase;
  logic [7:0]  offset;
  logic        bridge_access;
  logic        write_pending_q;
  logic [7:0]  write_offset_q;
  logic        command_write_q;
  logic        command_blocks_q;
  logic        config_write;
  logic        status_write;
  logic [6:0]  enc_rows_q;
  logic [15:0] qblocks_q;
  logic [6:0]  enc_rows_next;
  logic [15:0] qblocks_next;
  logic        done_q;
  logic        error_q;
  logic        pad_drop_q;
  logic        done_next;
  logic        error_next;
  logic        pad_drop_next;
  logic        error_event;
  logic        start_skipped;
  logic [1:0]  status_phase;
  logic [31:0] read_value;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign offset = {ahb_haddr[7:2], 2'b00};

  // STALLS, BLOCKS and CTRL writes wait for the core
  assign bridge_access = ahb_hwrite ? (offset == REG_CTRL) : ((offset == REG_STALLS) | (offset == REG_BLOCKS));

  // Zero-wait writes land at the end of their data phase
  assign config_write = write_pending_q & (write_offset_q == REG_CONFIG);
  assign status_write = write_pending_q & (write_offset_q == REG_STATUS);

  assign enc_rows_next = config_write ? ahb_hwdata[6:0] : enc_rows_q;
  assign qblocks_next = config_write ? ahb_hwdata[31:16] : qblocks_q;

  // Sticky events; a set wins over a clear in the same cycle
  assign error_event = (state_q == STATE_WAIT) & core_up & bridge_complete & command_write_q & response_reject;
  assign done_next = done_event | (done_q & !(status_write & ahb_hwdata[8]));
  assign error_next = error_event | (error_q & !(status_write & ahb_hwdata[9]));
  assign pad_drop_next = pad_drop_event | (pad_drop_q & !(status_write & ahb_hwdata[10]));

  // Show idle while the core reset copy is low
  assign status_phase = core_up ? phase : PHASE_IDLE;

  // Read data, with this cycle's writes already applied
  always_comb begin
    case (offset)
      REG_ID: read_value = ID_VALUE;
      REG_CONFIG: read_value = {qblocks_next, 9'd0, enc_rows_next};
      REG_STATUS: read_value = {21'd0, pad_drop_next, error_next, done_next, 5'd0, !core_up, status_phase};
      default: read_value = '0;
    endcase
  end

  assign start_skipped = command_write_q & !ahb_hwdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_READY;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      write_pending_q <= 1'b0;
      write_offset_q <= '0;
      command_write_q <= 1'b0;
      command_blocks_q <= 1'b0;
    end else begin
      write_pending_q <= 1'b0;
      case (state_q)
        STATE_READY: begin
          hresp_q <= 1'b0;
          if (address_phase & bridge_access) begin
            state_q <= STATE_COMMAND;
            hreadyout_q <= 1'b0;
            command_write_q <= ahb_hwrite;
            command_blocks_q <= offset == REG_BLOCKS;
          end else if (address_phase) begin
            write_pending_q <= ahb_hwrite;
            write_offset_q <= offset;
          end
        end
        STATE_COMMAND: begin
          if (start_skipped) begin
            state_q <= STATE_READY;
            hreadyout_q <= 1'b1;
          end else if (!core_up) begin
            state_q <= STATE_ERROR;
            hresp_q <= 1'b1;
          end else if (bridge_idle) begin
            state_q <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (!core_up) begin
            state_q <= STATE_ERROR;
            hresp_q <= 1'b1;
          end else if (bridge_complete) begin
            state_q <= STATE_READY;
            hreadyout_q <= 1'b1;
          end
        end
        default: begin
          state_q <= STATE_READY;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  // Read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata_q <= '0;
    end else if ((state_q == STATE_READY) & address_phase & !ahb_hwrite & !bridge_access) begin
      hrdata_q <= read_value;
    end else if ((state_q == STATE_WAIT) & core_up & bridge_complete & !command_write_q) begin
      hrdata_q <= command_blocks_q ? {16'd0, response_blocks} : response_stalls;
    end else if (((state_q == STATE_COMMAND) | (state_q == STATE_WAIT)) & !core_up) begin
      hrdata_q <= '0;
    end
  end

  assign send = (state_q == STATE_COMMAND) & !start_skipped & core_up & bridge_idle;
  assign send_start = command_write_q;

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_rows_q <= '0;
      qblocks_q <= '0;
      done_q <= 1'b0;
      error_q <= 1'b0;
      pad_drop_q <= 1'b0;
    end else begin
      enc_rows_q <= enc_rows_next;
      qblocks_q <= qblocks_next;
      done_q <= done_next;
      error_q <= error_next;
      pad_drop_q <= pad_drop_next;
    end
  end

  assign config_enc_rows = enc_rows_q;
  assign config_qblocks = qblocks_q;

  assign ahb_hrdata = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

endmodule
