Test of the metal-only stage, not a change of function of the block: STATUS bit 7 reads
the OR of the two halt causes. make metal-change METAL_PATCHES=eco/metal_test_status.patch

--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -126,7 +126,7 @@
       read_value = ID_VALUE;
     end
     if (frame_index == INDEX_STATUS) begin
-      read_value = {25'd0, halt_overflow_sync, halt_reject_sync, idle_sync, halted_sync, configured_sync, shadow_valid, pending};
+      read_value = {24'd0, halt_overflow_sync | halt_reject_sync, halt_overflow_sync, halt_reject_sync, idle_sync, halted_sync, configured_sync, shadow_valid, pending};
     end
     if (frame_index == INDEX_K) begin
       read_value = {28'd0, working.k};
