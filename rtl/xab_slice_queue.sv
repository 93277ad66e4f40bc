// Slice input queue and issue window

module xab_slice_queue #(
  parameter int DEPTH = xab_pkg::SLICE_QUEUE_DEPTH,
  parameter int SLOTS = xab_pkg::SLICE_CREDITS,
  parameter int WINDOW = 4
) (
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         in_valid,
  input  logic                         in_kind,
  input  logic [3:0]                   in_row,
  input  logic [3:0]                   in_group,
  input  logic [255:0]                 in_data,
  input  logic [WINDOW-1:0]            issue_select,
  input  logic [2:0]                   flight_valid,
  input  logic [2:0][8:0]              flight_tag,
  output logic [WINDOW-1:0]            window_valid,
  output logic [WINDOW-1:0][8:0]       window_tag,
  output logic [WINDOW-1:0]            window_group,
  output logic [WINDOW-1:0][3:0]       window_match,
  output logic                         empty,
  output logic [255:0]                 input_data,
  output logic [SLOTS-1:0]             slot_write,
  output logic [SLOTS-1:0]             slot_release
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  // Input register
  logic       input_valid;
  logic [8:0] input_tag;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    input_tag <= {in_kind, in_row, in_group};
    input_data <= in_data;
  end

  // Slot allocation, lowest free slot first
  logic [SLOTS-1:0]     slot_free;
  logic [SLOTS-1:0]     slot_allocate;
  logic [SLOT_BITS-1:0] slot_index;

  always_comb begin
    slot_allocate = slot_free & (~slot_free + SLOTS'(1));
    slot_write = input_valid ? slot_allocate : '0;
    slot_index = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_allocate[k]) begin
        slot_index = slot_index | SLOT_BITS'(k);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot_free <= '1;
    end else begin
      slot_free <= (slot_free & ~slot_write) | slot_release;
    end
  end

  // Ordered entries, oldest at position 0, no gaps
  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0][8:0]           entry_tag;
  logic [DEPTH-1:0]                entry_group;
  logic [DEPTH-1:0][SLOT_BITS-1:0] entry_slot;
  logic                            input_group;
  logic [DEPTH-1:0]                last;
  logic [DEPTH-1:0]                first_free;
  logic [DEPTH-1:0]                shift;

  // Prepare both outcomes from registers alone, so the decision only picks one
  logic [DEPTH-1:0]                issue_valid_next;
  logic [DEPTH-1:0][8:0]           issue_tag_next;
  logic [DEPTH-1:0]                issue_group_next;
  logic [DEPTH-1:0][SLOT_BITS-1:0] issue_slot_next;
  logic [DEPTH-1:0]                hold_valid_next;
  logic [DEPTH-1:0][8:0]           hold_tag_next;
  logic [DEPTH-1:0]                hold_group_next;
  logic [DEPTH-1:0][SLOT_BITS-1:0] hold_slot_next;

  always_comb begin
    input_group = input_tag[8] ^ input_tag[4] ^ input_tag[0];

    // Find the last entry and the first free position
    for (int n = 0; n < DEPTH - 1; n++) begin
      last[n] = entry_valid[n] & ~entry_valid[n + 1];
    end
    last[DEPTH-1] = entry_valid[DEPTH-1];
    first_free[0] = ~entry_valid[0];
    for (int n = 1; n < DEPTH; n++) begin
      first_free[n] = entry_valid[n - 1] & ~entry_valid[n];
    end

    // With an issue, entries move up one and the new beat takes the last place
    for (int n = 0; n < DEPTH - 1; n++) begin
      issue_valid_next[n] = entry_valid[n + 1] | (input_valid & last[n]);
      issue_tag_next[n] = last[n] ? input_tag : entry_tag[n + 1];
      issue_group_next[n] = last[n] ? input_group : entry_group[n + 1];
      issue_slot_next[n] = last[n] ? slot_index : entry_slot[n + 1];
    end
    issue_valid_next[DEPTH-1] = input_valid & last[DEPTH-1];
    issue_tag_next[DEPTH-1] = input_tag;
    issue_group_next[DEPTH-1] = input_group;
    issue_slot_next[DEPTH-1] = slot_index;

    // Without one, the new beat takes the first free place
    for (int n = 0; n < DEPTH; n++) begin
      hold_valid_next[n] = entry_valid[n] | (input_valid & first_free[n]);
      hold_tag_next[n] = first_free[n] ? input_tag : entry_tag[n];
      hold_group_next[n] = first_free[n] ? input_group : entry_group[n];
      hold_slot_next[n] = first_free[n] ? slot_index : entry_slot[n];
    end

    // Positions at and behind the issued one move up
    for (int n = 0; n < DEPTH; n++) begin
      shift[n] = 1'b0;
      for (int i = 0; i < WINDOW; i++) begin
        if (i <= n) begin
          shift[n] = shift[n] | issue_select[i];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      entry_valid <= '0;
    end else begin
      for (int n = 0; n < DEPTH; n++) begin
        entry_valid[n] <= shift[n] ? issue_valid_next[n] : hold_valid_next[n];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int n = 0; n < DEPTH; n++) begin
      entry_tag[n] <= shift[n] ? issue_tag_next[n] : hold_tag_next[n];
      entry_group[n] <= shift[n] ? issue_group_next[n] : hold_group_next[n];
      entry_slot[n] <= shift[n] ? issue_slot_next[n] : hold_slot_next[n];
    end
  end

  // In-flight matches of the window entries, bit a for the decision of a + 1
  // cycles ago. They are worked out a cycle ahead and move with their entries,
  // so the issue decision starts from registers.
  logic [WINDOW:0][WINDOW-1:0] entry_equal;
  logic [WINDOW-1:0]           input_equal;
  logic [WINDOW:0]             issued_match;
  logic                        input_issued_match;
  logic [2:0]                  next_entry_flight;
  logic [2:0]                  input_flight;
  logic [WINDOW-1:0][3:0]      issue_match_next;
  logic [WINDOW-1:0][3:0]      hold_match_next;

  always_comb begin
    // Compare the first entries with one another and with the new beat
    for (int m = 0; m <= WINDOW; m++) begin
      for (int i = 0; i < WINDOW; i++) begin
        entry_equal[m][i] = (m != i) && (entry_tag[m] == entry_tag[i]);
      end
    end
    for (int i = 0; i < WINDOW; i++) begin
      input_equal[i] = input_tag == entry_tag[i];
    end

    // Match with the beat issued now
    for (int m = 0; m <= WINDOW; m++) begin
      issued_match[m] = |(issue_select & entry_equal[m]);
    end
    input_issued_match = |(issue_select & input_equal);

    // Match the entry behind the window and the new beat with the table
    for (int a = 0; a < 3; a++) begin
      next_entry_flight[a] = flight_valid[a] & (flight_tag[a] == entry_tag[WINDOW]);
      input_flight[a] = flight_valid[a] & (flight_tag[a] == input_tag);
    end

    // Age the matches by one cycle, as the entries move
    for (int n = 0; n < WINDOW; n++) begin
      if (last[n]) begin
        issue_match_next[n] = {input_flight, input_issued_match};
      end else if (n == WINDOW - 1) begin
        issue_match_next[n] = {next_entry_flight, issued_match[n + 1]};
      end else begin
        issue_match_next[n] = {window_match[n + 1][2:0], issued_match[n + 1]};
      end
      if (first_free[n]) begin
        hold_match_next[n] = {input_flight, input_issued_match};
      end else begin
        hold_match_next[n] = {window_match[n][2:0], issued_match[n]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int n = 0; n < WINDOW; n++) begin
      window_match[n] <= shift[n] ? issue_match_next[n] : hold_match_next[n];
    end
  end

  // Queue and data slots never overflow
  queue_overflow: assert property (@(posedge clk_core) disable iff (!rst_core_n) !(input_valid && entry_valid[DEPTH-1] && !(|issue_select)));
  slot_overflow: assert property (@(posedge clk_core) disable iff (!rst_core_n) !(input_valid && !(|slot_free)));

  assign window_valid = entry_valid[WINDOW-1:0];
  assign window_tag = entry_tag[WINDOW-1:0];
  assign window_group = entry_group[WINDOW-1:0];
  assign empty = ~input_valid & ~entry_valid[0];

  // Slot of the issued beat, released in cycle 2 and read in cycle 3
  logic [SLOTS-1:0] issue_slot;

  always_comb begin
    issue_slot = '0;
    for (int i = 0; i < WINDOW; i++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (issue_select[i] && entry_slot[i] == SLOT_BITS'(k)) begin
          issue_slot[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot_release <= '0;
    end else begin
      slot_release <= issue_slot;
    end
  end

endmodule
