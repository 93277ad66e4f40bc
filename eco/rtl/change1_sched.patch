--- a/rtl/xab_slice_sched.sv
+++ b/rtl/xab_slice_sched.sv
@@ -45,6 +45,26 @@
     group_busy[1] = flight_valid[AGES-1] & flight_group[AGES-1];
   end
 
+  // Pass-over limit. The total is built from registers alone, so the hold adds
+  // one gate to the decision. The last cycle's pass is added here because it
+  // reaches the count a cycle late, and an issue of the oldest beat zeroes both.
+  logic       pass_event_q;
+  logic       oldest_issued_q;
+  logic [1:0] pass_count_q;
+  logic [1:0] pass_total;
+  logic       younger_hold;
+
+  always_comb begin
+    if (oldest_issued_q) begin
+      pass_total = 2'd0;
+    end else if (pass_count_q == 2'd3) begin
+      pass_total = 2'd3;
+    end else begin
+      pass_total = pass_count_q + 2'(pass_event_q);
+    end
+    younger_hold = pass_total == 2'd3;
+  end
+
   // Issue decision, oldest eligible beat first. A beat with the tag of an older
   // waiting beat has the same busy and in-flight hazards and loses on age, so
   // window entries need no compare among themselves to keep same-tag order.
@@ -66,10 +86,30 @@
       end
     end
 
+    // Hold younger beats after the third pass
+    for (int i = 1; i < WINDOW; i++) begin
+      issue_select[i] = issue_select[i] & ~younger_hold;
+    end
+
     drain_group = drain_tag[8] ^ drain_tag[4] ^ drain_tag[0];
     drain_issue = drain_request & ~group_busy[drain_group];
   end
 
+  // Count passes of the oldest beat. The reset sets the issued flag, which
+  // zeroes the count a cycle later, so the count and event flops need no reset.
+  always_ff @(posedge clk_core) begin
+    if (!rst_core_n) begin
+      oldest_issued_q <= 1'b1;
+    end else begin
+      oldest_issued_q <= issue_select[0];
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    pass_event_q <= |issue_select[WINDOW-1:1];
+    pass_count_q <= pass_total;
+  end
+
   // Beats and drain reads never meet in the window
   issue_exclusive: assert property (@(posedge clk_core) disable iff (!rst_core_n) !(drain_request && (|window_valid)));
 
