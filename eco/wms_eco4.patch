diff -ruN a/rtl/wms.sv b/rtl/wms.sv
--- a/rtl/wms.sv
+++ b/rtl/wms.sv
@@ -73,6 +73,8 @@
   logic [31:0] stat_jobs_done;
   logic        fill_error;
   logic        src_error;
+  logic        tile_error_sel;
+  logic        source_bad;
   logic [1:0]  tile_full;
 
   // job queue to fit
@@ -274,9 +276,11 @@
     .fit_take      (fit_take),
     .tile_avail    (tile_avail),
     .tile_half     (tile_half),
+    .tile_error_sel(tile_error_sel),
     .tile_claim    (tile_claim),
     .tile_release  (tile_release),
     .src_loaded    (src_loaded),
+    .source_bad    (source_bad),
     .src_release   (src_release),
     .sh_in_valid   (sh_in_valid),
     .sh_in_tag     (sh_in_tag),
@@ -344,6 +348,7 @@
     .tile_release (tile_release),
     .tile_full    (tile_full),
     .fill_error   (fill_error),
+    .tile_error_sel (tile_error_sel),
     .busy         (refbuf_busy)
   );
 
@@ -421,6 +426,7 @@
     .src_loaded  (src_loaded),
     .src_release (src_release),
     .src_error   (src_error),
+    .source_bad  (source_bad),
     .busy        (srcbuf_busy)
   );
 
diff -ruN a/rtl/wms_apb.sv b/rtl/wms_apb.sv
--- a/rtl/wms_apb.sv
+++ b/rtl/wms_apb.sv
@@ -19,7 +19,7 @@
   input  logic [31:0] stat_jobs_done
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h574D_5301;
+  localparam logic [31:0] ID_VALUE = 32'h574D_5302;
   localparam logic [2:0] STEPS_RESET = 3'd4;
   localparam logic [13:0] INIT_STEP_RESET = 14'd64;
 
diff -ruN a/rtl/wms_ctrl.sv b/rtl/wms_ctrl.sv
--- a/rtl/wms_ctrl.sv
+++ b/rtl/wms_ctrl.sv
@@ -10,9 +10,11 @@
 
   input  logic               tile_avail,
   input  logic               tile_half,
+  input  logic               tile_error_sel,
   output logic               tile_claim,
   output logic               tile_release,
   input  logic               src_loaded,
+  input  logic               source_bad,
   output logic               src_release,
 
   output logic               sh_in_valid,
@@ -69,6 +71,8 @@
   // job held for the search
   logic [15:0]  job_tag;
   logic         job_malformed;
+  logic         job_tile_error;
+  logic         job_source_error;
   logic         job_no_fit;
   logic [2:0]   job_steps;
   logic [13:0]  job_init_step;
@@ -331,6 +335,8 @@
     if (take_job) begin
       job_tag <= fit_res.job.tag;
       job_malformed <= fit_res.job.malformed;
+      job_tile_error <= tile_error_sel;
+      job_source_error <= source_bad;
       job_no_fit <= fit_res.no_fit;
       job_steps <= fit_res.job.steps;
       job_init_step <= fit_res.job.init_step;
@@ -596,6 +602,8 @@
     res_word = '0;
     res_word[15:0] = job_tag;
     res_word[27] = job_malformed;
+    res_word[28] = job_tile_error;
+    res_word[29] = job_source_error;
     res_word[63:32] = 32'hFFFF_FFFF;
     if (!job_malformed) begin
       res_word[23:16] = scored;
diff -ruN a/rtl/wms_refbuf.sv b/rtl/wms_refbuf.sv
--- a/rtl/wms_refbuf.sv
+++ b/rtl/wms_refbuf.sv
@@ -20,6 +20,7 @@
   input  logic         tile_release,
   output logic [1:0]   tile_full,
   output logic         fill_error,
+  output logic         tile_error_sel,
   output logic         busy
 );
 
@@ -142,6 +143,37 @@
     end
   end
 
+  // per-half framing flags: a fill beat of half h whose fill_last disagrees with beat 1023 sets
+  // tile_error[h]; the release of half h clears it. The controller takes the flag of the half it
+  // claims with the job. The claim pointer is held twice: tile_select steps with use_half and
+  // selects the flag, so that in the metal-only ECO the select is a register of its own beside the
+  // flags instead of more loads on use_half's net (specification, section Metal-only ECO).
+  logic [1:0] tile_error;
+  logic       fill_mismatch;
+  logic       tile_select;
+
+  assign fill_mismatch = fill_beat & (fill_word_last != (fill_beat_index == 10'd1023));
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      tile_error <= '0;
+      tile_select <= 1'b0;
+    end else begin
+      for (int h = 0; h < 2; h++) begin
+        if (tile_release & (release_half == 1'(h))) begin
+          tile_error[h] <= 1'b0;
+        end else if (fill_mismatch & (fill_beat_half == 1'(h))) begin
+          tile_error[h] <= 1'b1;
+        end
+      end
+      if (tile_claim) begin
+        tile_select <= !tile_select;
+      end
+    end
+  end
+
+  assign tile_error_sel = tile_error[tile_select];
+
   assign tile_full[0] = (half_state[0] == HALF_FULL) | (half_state[0] == HALF_CLAIMED);
   assign tile_full[1] = (half_state[1] == HALF_FULL) | (half_state[1] == HALF_CLAIMED);
 
@@ -232,6 +264,8 @@
         else $error("wms_refbuf: claim without a full half");
       assert (!tile_release || (half_state[release_half] == HALF_CLAIMED) || (tile_claim && (use_half == release_half)))
         else $error("wms_refbuf: release of a half that is not claimed");
+      assert (tile_select == use_half)
+        else $error("wms_refbuf: the flag select differs from the claim pointer");
     end
   end
 
diff -ruN a/rtl/wms_srcbuf.sv b/rtl/wms_srcbuf.sv
--- a/rtl/wms_srcbuf.sv
+++ b/rtl/wms_srcbuf.sv
@@ -17,6 +17,7 @@
   output logic         src_loaded,
   input  logic         src_release,
   output logic         src_error,
+  output logic         source_bad,
   output logic         busy
 );
 
@@ -159,6 +160,19 @@
     end
   end
 
+  // framing flag of the loaded source: set by a beat whose src_last disagrees with the final beat,
+  // cleared by src_release. No beat arrives between a release and the next load's first beat, so
+  // the value that the controller takes with a job is that of the job's own load.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      source_bad <= 1'b0;
+    end else if (src_release) begin
+      source_bad <= 1'b0;
+    end else if (src_beat & (src_word_last != src_word_final)) begin
+      source_bad <= 1'b1;
+    end
+  end
+
   // read request
   logic       read_macro;
   logic [7:0] read_address;
