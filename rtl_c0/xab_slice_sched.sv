// Slice scheduler and bank commands

module xab_slice_sched #(
  parameter int WINDOW = 4
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic [WINDOW-1:0]      window_valid,
  input  logic [WINDOW-1:0][8:0] window_tag,
  input  logic [WINDOW-1:0]      window_group,
  input  logic [WINDOW-1:0][3:0] window_match,
  input  logic                   drain_request,
  input  logic [8:0]             drain_tag,
  input  logic                   clearing,
  input  logic [7:0]             clear_address,
  input  logic                   init_credit,
  output logic [WINDOW-1:0]      issue_select,
  output logic                   drain_issue,
  output logic                   in_credit,
  output logic [7:0]             bank_ce,
  output logic [7:0]             bank_we,
  output logic [7:0][7:0]        bank_address,
  output logic                   read_group,
  output logic                   drain_read,
  output logic [3:0]             drain_row,
  output logic                   write_zero,
  output logic                   busy,
  output logic [2:0]             recent_valid,
  output logic [2:0][8:0]        recent_tag
);

  // In-flight table, entry a holds the decision of a + 1 cycles ago
  localparam int AGES = 5;

  logic [AGES-1:0]      flight_valid;
  logic [AGES-1:0]      flight_drain;
  logic [AGES-1:0]      flight_group;
  logic [AGES-1:0][8:0] flight_tag;

  // Group busy with the write of the decision five cycles ago
  logic [1:0] group_busy;

  always_comb begin
    group_busy[0] = flight_valid[AGES-1] & ~flight_group[AGES-1];
    group_busy[1] = flight_valid[AGES-1] & flight_group[AGES-1];
  end

  // Passes over the oldest beat
  // The total is built from registers alone, so the hold adds one gate to the
  // decision. The last cycle's pass joins the count here, a cycle late, and an
  // issue of the oldest beat in the last cycle clears the total.
  logic       pass_event_q;
  logic       oldest_issued_q;
  logic [1:0] pass_count_q;
  logic [1:0] pass_total;
  logic       younger_hold;

  always_comb begin
    if (oldest_issued_q) begin
      pass_total = 2'd0;
    end else if (pass_count_q == 2'd3) begin
      pass_total = 2'd3;
    end else begin
      pass_total = pass_count_q + 2'(pass_event_q);
    end
    younger_hold = pass_total == 2'd3;
  end

  // Issue decision, oldest eligible beat first. A beat with the tag of an older
  // waiting beat has the same busy and in-flight hazards and loses on age, so
  // window entries need no compare among themselves to keep same-tag order.
  logic [WINDOW-1:0] hazard;
  logic [WINDOW-1:0] eligible;
  logic              drain_group;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      // A tag match at the oldest age implies a busy group, so it needs no bit
      hazard[i] = group_busy[window_group[i]] | (|window_match[i]);
      eligible[i] = window_valid[i] & ~hazard[i];
    end

    for (int i = 0; i < WINDOW; i++) begin
      issue_select[i] = eligible[i];
      for (int older = 0; older < i; older++) begin
        issue_select[i] = issue_select[i] & ~eligible[older];
      end
    end

    // Hold younger beats once the oldest has been passed three times
    for (int i = 1; i < WINDOW; i++) begin
      issue_select[i] = issue_select[i] & ~younger_hold;
    end

    drain_group = drain_tag[8] ^ drain_tag[4] ^ drain_tag[0];
    drain_issue = drain_request & ~group_busy[drain_group];
  end

  // Count passes of the oldest beat
  // Only the issued flag is reset. It clears the total in the first cycle after
  // reset, which then loads the count.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      oldest_issued_q <= 1'b1;
    end else begin
      oldest_issued_q <= issue_select[0];
    end
  end

  always_ff @(posedge clk_core) begin
    pass_event_q <= |issue_select[WINDOW-1:1];
    pass_count_q <= pass_total;
  end

  // Beats and drain reads never meet in the window
  issue_exclusive: assert property (@(posedge clk_core) disable iff (!rst_core_n) !(drain_request && (|window_valid)));

  // Tag and group of the issued read
  logic       issue_valid;
  logic [8:0] issue_tag;
  logic       issue_group;

  always_comb begin
    issue_valid = (|issue_select) | drain_issue;
    issue_tag = drain_issue ? drain_tag : 9'd0;
    issue_group = drain_issue & drain_group;
    for (int i = 0; i < WINDOW; i++) begin
      if (issue_select[i]) begin
        issue_tag = issue_tag | window_tag[i];
        issue_group = issue_group | window_group[i];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      flight_valid <= '0;
      flight_drain <= '0;
    end else begin
      flight_valid <= {flight_valid[AGES-2:0], issue_valid};
      flight_drain <= {flight_drain[AGES-2:0], drain_issue};
    end
  end

  always_ff @(posedge clk_core) begin
    flight_group <= {flight_group[AGES-2:0], issue_group};
    flight_tag <= {flight_tag[AGES-2:0], issue_tag};
  end

  // Bank commands: write back five cycles after the decision, else the new read
  logic [1:0] write_group;
  logic [1:0] read_group_next;
  logic [7:0] write_address;

  always_comb begin
    write_group[0] = clearing | group_busy[0];
    write_group[1] = clearing | group_busy[1];
    read_group_next[0] = issue_valid & ~issue_group;
    read_group_next[1] = issue_valid & issue_group;
    write_address = clearing ? clear_address : flight_tag[AGES-1][8:1];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_ce[bank] <= write_group[bank / 4] | read_group_next[bank / 4];
        bank_we[bank] <= write_group[bank / 4];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_address[bank] <= write_group[bank / 4] ? write_address : issue_tag[8:1];
    end
  end

  // Queue credit for each beat issued, and the initial credits
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= (|issue_select) | init_credit;
    end
  end

  // Pipeline controls by cycle
  assign read_group = flight_group[0];
  assign drain_read = flight_drain[2];
  assign drain_row = flight_tag[2][7:4];
  assign write_zero = clearing | flight_drain[AGES-1];
  assign busy = (|flight_valid) | bank_we[0] | bank_we[4];
  assign recent_valid = flight_valid[2:0];
  assign recent_tag = flight_tag[2:0];

endmodule
