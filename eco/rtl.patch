diff -ruN a/rtl/desc_queue.sv b/rtl/desc_queue.sv
--- a/rtl/desc_queue.sv
+++ b/rtl/desc_queue.sv
@@ -28,6 +28,8 @@
   input  logic                                     overflow,
   input  logic                                     piece_behind,
   output logic                                     halt,
+  output logic                                     halt_reject,
+  output logic                                     halt_overflow,
   output logic                                     reject,
   output logic [63:0]                              reject_record,
 
@@ -171,11 +173,20 @@
   always_ff @(posedge gated_clk) begin
     if (core_reset) begin
       halt <= 1'b0;
+      halt_reject <= 1'b0;
+      halt_overflow <= 1'b0;
       armed <= 1'b0;
       arm <= 1'b0;
       reject <= 1'b0;
     end else begin
       halt <= (halt | refuse | overflow | piece_behind) & ~copy_done;
+      if (!halt) begin
+        halt_reject <= refuse & ~copy_done;
+        halt_overflow <= (overflow | piece_behind) & ~copy_done;
+      end else if (copy_done) begin
+        halt_reject <= 1'b0;
+        halt_overflow <= 1'b0;
+      end
       armed <= (armed | take) & ~copy_done;
       arm <= take & ~armed;
       reject <= refuse;
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -24,7 +24,9 @@
   // core status, unsynchronized
   input  logic        configured,
   input  logic        halted,
-  input  logic        idle
+  input  logic        idle,
+  input  logic        halt_reject,
+  input  logic        halt_overflow
 );
 
   localparam logic [1:0] OP_WRITE = 2'd1;
@@ -38,13 +40,15 @@
   localparam int COEF_FIRST = 'h04;
   localparam int BASE_FIRST = 'h10;
 
-  localparam logic [31:0] ID_VALUE = 32'h0ECE0001;
+  localparam logic [31:0] ID_VALUE = 32'h0ECE0002;
   localparam logic [3:0] K_RESET = 4'd8;
 
   logic request_sync;
   logic configured_sync;
   logic halted_sync;
   logic idle_sync;
+  logic halt_reject_sync;
+  logic halt_overflow_sync;
 
   logic [1:0] frame_op;
   logic [5:0] frame_node;
@@ -92,6 +96,18 @@
     .q  (idle_sync)
   );
 
+  sync_cell u_halt_reject_sync (
+    .clk(clk_ring),
+    .d  (halt_reject),
+    .q  (halt_reject_sync)
+  );
+
+  sync_cell u_halt_overflow_sync (
+    .clk(clk_ring),
+    .d  (halt_overflow),
+    .q  (halt_overflow_sync)
+  );
+
   // frame decode
   assign frame_op = ring_in_data[47:46];
   assign frame_node = ring_in_data[45:40];
@@ -110,7 +126,7 @@
       read_value = ID_VALUE;
     end
     if (frame_index == INDEX_STATUS) begin
-      read_value = {27'd0, idle_sync, halted_sync, configured_sync, shadow_valid, pending};
+      read_value = {25'd0, halt_overflow_sync, halt_reject_sync, idle_sync, halted_sync, configured_sync, shadow_valid, pending};
     end
     if (frame_index == INDEX_K) begin
       read_value = {28'd0, working.k};
diff -ruN a/rtl/riobamba_ece.sv b/rtl/riobamba_ece.sv
--- a/rtl/riobamba_ece.sv
+++ b/rtl/riobamba_ece.sv
@@ -127,10 +127,14 @@
   logic status_configured;
   logic status_halted;
   logic status_idle;
+  logic status_halt_reject;
+  logic status_halt_overflow;
 
   // descriptor table and window
   logic queue_idle;
   logic halt;
+  logic halt_reject;
+  logic halt_overflow;
   logic overflow;
   logic reject;
   logic [63:0] reject_record;
@@ -282,7 +286,9 @@
     .ack            (ack),
     .configured     (status_configured),
     .halted         (status_halted),
-    .idle           (status_idle)
+    .idle           (status_idle),
+    .halt_reject    (status_halt_reject),
+    .halt_overflow  (status_halt_overflow)
   );
 
   config_sync u_config_sync (
@@ -307,10 +313,14 @@
       status_configured <= 1'b0;
       status_halted <= 1'b0;
       status_idle <= 1'b0;
+      status_halt_reject <= 1'b0;
+      status_halt_overflow <= 1'b0;
     end else begin
       status_configured <= cfg_valid;
       status_halted <= halt;
       status_idle <= core_idle;
+      status_halt_reject <= halt_reject;
+      status_halt_overflow <= halt_overflow;
     end
   end
 
@@ -335,6 +345,8 @@
     .overflow         (overflow),
     .piece_behind     (piece_behind),
     .halt             (halt),
+    .halt_reject      (halt_reject),
+    .halt_overflow    (halt_overflow),
     .reject           (reject),
     .reject_record    (reject_record),
     .entry_valid      (entry_valid),
