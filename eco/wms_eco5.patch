diff -ru a/rtl/wms.sv b/rtl/wms.sv
--- a/rtl/wms.sv
+++ b/rtl/wms.sv
@@ -47,6 +47,7 @@
   // resets and clock branches
   logic rst;
   logic prst;
+  logic apb_running;
   logic clk_fit;
   logic clk_search;
   logic clk_mem;
@@ -181,6 +182,7 @@
     .scan_en     (scan_en),
     .rst         (rst),
     .prst        (prst),
+    .apb_running (apb_running),
     .job_wake    (job_valid),
     .fill_wake   (fill_valid),
     .src_wake    (src_valid),
@@ -197,6 +199,7 @@
   wms_apb u_apb (
     .pclk           (pclk),
     .prst           (prst),
+    .apb_running    (apb_running),
     .psel           (psel),
     .penable        (penable),
     .pwrite         (pwrite),
diff -ru a/rtl/wms_apb.sv b/rtl/wms_apb.sv
--- a/rtl/wms_apb.sv
+++ b/rtl/wms_apb.sv
@@ -1,6 +1,7 @@
 module wms_apb (
   input  logic        pclk,
   input  logic        prst,
+  input  logic        apb_running,
   input  logic        psel,
   input  logic        penable,
   input  logic        pwrite,
@@ -248,27 +249,53 @@
   end
 
   // clk side copy
+  // The APB domain's reset as the core sees it: apb_running passes two flip-flops, the second holding
+  // its inverse. apb_in_reset rises within two clk edges after presetn falls, well before prst first
+  // acts, and falls two clk edges after prst ends, so the request synchronizer is held clear whenever
+  // the APB reset may change the transfer word, and from power-up until that reset has acted.
+  logic apb_running_sync;
+  logic apb_in_reset;
+
+  always_ff @(posedge clk) begin
+    apb_running_sync <= apb_running;
+    apb_in_reset <= !apb_running_sync;
+  end
+
+  // The handshake belongs to the transfer: the core reset does not clear it, so a request that the core
+  // acknowledged before a core reset is not taken again after it. The core takes no request while in
+  // reset; the acknowledge follows the synchronized request.
   wms_sync u_req_sync (
     .clk (clk),
-    .rst (rst),
+    .rst (apb_in_reset),
     .d   (xfer_req),
     .q   (xfer_req_sync)
   );
 
+  logic xfer_take;
+
+  assign xfer_take = xfer_req_sync && !xfer_ack && !rst;
+
+  always_ff @(posedge clk) begin
+    xfer_ack <= xfer_req_sync && (xfer_ack || !rst);
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      xfer_ack <= 1'b0;
       config_needed <= 1'b1;
       cfg_steps <= STEPS_RESET;
       cfg_init_step <= INIT_STEP_RESET;
-      core_hold <= '0;
-    end else if (xfer_req_sync && !xfer_ack) begin
-      xfer_ack <= 1'b1;
+    end else if (xfer_take && xfer_op == OP_CONFIG) begin
+      cfg_steps <= xfer_config[2:0];
+      cfg_init_step <= xfer_config[16:3];
+      config_needed <= 1'b0;
+    end
+  end
+
+  // core_hold has no reset: it is loaded only when the core takes a read
+  always_ff @(posedge clk) begin
+    if (xfer_take) begin
       case (xfer_op)
         OP_CONFIG: begin
-          cfg_steps <= xfer_config[2:0];
-          cfg_init_step <= xfer_config[16:3];
-          config_needed <= 1'b0;
         end
         OP_STATUS: begin
           core_hold <= stat_status;
@@ -277,11 +304,22 @@
           core_hold <= stat_jobs_done;
         end
       endcase
-    end else if (!xfer_req_sync && xfer_ack) begin
-      xfer_ack <= 1'b0;
     end
   end
 
+  // core_hold changes only when the core takes a read, and the core takes one only while the APB side
+  // sees no acknowledge, so the word is steady from the acknowledge until the APB side has taken it
+  core_hold_steady: assert property (@(posedge clk) disable iff (apb_in_reset !== 1'b0)
+    !xfer_take && !$isunknown(core_hold) |=> $stable(core_hold));
+  take_after_release: assert property (@(posedge clk) disable iff (apb_in_reset !== 1'b0 || prst !== 1'b0)
+    !xfer_take || !xfer_ack_sync);
+
+  // the transfer word is steady from the clk edge before the core takes it to the clk edge after
+  transfer_word_before: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    xfer_take |-> $stable({xfer_op, xfer_config}));
+  transfer_word_after: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    $past(xfer_take) |-> $stable({xfer_op, xfer_config}));
+
   assign cfg_ready = !config_needed;
 
 endmodule
diff -ru a/rtl/wms_clkctl.sv b/rtl/wms_clkctl.sv
--- a/rtl/wms_clkctl.sv
+++ b/rtl/wms_clkctl.sv
@@ -7,6 +7,7 @@
   input  logic scan_en,
   output logic rst,
   output logic prst,
+  output logic apb_running,
   input  logic job_wake,
   input  logic fill_wake,
   input  logic src_wake,
@@ -41,6 +42,11 @@
   assign rst = test_mode ? !rst_n : !rst_n_sync;
   assign prst = test_mode ? !presetn : !presetn_sync;
 
+  // The APB domain is running while presetn is high and its synchronized reset has ended. The level
+  // falls as presetn falls, two pclk edges before prst first acts, and rises with the edge at which
+  // prst ends; presetn here is a reset that gates the core's synchronizer of this level.
+  assign apb_running = presetn & !prst;
+
   // branch enables
   // Each enable is held on during reset so that synchronous resets reach the gated flops; the gates
   // below also take the reset directly.
diff -ru a/rtl/wms_xbar.sv b/rtl/wms_xbar.sv
--- a/rtl/wms_xbar.sv
+++ b/rtl/wms_xbar.sv
@@ -86,7 +86,11 @@
   end
 
   // bank latency
-  bank_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0) hin_valid == $past(rd_valid, 4));
+  // A row issued at an edge comes out four edges later unless a reset acts at one of them, since the
+  // reset clears the issue stages while $past keeps the samples taken before it.
+  bank_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    hin_valid == ($past(rd_valid, 4) && $past(rst, 1) === 1'b0 && $past(rst, 2) === 1'b0
+                  && $past(rst, 3) === 1'b0 && $past(rst, 4) === 1'b0));
 
   // held fields
   always_ff @(posedge clk) begin
