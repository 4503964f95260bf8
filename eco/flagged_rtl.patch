STATUS bit 7 FLAGGED and ID 0x0ECE0003, the metal-only change of release 1.8 (interface
specification, sections Flagged records and Register ring). make metal-change applies it to a copy of rtl/.

--- a/rtl/retire_scoreboard.sv
+++ b/rtl/retire_scoreboard.sv
@@ -62,6 +62,7 @@
   output logic                 rec_valid,
   input  logic                 rec_ready,
   output logic [63:0]          rec_data,
+  output logic                 flagged,
 
   output logic                 scoreboard_idle
 );
@@ -135,6 +136,7 @@
   logic [63:0] hold_record;
   logic record_room;
   logic record_push;
+  logic record_flagged;
   logic [63:0] record_word;
   logic [63:0] record_head;
   logic record_empty;
@@ -490,6 +492,18 @@
   end
 
   assign record_push = (hold_valid & record_room) | release_head;
+  assign record_flagged = record_push & (record_word[55:48] != 8'd0);
+
+  // summary of the flags since the last copy; a record posted with copy_done still sets it
+  always_ff @(posedge gated_clk) begin
+    if (core_reset) begin
+      flagged <= 1'b0;
+    end else if (record_flagged) begin
+      flagged <= 1'b1;
+    end else if (copy_done) begin
+      flagged <= 1'b0;
+    end
+  end
 
   sync_fifo #(
     .WIDTH (64),
@@ -542,6 +556,20 @@
         else $error("%m: write response for a slot that owes none");
     end
   end
+
+  // a flagged record sets FLAGGED, also in a cycle in which a copy completes
+  logic flagged_expected;
+
+  always_ff @(posedge clk) begin
+    flagged_expected <= !core_reset && record_flagged;
+  end
+
+  always_ff @(posedge clk) begin
+    if (flagged_expected && !core_reset) begin
+      assert (flagged)
+        else $error("%m: FLAGGED clear after a flagged record was posted");
+    end
+  end
 `endif
 
 endmodule
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -26,7 +26,8 @@
   input  logic        halted,
   input  logic        idle,
   input  logic        halt_reject,
-  input  logic        halt_overflow
+  input  logic        halt_overflow,
+  input  logic        flagged
 );
 
   localparam logic [1:0] OP_WRITE = 2'd1;
@@ -40,7 +41,7 @@
   localparam int COEF_FIRST = 'h04;
   localparam int BASE_FIRST = 'h10;
 
-  localparam logic [31:0] ID_VALUE = 32'h0ECE0002;
+  localparam logic [31:0] ID_VALUE = 32'h0ECE0003;
   localparam logic [3:0] K_RESET = 4'd8;
 
   logic request_sync;
@@ -49,6 +50,7 @@
   logic idle_sync;
   logic halt_reject_sync;
   logic halt_overflow_sync;
+  logic flagged_sync;
 
   logic [1:0] frame_op;
   logic [5:0] frame_node;
@@ -108,6 +110,12 @@
     .q  (halt_overflow_sync)
   );
 
+  sync_cell u_flagged_sync (
+    .clk(clk_ring),
+    .d  (flagged),
+    .q  (flagged_sync)
+  );
+
   // frame decode
   assign frame_op = ring_in_data[47:46];
   assign frame_node = ring_in_data[45:40];
@@ -126,7 +134,7 @@
       read_value = ID_VALUE;
     end
     if (frame_index == INDEX_STATUS) begin
-      read_value = {25'd0, halt_overflow_sync, halt_reject_sync, idle_sync, halted_sync, configured_sync, shadow_valid, pending};
+      read_value = {24'd0, flagged_sync, halt_overflow_sync, halt_reject_sync, idle_sync, halted_sync, configured_sync, shadow_valid, pending};
     end
     if (frame_index == INDEX_K) begin
       read_value = {28'd0, working.k};
--- a/rtl/riobamba_ece.sv
+++ b/rtl/riobamba_ece.sv
@@ -129,6 +129,7 @@
   logic status_idle;
   logic status_halt_reject;
   logic status_halt_overflow;
+  logic status_flagged;
 
   // descriptor table and window
   logic queue_idle;
@@ -288,7 +289,8 @@
     .halted         (status_halted),
     .idle           (status_idle),
     .halt_reject    (status_halt_reject),
-    .halt_overflow  (status_halt_overflow)
+    .halt_overflow  (status_halt_overflow),
+    .flagged        (status_flagged)
   );
 
   config_sync u_config_sync (
@@ -647,6 +649,7 @@
     .rec_valid        (rec_valid),
     .rec_ready        (rec_ready),
     .rec_data         (rec_data),
+    .flagged          (status_flagged),
     .scoreboard_idle  (scoreboard_idle)
   );
 
