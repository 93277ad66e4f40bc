// Tile parameters and encodings

package xab_pkg;

  // Lane count and slice geometry
  localparam int ADDER_LANES = 8;
  localparam int SLICES = 4;
  localparam int SLICE_ROWS = 16;
  localparam int GROUPS = 16;
  localparam int BLOCK_ROWS = 64;
  localparam int BEATS_PER_BLOCK = 512;

  // Slice input credits, queue entries and drain credits. One credit of the
  // ten is always on its way back, so nine entries hold every waiting beat.
  // Data slots stay one a credit, since a slot is freed a cycle after issue.
  localparam int SLICE_CREDITS = 10;
  localparam int SLICE_QUEUE_DEPTH = 9;
  localparam int DRAIN_CREDITS = 8;

  // Phase codes, Gray ordered: load, run, drain, idle
  localparam logic [1:0] PHASE_LOAD = 2'b00;
  localparam logic [1:0] PHASE_RUN = 2'b01;
  localparam logic [1:0] PHASE_DRAIN = 2'b11;
  localparam logic [1:0] PHASE_IDLE = 2'b10;

  // Register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_CONFIG = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_STALLS = 8'h10;
  localparam logic [7:0] REG_BLOCKS = 8'h14;

  localparam logic [31:0] ID_VALUE = 32'h5841_4200;

endpackage
