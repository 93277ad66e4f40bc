diff -ruN a/tb/xab_tb_b0.sv b/tb/xab_tb_b0.sv
--- a/tb/xab_tb_b0.sv
+++ b/tb/xab_tb_b0.sv
@@ -0,0 +1,571 @@
+// Testbench runs of revision B0
+
+  // Change 1: traces at the end of a final block
+
+  localparam int TRACE_MODEL = 0;
+  localparam int TRACE_TAG = 1;
+  localparam int TRACE_BUSY = 2;
+  localparam int TRACE_THREE = 3;
+
+  logic [8:0] trace_tag [0:15];
+  bit trace_sent [0:15];
+  int trace_length = 0;
+  int trace_extra = 0;
+  string trace_name = "";
+
+  task automatic trace_entry(int n, int kind, int row_block, int group);
+    trace_tag[n] = tag_of(kind, row_block, group);
+    trace_sent[n] = 1'b1;
+  endtask
+
+  // Entry n is sent to the slice in trace cycle n + 1, and an entry left out
+  // sends none. The cycles below count from there, and a beat sent in cycle
+  // n can issue from cycle n + 2.
+  task automatic trace_load(int which);
+    for (int n = 0; n < 16; n++) begin
+      trace_tag[n] = 9'd0;
+      trace_sent[n] = 1'b0;
+    end
+
+    case (which)
+      TRACE_MODEL: begin
+        // The third (1, 0, 0) waits on its own tag from cycle 10 to 14, and
+        // group A beats pass it in 10, 12 and 13. The (1, 1, 0) free in 14
+        // waits until the oldest issues in 15 and issues in 16.
+        trace_name = "model counterexample";
+        trace_length = 12;
+        trace_extra = 2;
+        trace_entry(0, 1, 0, 0);
+        trace_entry(1, 1, 0, 0);
+        trace_entry(2, 1, 0, 0);
+        trace_entry(3, 0, 0, 0);
+        trace_entry(4, 0, 0, 0);
+        trace_entry(7, 1, 0, 1);
+        trace_entry(10, 0, 1, 1);
+        trace_entry(11, 1, 1, 0);
+      end
+      TRACE_TAG: begin
+        // The second (1, 0, 0) waits on its tag, decided in cycle 3, until
+        // cycle 9. Group A beats pass it in 5, 6 and 7, and the fourth, free
+        // in 8, waits for the oldest and then for its group, issuing in 13.
+        trace_name = "oldest on an in-flight tag";
+        trace_length = 6;
+        trace_extra = 5;
+        trace_entry(0, 1, 0, 0);
+        trace_entry(1, 1, 0, 0);
+        trace_entry(2, 0, 0, 0);
+        trace_entry(3, 1, 0, 1);
+        trace_entry(4, 0, 1, 1);
+        trace_entry(5, 1, 1, 0);
+      end
+      TRACE_BUSY: begin
+        // Five group B beats issue in cycles 3 to 7, so (0, 0, 3) finds its
+        // group busy from 8 to 12. Group A beats pass it in 9, 10 and 11, and
+        // the fourth, free in 12, waits until 17.
+        trace_name = "oldest on a busy group";
+        trace_length = 10;
+        trace_extra = 5;
+        trace_entry(0, 1, 0, 0);
+        trace_entry(1, 0, 0, 1);
+        trace_entry(2, 1, 1, 1);
+        trace_entry(3, 0, 1, 0);
+        trace_entry(4, 1, 0, 2);
+        trace_entry(5, 0, 0, 3);
+        trace_entry(6, 0, 0, 0);
+        trace_entry(7, 1, 0, 1);
+        trace_entry(8, 0, 1, 1);
+        trace_entry(9, 1, 1, 0);
+      end
+      default: begin
+        // Row block 15 only. The second (0, 15, 0) is passed in cycles 5, 6
+        // and 7 and issues in 9, and (1, 15, 1) issues in 10. The second
+        // (1, 15, 1) starts from a count of zero, is passed in 12, 13 and 14,
+        // and issues in 16.
+        trace_name = "two beats passed three times each";
+        trace_length = 12;
+        trace_extra = 2;
+        trace_entry(0, 0, 15, 0);
+        trace_entry(1, 0, 15, 0);
+        trace_entry(2, 0, 15, 1);
+        trace_entry(3, 1, 15, 0);
+        trace_entry(4, 1, 15, 2);
+        trace_entry(7, 1, 15, 1);
+        trace_entry(8, 1, 15, 1);
+        trace_entry(9, 0, 15, 2);
+        trace_entry(10, 0, 15, 4);
+        trace_entry(11, 1, 15, 4);
+      end
+    endcase
+  endtask
+
+  // Conflict-free prefix, 40 idle cycles, then the trace or its last beat alone
+  task automatic plan_trace(int block, bit alone);
+    int count;
+    int position;
+    int gap;
+
+    count = 0;
+    for (int n = 0; n < trace_length; n++)
+      if (trace_sent[n] && (!alone || n == trace_length - 1))
+        count = count + 1;
+
+    plan_block(block, ORDER_ALTERNATE, 0);
+    position = 512 - count;
+    gap = 40;
+    for (int n = 0; n < trace_length; n++) begin
+      if (trace_sent[n] && (!alone || n == trace_length - 1)) begin
+        plan_tag[block][position] = trace_tag[n];
+        plan_gap[block][position] = gap;
+        position = position + 1;
+        gap = 0;
+      end else begin
+        gap = gap + 1;
+      end
+    end
+  endtask
+
+  // The drain starts a fixed number of cycles after the last write, so the
+  // trace's drain latency less that of its last beat alone is the last issue
+  // cycle of the trace less the cycle in which that beat issues alone.
+  // The tile may hold ing_ready low for a cycle before the last beat of a run,
+  // which delays the lone beat's handshake but not its latency, so only the
+  // whole trace must go in without a stall.
+  task automatic trace_run(int which, int enc_rows);
+    longint reference_latency;
+
+    trace_load(which);
+    plan_trace(0, 1'b1);
+    full_run(enc_rows, 1);
+    reference_latency = drain_latency;
+    check_trace_alone(trace_length);
+    plan_trace(0, 1'b0);
+    no_stall_block = 0;
+    full_run(enc_rows, 1);
+    no_stall_block = -1;
+    check_trace_alone(trace_length);
+
+    note($sformatf("trace %s, ENC_ROWS %0d: drain %0d cycles after the last beat, %0d with it alone",
+                   trace_name, enc_rows, drain_latency, reference_latency));
+    if (reference_latency < 0 || drain_latency < 0)
+      fail($sformatf("no drain latency measured for trace %s", trace_name));
+    else if (drain_latency != reference_latency + trace_extra)
+      fail($sformatf("trace %s: last issue %0d cycles after the last beat issues alone, expected %0d",
+                     trace_name, drain_latency - reference_latency, trace_extra));
+  endtask
+
+  // Worst-wait trace of the order run
+  // The oldest still issues in cycle 17, and the two group A beats that pass
+  // it in 14 and 15 in A0 wait for it, so the last one issues in 20.
+  task automatic worst_wait_judge(longint latency, longint reference);
+    if (latency != reference + 5)
+      fail($sformatf("worst-wait trace: last issue %0d cycles after its last beat alone, expected 5",
+                     latency - reference));
+  endtask
+
+  // ENC_ROWS 61 + q sends row block 15 to slices 0 to q only
+  int slice_runs = 4;
+
+  task automatic test_three_passes();
+    bc_ready_percent = 100;
+    drain_ready_percent = 100;
+    for (int q = 0; q < slice_runs; q++)
+      trace_run(TRACE_THREE, 61 + q);
+  endtask
+
+  // Run the held traces, then the beats passed exactly three times, in one run
+  task automatic test_pass_over();
+    bc_ready_percent = 100;
+    drain_ready_percent = 100;
+    trace_run(TRACE_MODEL, 64);
+    trace_run(TRACE_TAG, 64);
+    trace_run(TRACE_BUSY, 64);
+    test_three_passes();
+  endtask
+
+  // Change 2: PAD_DROP against the drops taken at the port
+
+  // Time for a drop to reach STATUS, also behind an earlier flip not yet acknowledged
+  localparam real PAD_DROP_WINDOW_NS = 40.0;
+
+  int pad_drops = 0;
+  real pad_last_ns = -1.0;
+  real pad_first_ns = -1.0;
+  real pad_counted_ns = -1.0;
+  bit pad_before_clear = 1'b0;
+  real pad_fabric_up_ns = 0.0;
+  bit pad_write_pending = 1'b0;
+
+  // Drops: a beat taken with a row at or past ENC_ROWS
+  // A drop while the fabric reset is asserted is lost, and so is one in the
+  // next core cycles, while the core copy of that reset still holds.
+  always @(posedge clk_core) begin
+    if (checks_on && rst_core_n_before && ing_valid && ing_ready && 4 * int'(ing_row_block) + 3 >= run_enc_rows) begin
+      pad_drops = pad_drops + 1;
+      if (rst_fabric_n_before) begin
+        pad_last_ns = $realtime;
+        if (pad_first_ns < 0.0)
+          pad_first_ns = $realtime;
+        if (pad_counted_ns < 0.0 && $realtime > pad_fabric_up_ns + 3.0 * core_period)
+          pad_counted_ns = $realtime;
+      end
+    end
+  end
+
+  // Clears: a STATUS write with bit 10 set, taking effect at the end of its data phase
+  always @(posedge clk_fabric) begin
+    if (pad_write_pending && rst_fabric_n_before && ahb_hwdata[10]) begin
+      pad_before_clear = pad_last_ns > $realtime - PAD_DROP_WINDOW_NS && pad_last_ns > pad_fabric_up_ns;
+      pad_first_ns = -1.0;
+      pad_counted_ns = -1.0;
+    end
+    pad_write_pending = rst_fabric_n_before && ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hwrite
+                        && {ahb_haddr[7:2], 2'b00} == ADDR_STATUS;
+  end
+
+  always @(negedge rst_fabric_n) begin
+    pad_before_clear = 1'b0;
+    pad_first_ns = -1.0;
+    pad_counted_ns = -1.0;
+  end
+
+  always @(posedge rst_fabric_n)
+    pad_fabric_up_ns = $realtime;
+
+  // PAD_DROP may read 1 only after a drop that the last clear may have missed,
+  // and must read 1 once a drop after the last clear has had time to cross
+  function automatic bit pad_may_set(real read_ns);
+    return pad_before_clear || (pad_first_ns >= 0.0 && pad_first_ns < read_ns);
+  endfunction
+
+  function automatic bit pad_must_set(real read_ns);
+    return pad_counted_ns >= 0.0 && pad_counted_ns + PAD_DROP_WINDOW_NS < read_ns;
+  endfunction
+
+  task automatic pad_drop_judge(logic pad_drop);
+    if (pad_drop && !pad_may_set(ahb_start_ns))
+      fail("PAD_DROP reads 1 with no padded row dropped since it was cleared");
+    if (!pad_drop && pad_must_set(ahb_start_ns))
+      fail($sformatf("PAD_DROP reads 0 %0.1f ns after a padded row was dropped", ahb_start_ns - pad_counted_ns));
+  endtask
+
+  // Read STATUS, clear PAD_DROP and read STATUS again, back to back
+  // The second read's address phase is the write's data phase, so it returns
+  // the new value, with a set in that same cycle applied.
+  task automatic pad_clear_between_reads(output logic first_read, output logic second_read);
+    @(posedge clk_fabric);
+    #(HOLD_NS);
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = ADDR_STATUS;
+    ahb_hwrite = 1'b0;
+    @(posedge clk_fabric);
+    #(HOLD_NS);
+    ahb_hwrite = 1'b1;
+    @(posedge clk_fabric);
+    if (!ahb_hreadyout || ahb_hresp)
+      fail("STATUS read took a wait state or an ERROR");
+    first_read = ahb_hrdata[10];
+    #(HOLD_NS);
+    ahb_hwrite = 1'b0;
+    ahb_hwdata = 32'h0000_0400;
+    @(posedge clk_fabric);
+    if (!ahb_hreadyout || ahb_hresp)
+      fail("STATUS write took a wait state or an ERROR");
+    #(HOLD_NS);
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = draw(fabric_random);
+    @(posedge clk_fabric);
+    if (!ahb_hreadyout || ahb_hresp)
+      fail("STATUS read took a wait state or an ERROR");
+    second_read = ahb_hrdata[10];
+  endtask
+
+  // Poll STATUS until PAD_DROP is set, and fail if it falls again uncleared
+  task automatic pad_expect_set(string what);
+    logic [31:0] status;
+    bit seen;
+    real start_ns;
+
+    seen = 1'b0;
+    start_ns = $realtime;
+    while ($realtime < start_ns + 2.0 * PAD_DROP_WINDOW_NS) begin
+      read_status(status);
+      if (seen && !status[10])
+        fail($sformatf("PAD_DROP fell without a clear after %s", what));
+      seen = seen | status[10];
+    end
+    if (!seen)
+      fail($sformatf("PAD_DROP not set after %s", what));
+  endtask
+
+  // Clear PAD_DROP and check that no late event sets it again
+  task automatic pad_expect_clear(string what);
+    logic [31:0] status;
+    int drops_before;
+
+    drops_before = pad_drops;
+    ahb_write(ADDR_STATUS, 32'h0000_0400);
+    read_status(status);
+    if (status[10])
+      fail($sformatf("PAD_DROP still set after W1C, %s", what));
+    fabric_idle(40);
+    read_status(status);
+    if (status[10] && pad_drops == drops_before)
+      fail($sformatf("PAD_DROP set again with no new drop, %s", what));
+  endtask
+
+  // Wait until the next drop has been taken
+  task automatic pad_wait_drop();
+    int drops_before;
+
+    drops_before = pad_drops;
+    wait (pad_drops > drops_before);
+  endtask
+
+  // Drops in consecutive core cycles
+  // Each burst follows a gap one core cycle longer than the last, so that the
+  // two drops of a pair fall at eight phases of the fabric clock, some of them
+  // both between two fabric edges.
+  int pair_trials = 8;
+
+  task automatic pad_bursts();
+    int position;
+    logic [8:0] tag;
+    logic [31:0] status;
+
+    // unpadded tags j < 9 first, then one pair, a burst of 16 and a single drop
+    // after each gap, and the remaining padded tags at the end (ENC_ROWS 37)
+    plan_block(0, ORDER_NATURAL, 0);
+    position = 0;
+    for (int i = 0; i < 512; i++) begin
+      tag = 9'(i);
+      if (tag[7:4] < 4'd9) begin
+        plan_tag[0][position] = tag;
+        position = position + 1;
+      end
+    end
+    for (int i = 0; i < 512; i++) begin
+      tag = 9'(i);
+      if (tag[7:4] >= 4'd9) begin
+        plan_tag[0][position] = tag;
+        position = position + 1;
+      end
+    end
+    for (int i = 0; i < 512; i++)
+      plan_gap[0][i] = 0;
+
+    // move padded beats into the unpadded part: a pair per trial, then 16, then 1
+    position = 60;
+    for (int t = 0; t <= pair_trials + 1; t++) begin
+      for (int n = 0; n < ((t < pair_trials) ? 2 : (t == pair_trials) ? 16 : 1); n++)
+        plan_place(0, position + n, plan_tag[0][288 + 20 * t + n]);
+      plan_gap[0][position] = 300 + t;
+      position = position + ((t < pair_trials) ? 2 : (t == pair_trials) ? 16 : 1) + 8;
+    end
+
+    begin_run(37, 1);
+    wait (ingress_beat >= 20 || !run_active);
+    ahb_write(ADDR_STATUS, 32'h0000_0400);
+    read_status(status);
+    if (status[10])
+      fail("PAD_DROP set before any padded row was dropped");
+
+    for (int t = 0; t < pair_trials; t++) begin
+      pad_wait_drop();
+      pad_expect_set($sformatf("a pair of drops, trial %0d", t));
+      pad_expect_clear($sformatf("after a pair of drops, trial %0d", t));
+    end
+    pad_wait_drop();
+    pad_expect_set("16 drops in consecutive cycles");
+    pad_expect_clear("after 16 drops");
+    pad_wait_drop();
+    pad_expect_set("a single drop after a clear");
+    note($sformatf("PAD_DROP set once by each of %0d pairs, a burst of 16 and a single drop", pair_trials));
+    finish_run();
+  endtask
+
+  // Clear swept across the cycle in which a single drop sets PAD_DROP
+  // ENC_ROWS 0 makes every beat a drop. One-beat blocks come 250 cycles
+  // apart, and the read, clear and read sequence starts at an offset from
+  // twelve cycles before each drop that grows by 0.625 ns.
+  int sweep_trials = 45;
+
+  task automatic pad_sweep();
+    logic first_read;
+    logic second_read;
+    logic [31:0] status;
+    real offset_ns;
+    int drops_before;
+    int set_before;
+    int set_between;
+    int set_same;
+    int set_after;
+
+    for (int b = 0; b <= sweep_trials; b++) begin
+      plan_block(b, ORDER_SHUFFLE, 0);
+      plan_gap[b][0] = 250;
+      plan_length[b] = (b < sweep_trials) ? 1 : 512;
+    end
+
+    set_before = 0;
+    set_between = 0;
+    set_same = 0;
+    set_after = 0;
+    begin_run(0, sweep_trials + 1);
+    ahb_write(ADDR_STATUS, 32'h0000_0400);
+    for (int t = 0; t < sweep_trials; t++) begin
+      offset_ns = 0.625 * real'(t);
+      wait (ingress_gap == 12);
+      drops_before = pad_drops;
+      #(offset_ns);
+      pad_clear_between_reads(first_read, second_read);
+      fabric_idle(30);
+      read_status(status);
+      if (pad_drops != drops_before + 1)
+        fail($sformatf("offset %0.2f ns: %0d drops, expected one", offset_ns, pad_drops - drops_before));
+
+      // sort by the cycle of the set against the reads and the clear
+      if (first_read && second_read)
+        fail($sformatf("offset %0.2f ns: W1C left PAD_DROP set although it was set before", offset_ns));
+      else if (second_read && !status[10])
+        fail($sformatf("offset %0.2f ns: PAD_DROP cleared with no write", offset_ns));
+      else if (first_read && status[10])
+        fail($sformatf("offset %0.2f ns: PAD_DROP set again after its clear", offset_ns));
+      else if (first_read)
+        set_before = set_before + 1;
+      else if (second_read)
+        set_same = set_same + 1;
+      else if (status[10])
+        set_after = set_after + 1;
+      else
+        set_between = set_between + 1;
+      if (status[10])
+        ahb_write(ADDR_STATUS, 32'h0000_0400);
+    end
+
+    note($sformatf("clear against a drop: set before the first read %0d, before the clear %0d, in the clear's cycle %0d, after it %0d",
+                   set_before, set_between, set_same, set_after));
+    if (set_before == 0 || set_after == 0)
+      fail("the clear sweep did not cross the cycle that sets PAD_DROP");
+    else if (set_same == 0)
+      fail("no clear met the cycle that sets PAD_DROP and left it set");
+    finish_run();
+  endtask
+
+  // One run with a single drop: row block 15 appears once, with ENC_ROWS 63
+  task automatic plan_one_drop();
+    logic [8:0] tag;
+
+    plan_block(0, ORDER_SHUFFLE, 0);
+    for (int i = 0; i < 512; i++) begin
+      tag = plan_tag[0][i];
+      if (tag[7:4] == 4'd15 && tag != 9'h0F0)
+        plan_tag[0][i] = {tag[8], 4'd14, tag[3:0]};
+    end
+  endtask
+
+  // Resets with PAD_DROP set, and with it clear at both toggle levels
+  int toggle_levels = 2;
+
+  task automatic pad_resets();
+    logic [31:0] status;
+
+    // core reset alone in idle: kept, and no DONE
+    read_status(status);
+    if (!status[10])
+      fail("PAD_DROP not set before the core reset");
+    @(posedge clk_core);
+    #(core_period * 0.4);
+    pulse_core_reset(CORE_RESET_MIN_NS);
+    wait_core_ready();
+    fabric_idle(40);
+    read_status(status);
+    if (status[10:8] != 3'b100)
+      fail($sformatf("sticky bits %03b after a core reset with PAD_DROP set, expected 100", status[10:8]));
+
+    // core reset alone in mid-run, after drops
+    plan_all(2, ORDER_SHUFFLE, 5);
+    begin_run(37, 2);
+    wait (ingress_block == 1 && ingress_beat > 100);
+    @(posedge clk_core);
+    #(core_period * 0.7);
+    pulse_core_reset(CORE_RESET_MIN_NS);
+    wait_core_ready();
+    fabric_idle(40);
+    read_status(status);
+    if (status[10:8] != 3'b100)
+      fail($sformatf("sticky bits %03b after a core reset in a run with drops, expected 100", status[10:8]));
+    note("PAD_DROP kept through core resets in idle and in a run");
+
+    // core reset alone with the bit clear, after one drop each time
+    for (int i = 0; i < toggle_levels; i++) begin
+      plan_one_drop();
+      full_run(63, 1);
+      pad_expect_clear($sformatf("before core reset %0d", i));
+      @(posedge clk_core);
+      #(core_period * (0.2 + 0.5 * i));
+      pulse_core_reset(CORE_RESET_MIN_NS);
+      wait_core_ready();
+      fabric_idle(40);
+      read_status(status);
+      if (status[10:8] != 3'b000)
+        fail($sformatf("sticky bits %03b after core reset %0d with PAD_DROP clear", status[10:8], i));
+    end
+
+    // fabric reset alone with the bit set, after one drop each time: cleared, no late event
+    for (int i = 0; i < toggle_levels; i++) begin
+      plan_one_drop();
+      full_run(63, 1);
+      @(posedge clk_fabric);
+      pulse_fabric_reset(fabric_cycles_for(FABRIC_RESET_MIN_NS));
+      read_status(status);
+      if (status[10:8] != 3'b000)
+        fail($sformatf("sticky bits %03b in the first cycle after fabric reset %0d", status[10:8], i));
+      fabric_idle(40);
+      read_status(status);
+      if (status[10])
+        fail($sformatf("PAD_DROP set after fabric reset %0d with no new drop", i));
+    end
+
+    // fabric reset alone during drops, which set the bit again after it
+    plan_all(1, ORDER_SHUFFLE, 0);
+    begin_run(37, 1);
+    wait (ingress_beat > 100);
+    pad_wait_drop();
+    @(posedge clk_fabric);
+    pulse_fabric_reset(fabric_cycles_for(FABRIC_RESET_MIN_NS) + 3);
+    finish_run();
+    read_status(status);
+    if (!status[10])
+      fail("PAD_DROP not set by drops after a fabric reset");
+
+    // a lone drop inside a fabric reset is lost
+    plan_one_drop();
+    for (int i = 0; i < 512; i++)
+      if (plan_tag[0][i] == 9'h0F0)
+        plan_gap[0][i] = 200;
+    begin_run(63, 1);
+    wait (ingress_beat > 0);
+    wait (plan_tag[0][ingress_beat] == 9'h0F0);
+    #(HOLD_NS);
+    rst_fabric_n = 1'b0;
+    pad_wait_drop();
+    repeat (10) @(posedge clk_fabric);
+    #(HOLD_NS);
+    rst_fabric_n = 1'b1;
+    fabric_reset_end_ns = $realtime;
+    finish_run();
+    read_status(status);
+    if (status[10])
+      fail("a drop during a fabric reset set PAD_DROP");
+    note("PAD_DROP cleared by the fabric reset and set again by the next drop");
+  endtask
+
+  task automatic test_pad_drop();
+    bc_ready_percent = 90;
+    drain_ready_percent = 90;
+    pad_bursts();
+    pad_sweep();
+    pad_resets();
+  endtask
diff -ruN a/tb/xab_tile_tb.sv b/tb/xab_tile_tb.sv
--- a/tb/xab_tile_tb.sv
+++ b/tb/xab_tile_tb.sv
@@ -806,8 +806,7 @@
     ahb_read(ADDR_STATUS, status);
     if (status[31:11] != 21'd0 || status[7:3] != 5'd0)
       fail($sformatf("STATUS %08h has reserved bits set", status));
-    if (status[10])
-      fail("STATUS bit 10 reads 1");
+    pad_drop_judge(status[10]);
     if (status[2] && status[1:0] != PHASE_IDLE)
       fail($sformatf("PHASE reads %02b while CORE_RESET reads 1", status[1:0]));
     // PHASE may read idle for three fabric cycles after a fabric reset
@@ -1605,9 +1604,8 @@
                    drain_latency, reference_latency));
     if (reference_latency < 0 || drain_latency < 0)
       fail("no drain latency measured for the worst-wait trace");
-    else if (drain_latency > reference_latency + 2)
-      fail($sformatf("last beat of the worst-wait trace issued %0d cycles after trace cycle 17",
-                     drain_latency - reference_latency - 2));
+    else
+      worst_wait_judge(drain_latency, reference_latency);
 
     // handshakes of a block that opens with x x x P P Q and nine x
     // Beat n taken in cycle n issues from n + 4. The x issue in 4, 10 and 16,
@@ -2475,6 +2473,8 @@
     both_resets_on_core_edges();
   endtask
 
+  `include "xab_tb_b0.sv"
+
   // Main
 
   initial begin
@@ -2509,6 +2509,9 @@
       "reset_core": test_reset_core();
       "reset_fabric": test_reset_fabric();
       "reset_both": test_reset_both();
+      "pass_over": test_pass_over();
+      "three_passes": test_three_passes();
+      "pad_drop": test_pad_drop();
       "short": full_run(64, 1);
       default: fail("unknown test");
     endcase
