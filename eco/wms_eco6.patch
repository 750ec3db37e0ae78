diff -ru a/rtl/wms_apb.sv b/rtl/wms_apb.sv
--- a/rtl/wms_apb.sv
+++ b/rtl/wms_apb.sv
@@ -250,9 +250,12 @@
 
   // clk side copy
   // The APB domain's reset as the core sees it: apb_running passes two flip-flops, the second holding
-  // its inverse. apb_in_reset rises within two clk edges after presetn falls, well before prst first
-  // acts, and falls two clk edges after prst ends, so the request synchronizer is held clear whenever
-  // the APB reset may change the transfer word, and from power-up until that reset has acted.
+  // its inverse. apb_in_reset rises within two clk edges after presetn falls and again after prst rises,
+  // one pclk edge before prst first acts, and falls two clk edges after prst ends. While it is high the
+  // core takes no request and raises no acknowledge, so no request is taken while an APB reset may
+  // change the transfer word, nor from power-up until that reset has acted. It clears nothing, so a
+  // presetn pulse that the APB domain never samples only holds off a take, and a request that the core
+  // has acknowledged stays acknowledged until the APB side drops it.
   logic apb_running_sync;
   logic apb_in_reset;
 
@@ -261,22 +264,21 @@
     apb_in_reset <= !apb_running_sync;
   end
 
-  // The handshake belongs to the transfer: the core reset does not clear it, so a request that the core
-  // acknowledged before a core reset is not taken again after it. The core takes no request while in
-  // reset; the acknowledge follows the synchronized request.
+  // The handshake belongs to the transfer: neither reset clears it, so a request that the core
+  // acknowledged is not taken again. The acknowledge follows the synchronized request.
   wms_sync u_req_sync (
     .clk (clk),
-    .rst (apb_in_reset),
+    .rst (1'b0),
     .d   (xfer_req),
     .q   (xfer_req_sync)
   );
 
   logic xfer_take;
 
-  assign xfer_take = xfer_req_sync && !xfer_ack && !rst;
+  assign xfer_take = xfer_req_sync && !xfer_ack && !rst && !apb_in_reset;
 
   always_ff @(posedge clk) begin
-    xfer_ack <= xfer_req_sync && (xfer_ack || !rst);
+    xfer_ack <= xfer_req_sync && (xfer_ack || (!rst && !apb_in_reset));
   end
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/wms_clkctl.sv b/rtl/wms_clkctl.sv
--- a/rtl/wms_clkctl.sv
+++ b/rtl/wms_clkctl.sv
@@ -43,8 +43,9 @@
   assign prst = test_mode ? !presetn : !presetn_sync;
 
   // The APB domain is running while presetn is high and its synchronized reset has ended. The level
-  // falls as presetn falls, two pclk edges before prst first acts, and rises with the edge at which
-  // prst ends; presetn here is a reset that gates the core's synchronizer of this level.
+  // falls as presetn falls, two pclk edges before prst first acts, falls again as prst rises if a short
+  // pulse has ended by then, and rises with the edge at which prst ends; presetn here is a reset that
+  // gates the core's synchronizer of this level.
   assign apb_running = presetn & !prst;
 
   // branch enables
