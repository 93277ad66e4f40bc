// Slice queue occupancy under any ingress stimulus

module xab_queue_bound #(
  parameter int CREDITS = xab_pkg::SLICE_CREDITS,
  parameter int RETURN_CYCLES = 4
) (
  input  logic         clk_core,
  input  logic         reset_request,
  input  logic         offer,
  input  logic         in_kind,
  input  logic [3:0]   in_row,
  input  logic [3:0]   in_group,
  input  logic [255:0] in_data
);

  localparam int WINDOW = 4;
  localparam int DEPTH = xab_pkg::SLICE_QUEUE_DEPTH;
  localparam int SLOTS = xab_pkg::SLICE_CREDITS;

  // Reset in the first cycle, and again whenever the stimulus asks
  logic started = 1'b0;
  logic rst_core_n;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  assign rst_core_n = started & ~reset_request;

  // Slice control units as the slice connects them, drain idle
  logic                   clearing;
  logic                   clear_active;
  logic [7:0]             clear_address;
  logic                   init_credit;
  logic                   in_valid;
  logic                   in_credit;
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
  logic                   drain_issue;
  logic [7:0]             bank_ce;
  logic [7:0]             bank_we;
  logic [7:0][7:0]        bank_address;
  logic                   read_group;
  logic                   drain_read;
  logic [3:0]             drain_row;
  logic                   write_zero;
  logic                   busy;

  // Initial credits right after reset. The bank sweep ahead of them only
  // delays them and touches no queue state, so it is left out.
  logic [4:0] init_sent;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      init_sent <= '0;
    end else if (init_credit) begin
      init_sent <= init_sent + 5'd1;
    end
  end

  assign init_credit = init_sent != 5'(CREDITS);
  assign clearing = 1'b0;
  assign clear_active = init_credit;
  assign clear_address = 8'd0;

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

  xab_slice_sched #(
    .WINDOW(WINDOW)
  ) u_sched (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .window_valid(window_valid),
    .window_tag(window_tag),
    .window_group(window_group),
    .window_match(window_match),
    .drain_request(1'b0),
    .drain_tag(9'd0),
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
    .busy(busy),
    .recent_valid(recent_valid),
    .recent_tag(recent_tag)
  );

  // Ingress side: a credit pulse can pay for a beat at the slice input
  // RETURN_CYCLES later at the earliest (tile counter, ready flop, pin and
  // quarter registers). Any later use, and any tag order, is allowed.
  logic [RETURN_CYCLES-1:0] returning;
  logic [4:0]               credits;
  logic [4:0]               init_seen;
  logic                     credit_back;
  logic                     ready_for_beats;

  assign credit_back = returning[RETURN_CYCLES-1];
  assign ready_for_beats = init_seen == 5'(CREDITS);
  assign in_valid = offer & ready_for_beats & ((credits != 5'd0) | credit_back);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      returning <= '0;
      credits <= '0;
      init_seen <= '0;
    end else begin
      returning <= {returning[RETURN_CYCLES-2:0], in_credit};
      credits <= credits + 5'(credit_back) - 5'(in_valid);
      if (in_credit && !ready_for_beats) begin
        init_seen <= init_seen + 5'd1;
      end
    end
  end

  // Occupancy of the queue, its data slots and the credits, read inside the slice
  logic [4:0] queued;
  logic [4:0] slots_taken;
  logic [4:0] returns_pending;

  always_comb begin
    queued = '0;
    for (int n = 0; n < DEPTH; n++) begin
      queued = queued + 5'(u_queue.entry_valid[n]);
    end
    slots_taken = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slots_taken = slots_taken + 5'(!u_queue.slot_free[k]);
    end
    returns_pending = '0;
    for (int a = 0; a < RETURN_CYCLES; a++) begin
      returns_pending = returns_pending + 5'(returning[a]);
    end
  end

  // Bound: the queue never holds more than its entries, nor all credits
  always_comb begin
    if (rst_core_n) begin
      queue_bound: assert (queued <= 5'(DEPTH));
      credits_bound: assert (queued < 5'(CREDITS));
      full_queue: cover (queued == 5'(DEPTH));
    end
  end

  // Invariants that make the bound inductive. Every credit is in exactly one
  // place, entries have no gaps, a slot is taken by an entry or by the beat
  // issued in the cycle before, and a match bit of a waiting beat stands only
  // for a decision of its age.
  logic [7:0] credits_held;
  logic [SLOTS-1:0][4:0] slot_owners;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_owners[k] = 5'(u_queue.slot_release[k]);
      for (int n = 0; n < DEPTH; n++) begin
        slot_owners[k] = slot_owners[k] + 5'(u_queue.entry_valid[n] && u_queue.entry_slot[n] == 4'(k));
      end
    end
  end

  assign credits_held = 8'(credits) + 8'(returns_pending) + 8'(in_credit) + 8'(u_queue.input_valid)
    + 8'(queued) + 8'(CREDITS) - 8'(init_sent);

  always_comb begin
    if (rst_core_n && started) begin
      credits_kept: assert (credits_held == 8'(CREDITS) && credits <= 5'(CREDITS) && init_sent <= 5'(CREDITS));
      slots_kept: assert (slots_taken == queued + 5'(|u_queue.slot_release));
      for (int k = 0; k < SLOTS; k++) begin
        assert (slot_owners[k] == 5'(!u_queue.slot_free[k]));
      end
      release_single: assert ((u_queue.slot_release & (u_queue.slot_release - 1'b1)) == '0);
      release_credit: assert (!(|u_queue.slot_release) || in_credit);
      for (int n = 0; n + 1 < DEPTH; n++) begin
        assert (!u_queue.entry_valid[n + 1] || u_queue.entry_valid[n]);
      end
      for (int i = 0; i < WINDOW; i++) begin
        for (int a = 0; a < WINDOW; a++) begin
          assert (!(u_queue.entry_valid[i] && window_match[i][a]) || u_sched.flight_valid[a]);
        end
      end
      idle_init: assert (!(|u_sched.flight_valid) || ready_for_beats);
      init_track: assert (ready_for_beats ? init_sent == 5'(CREDITS) : init_sent == init_seen + 5'(in_credit));
      init_empty: assert (ready_for_beats || (queued == 0 && !u_queue.input_valid && !in_valid));
    end
  end

endmodule
