Test of the metal-only stage's timing stop, not a change of function of the block: the host bus
stage 1 gate stays open a cycle longer, which puts a gate on its enable path from hbi_valid.
make metal-change METAL_PATCHES=eco/metal_test_timing.patch must stop on that path.

--- a/rtl/host_bus_pipe.sv
+++ b/rtl/host_bus_pipe.sv
@@ -35,7 +35,7 @@
   // stage 1
   clock_gate u_stage1_gate (
     .clk        (clk),
-    .enable     (hbi_valid),
+    .enable     (hbi_valid | stage1_valid),
     .test_enable(scan_en),
     .gated_clk  (stage1_clk)
   );
