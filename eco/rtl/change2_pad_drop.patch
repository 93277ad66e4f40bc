--- a/rtl/xab_pulse_sync.sv
+++ b/rtl/xab_pulse_sync.sv
@@ -1,6 +1,8 @@
 // Toggle pulse synchronizer
 
-module xab_pulse_sync (
+module xab_pulse_sync #(
+  parameter bit HANDSHAKE = 1'b0
+) (
   input  logic source_clk,
   input  logic source_rst_n,
   input  logic source_pulse,
@@ -12,13 +14,41 @@
   logic toggle_q;
   logic toggle_sync;
   logic toggle_seen_q;
+  logic flip;
+
+  // With the handshake, a pulse waits in a pending flop until the last flip has
+  // come back, so that pulses in consecutive cycles merge into one event
+  // instead of cancelling each other in the destination's stages.
+  if (HANDSHAKE) begin : g_handshake
+    logic pending_q;
+    logic toggle_back;
+
+    xab_sync_bit u_back_sync (
+      .clk(source_clk),
+      .rst_n(source_rst_n),
+      .d(toggle_sync),
+      .q(toggle_back)
+    );
+
+    assign flip = pending_q & (toggle_back == toggle_q);
+
+    always_ff @(posedge source_clk) begin
+      if (!source_rst_n) begin
+        pending_q <= 1'b0;
+      end else begin
+        pending_q <= source_pulse | (pending_q & !flip);
+      end
+    end
+  end else begin : g_direct
+    assign flip = source_pulse;
+  end
 
   // Flip on each source pulse
   always_ff @(posedge source_clk) begin
     if (!source_rst_n) begin
       toggle_q <= 1'b0;
     end else begin
-      toggle_q <= toggle_q ^ source_pulse;
+      toggle_q <= toggle_q ^ flip;
     end
   end
 
--- a/rtl/xab_tile.sv
+++ b/rtl/xab_tile.sv
@@ -60,6 +60,8 @@
   logic [1:0]    phase_fabric;
   logic          done_pulse;
   logic          done_event;
+  logic          pad_drop;
+  logic          pad_drop_event;
   logic [6:0]    config_enc_rows;
   logic [15:0]   config_qblocks;
   logic          send;
@@ -137,6 +139,7 @@
     .phase(phase_fabric),
     .core_up(core_up),
     .done_event(done_event),
+    .pad_drop_event(pad_drop_event),
     .send(send),
     .send_start(send_start),
     .bridge_idle(bridge_idle),
@@ -202,6 +205,17 @@
     .dest_pulse(done_event)
   );
 
+  // Padded rows can be dropped in every cycle, so a drop waits until the
+  // fabric has seen the previous flip. The resets are those of DONE.
+  xab_pulse_sync #(.HANDSHAKE(1'b1)) u_pad_drop_sync (
+    .source_clk(clk_core),
+    .source_rst_n(fabric_up),
+    .source_pulse(pad_drop),
+    .dest_clk(clk_fabric),
+    .dest_rst_n(rst_fabric_n),
+    .dest_pulse(pad_drop_event)
+  );
+
   // Run control
   xab_tile_control u_control (
     .clk(clk_core),
@@ -260,7 +274,8 @@
     .in_credit(in_credit),
     .row_valid(row_valid),
     .drain_start(drain_start),
-    .slice_idle(slice_idle)
+    .slice_idle(slice_idle),
+    .pad_drop(pad_drop)
   );
 
   // Slice 0, rows 4j+0
--- a/rtl/xab_tile_ingress.sv
+++ b/rtl/xab_tile_ingress.sv
@@ -34,7 +34,8 @@
   input  logic [3:0]    in_credit,
   output logic [63:0]   row_valid,
   output logic [3:0]    drain_start,
-  input  logic [3:0]    slice_idle
+  input  logic [3:0]    slice_idle,
+  output logic          pad_drop
 );
 
   localparam logic [3:0] CREDITS_FULL = 4'(SLICE_CREDITS);
@@ -99,6 +100,9 @@
     end
   end
 
+  // A taken beat with a quarter left unsent has dropped a padded row
+  assign pad_drop = take & !(&send);
+
   // Quarter registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/xab_tile_regs.sv
+++ b/rtl/xab_tile_regs.sv
@@ -21,6 +21,7 @@
   input  logic [1:0]  phase,
   input  logic        core_up,
   input  logic        done_event,
+  input  logic        pad_drop_event,
 
   output logic        send,
   output logic        send_start,
@@ -57,8 +58,10 @@
   logic [15:0] qblocks_next;
   logic        done_q;
   logic        error_q;
+  logic        pad_drop_q;
   logic        done_next;
   logic        error_next;
+  logic        pad_drop_next;
   logic        error_event;
   logic        start_skipped;
   logic [1:0]  status_phase;
@@ -81,6 +84,7 @@
   assign error_event = (state_q == STATE_WAIT) & core_up & bridge_complete & command_write_q & response_reject;
   assign done_next = done_event | (done_q & !(status_write & ahb_hwdata[8]));
   assign error_next = error_event | (error_q & !(status_write & ahb_hwdata[9]));
+  assign pad_drop_next = pad_drop_event | (pad_drop_q & !(status_write & ahb_hwdata[10]));
 
   // Show idle while the core reset copy is low
   assign status_phase = core_up ? phase : PHASE_IDLE;
@@ -90,7 +94,7 @@
     case (offset)
       REG_ID: read_value = ID_VALUE;
       REG_CONFIG: read_value = {qblocks_next, 9'd0, enc_rows_next};
-      REG_STATUS: read_value = {22'd0, error_next, done_next, 5'd0, !core_up, status_phase};
+      REG_STATUS: read_value = {21'd0, pad_drop_next, error_next, done_next, 5'd0, !core_up, status_phase};
       default: read_value = '0;
     endcase
   end
@@ -172,11 +176,13 @@
       qblocks_q <= '0;
       done_q <= 1'b0;
       error_q <= 1'b0;
+      pad_drop_q <= 1'b0;
     end else begin
       enc_rows_q <= enc_rows_next;
       qblocks_q <= qblocks_next;
       done_q <= done_next;
       error_q <= error_next;
+      pad_drop_q <= pad_drop_next;
     end
   end
 
