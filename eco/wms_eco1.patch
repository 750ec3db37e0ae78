diff -ruN a/rtl/wms_apb.sv b/rtl/wms_apb.sv
--- a/rtl/wms_apb.sv	2026-12-21 18:07:28.220453521 +0000
+++ b/rtl/wms_apb.sv	2026-12-21 18:07:49.382036627 +0000
@@ -119,7 +119,9 @@
       hs_state <= HS_RELEASE;
       xfer_req <= 1'b0;
       xfer_op <= OP_CONFIG;
-      xfer_config <= '0;
+      // the registers' reset values, so that a request that the core still holds after this reset
+      // brings it the same settings as the register set
+      xfer_config <= {INIT_STEP_RESET, STEPS_RESET};
     end else begin
       case (hs_state)
         HS_IDLE: begin
diff -ruN a/rtl/wms_clkctl.sv b/rtl/wms_clkctl.sv
--- a/rtl/wms_clkctl.sv	2026-12-21 18:07:28.220517276 +0000
+++ b/rtl/wms_clkctl.sv	2026-12-21 18:07:49.381571821 +0000
@@ -42,7 +42,8 @@
   assign prst = test_mode ? !presetn : !presetn_sync;
 
   // branch enables
-  // Each enable is held on during reset so that synchronous resets reach the gated flops.
+  // Each enable is held on during reset so that synchronous resets reach the gated flops; the gates
+  // below also take the reset directly.
   // A port's valid turns its branches on at the next edge, so ready can rise two cycles
   // after valid.
   logic fit_en;
@@ -60,23 +61,26 @@
   assign mem_on = mem_en & !rst;
 
   // root clock gates
+  // The synchronized reset also opens each gate directly, so that the edge which ends a reset of one
+  // cycle reaches the gated flip-flops while the reset is still high; the registered enables turn on
+  // only at that edge.
   wms_icg u_icg_fit (
     .clk     (clk),
-    .en      (fit_en | test_mode),
+    .en      (fit_en | rst | test_mode),
     .test_en (scan_en),
     .gclk    (clk_fit)
   );
 
   wms_icg u_icg_search (
     .clk     (clk),
-    .en      (search_en | test_mode),
+    .en      (search_en | rst | test_mode),
     .test_en (scan_en),
     .gclk    (clk_search)
   );
 
   wms_icg u_icg_mem (
     .clk     (clk),
-    .en      (mem_en | test_mode),
+    .en      (mem_en | rst | test_mode),
     .test_en (scan_en),
     .gclk    (clk_mem)
   );
