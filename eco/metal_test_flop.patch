Test of the metal-only stage's flop mapping, not a change of function of the block: a late
piece is taken one cycle later into the scoreboard's overflow, through a new flop behind the
scoreboard's clock gate. make metal-change METAL_PATCHES=eco/metal_test_flop.patch

--- a/rtl/retire_scoreboard.sv
+++ b/rtl/retire_scoreboard.sv
@@ -137,6 +137,7 @@
   logic record_push;
   logic [63:0] record_word;
   logic [63:0] record_head;
+  logic late_issue_seen;
   logic record_empty;
   logic record_full;
   logic [2:0] record_count;
@@ -202,10 +203,14 @@
   assign late_issue = issue_seen & closed[issue_seen_slot];
 
   always_ff @(posedge gated_clk) begin
+    late_issue_seen <= late_issue;
+  end
+
+  always_ff @(posedge gated_clk) begin
     if (core_reset) begin
       overflow <= 1'b0;
     end else begin
-      overflow <= member_overflow | late_issue;
+      overflow <= member_overflow | late_issue_seen;
     end
   end
 
