diff --git a/rtl/balclutha_npu.sv b/rtl/balclutha_npu.sv
index c30ccb5..544fcee 100644
--- a/rtl/balclutha_npu.sv
+++ b/rtl/balclutha_npu.sv
@@ -107,6 +107,7 @@ module balclutha_npu #(
   logic         frame_done;
   logic [31:0]  frame_cycles;
   logic         map_error;
+  logic         map_overrun;
   logic         ctrl_enable;
   logic         clear_request;
   logic         take_ready;
@@ -143,6 +144,7 @@ module balclutha_npu #(
     .take_ready     (take_ready),
     .frame_take     (frame_take),
     .map_error      (map_error),
+    .map_overrun    (map_overrun),
     .desc_error     (desc_error),
     .hidden_written (hidden_written),
     .map_seen       (map_seen),
@@ -183,6 +185,7 @@ module balclutha_npu #(
     .frame_lock      (frame_lock),
     .window_busy     (window_busy),
     .map_error       (map_error),
+    .map_overrun     (map_overrun),
     .map_we          (unpack_we),
     .map_buffer      (unpack_buffer),
     .map_addr        (unpack_addr),
diff --git a/rtl/npu_regs.sv b/rtl/npu_regs.sv
index e37e0a9..5d7412e 100644
--- a/rtl/npu_regs.sv
+++ b/rtl/npu_regs.sv
@@ -19,6 +19,7 @@ module npu_regs #(
   input  logic         take_ready,
   input  logic         frame_take,
   input  logic         map_error,
+  input  logic         map_overrun,
   input  logic         desc_error,
   input  logic         hidden_written,
   input  logic         map_seen,
@@ -75,8 +76,8 @@ module npu_regs #(
   logic        clear_write;
   logic        clear_taken;
   logic        hidden_valid_q;
-  logic [2:0]  irq_status_q;
-  logic [2:0]  irq_enable_q;
+  logic [3:0]  irq_status_q;
+  logic [3:0]  irq_enable_q;
   logic        irq_q;
   logic [31:0] frame_count_q;
   logic [31:0] frame_cycles_q;
@@ -124,7 +125,7 @@ module npu_regs #(
 
   // CLOCK GATES
   assign regs_enable = rst | access_valid | stage_valid_q | (|wmem_ce_q) | read_pending_q | response_valid_q |
-                       take_ready | map_error | desc_error | hidden_written | frame_done;
+                       take_ready | map_error | map_overrun | desc_error | hidden_written | frame_done;
   assign staging_enable = rst | staging_write;
 
   npu_clock_gate u_regs_gate (
@@ -173,8 +174,8 @@ module npu_regs #(
   assign window_busy = (|wmem_ce_q) | read_pending_q;
 
   // CONTROL AND INTERRUPT
-  logic [2:0] irq_status_d;
-  logic [2:0] irq_enable_d;
+  logic [3:0] irq_status_d;
+  logic [3:0] irq_enable_d;
   logic       ctrl_write;
   logic       irq_status_write;
   logic       irq_enable_write;
@@ -189,12 +190,12 @@ module npu_regs #(
   always_comb begin
     irq_status_d = irq_status_q;
     if (irq_status_write) begin
-      irq_status_d = irq_status_q & ~stage_wdata_q[2:0];
+      irq_status_d = irq_status_q & ~stage_wdata_q[3:0];
     end
-    irq_status_d = irq_status_d | {desc_error, map_error, frame_done};
+    irq_status_d = irq_status_d | {map_overrun, desc_error, map_error, frame_done};
     irq_enable_d = irq_enable_q;
     if (irq_enable_write) begin
-      irq_enable_d = stage_wdata_q[2:0];
+      irq_enable_d = stage_wdata_q[3:0];
     end
   end
 
@@ -298,8 +299,8 @@ module npu_regs #(
       3'd1: base_rdata = {8'd0, 8'd8, 8'd4, 8'(COLUMNS)};
       3'd2: base_rdata = {30'd0, clear_pending_q, enable_q};
       3'd3: base_rdata = {29'd0, hidden_valid_q, map_seen & ~clear_pending_q, frame_lock};
-      3'd4: base_rdata = {29'd0, irq_status_q};
-      3'd5: base_rdata = {29'd0, irq_enable_q};
+      3'd4: base_rdata = {28'd0, irq_status_q};
+      3'd5: base_rdata = {28'd0, irq_enable_q};
       3'd6: base_rdata = frame_count_q;
       default: base_rdata = frame_cycles_q;
     endcase
diff --git a/rtl/npu_unpack.sv b/rtl/npu_unpack.sv
index e2e0c55..668757e 100644
--- a/rtl/npu_unpack.sv
+++ b/rtl/npu_unpack.sv
@@ -15,6 +15,7 @@ module npu_unpack (
   input  logic         frame_lock,
   input  logic         window_busy,
   output logic         map_error,
+  output logic         map_overrun,
 
   output logic         map_we,
   output logic [1:0]   map_buffer,
@@ -37,6 +38,7 @@ module npu_unpack (
   logic         unpack_clk;
   logic         unpack_enable;
   logic         valid_seen_q;
+  logic         final_beat;
 
   // STREAM STATE
   logic         ready_q;
@@ -45,6 +47,8 @@ module npu_unpack (
   logic         keep_q;            // ENABLE sample for the final beat
   logic [63:0]  low_half_q;
   logic         map_error_q;
+  logic         hold_q;            // hold decision of the cycle before
+  logic         map_overrun_q;     // held cycle
 
   // WRITE STAGE
   logic         write_valid_q;
@@ -69,8 +73,10 @@ module npu_unpack (
     valid_seen_q <= map_tvalid;
   end
 
+  // The unit stays clocked while the 384th beat waits, so that the hold flag follows the lock
+  // through a pause in the stream.
   assign unpack_enable = rst | valid_seen_q | ready_q | write_valid_q | map_error_q |
-                         start_pending_q | frame_start_q;
+                         start_pending_q | frame_start_q | final_beat;
 
   npu_clock_gate u_unpack_gate (
     .clk         (clk),
@@ -81,7 +87,6 @@ module npu_unpack (
 
   // BEAT ACCOUNTING
   logic       accept;
-  logic       final_beat;
   logic       early_last;
   logic       missing_last;
   logic       final_ready;
@@ -126,6 +131,8 @@ module npu_unpack (
       resync_q <= 1'b0;
       keep_q <= 1'b0;
       map_error_q <= 1'b0;
+      hold_q <= 1'b0;
+      map_overrun_q <= 1'b0;
     end else begin
       ready_q <= ready_d;
       beat_q <= beat_d;
@@ -134,11 +141,14 @@ module npu_unpack (
         keep_q <= ctrl_enable;
       end
       map_error_q <= early_last | missing_last;
+      hold_q <= hold_final;
+      map_overrun_q <= map_tvalid & hold_q;
     end
   end
 
   assign map_tready = ready_q;
   assign map_error = map_error_q;
+  assign map_overrun = map_overrun_q;
 
   // MAP WORDS
   always_ff @(posedge unpack_clk) begin
