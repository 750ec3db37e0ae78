diff -ruN a/rtl/wms_apb.sv b/rtl/wms_apb.sv
--- a/rtl/wms_apb.sv
+++ b/rtl/wms_apb.sv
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
--- a/rtl/wms_clkctl.sv
+++ b/rtl/wms_clkctl.sv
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
diff -ruN a/tb/wms_tb.sv b/tb/wms_tb.sv
--- a/tb/wms_tb.sv
+++ b/tb/wms_tb.sv
@@ -170,6 +170,7 @@
   int          expect_q [$];
   int          cfg_steps_now;
   int          cfg_init_now;
+  bit          settings_open;
   logic [31:0] rng_state [4];
   bit          res_hold;
   bit          res_taken;
@@ -184,7 +185,6 @@
   bit          core_quiet;
   bit          stall_seen;
   logic [255:0] stall_data;
-  bit          prev_rst_high;
   int          prst_low_edges;
   int          prst_high_edges;
   int          prst_last_low;
@@ -401,7 +401,7 @@
       check_wake(PORT_JOB, wake, waits);
       if (k == 0) begin
         expect_q.push_back(j);
-        if (job_steps[j] != cfg_steps_now || job_init[j] != cfg_init_now) begin
+        if (!settings_open && (job_steps[j] != cfg_steps_now || job_init[j] != cfg_init_now)) begin
           report_error($sformatf("job %0d vectors assume STEPS %0d INIT_STEP %0d, the bench set %0d and %0d", j,
                                  job_steps[j], job_init[j], cfg_steps_now, cfg_init_now));
         end
@@ -662,8 +662,8 @@
   endtask
 
   // resets
-  task automatic core_reset_assert();
-    @(negedge clk);
+  // from a falling edge of clk
+  task automatic core_reset_fall();
     rst_n = 1'b0;
     rst_fall_time = $realtime;
     expect_q.delete();
@@ -677,6 +677,11 @@
     jobs_since_reset = 0;
   endtask
 
+  task automatic core_reset_assert();
+    @(negedge clk);
+    core_reset_fall();
+  endtask
+
   task automatic power_on_reset();
     rst_n = 1'b0;
     presetn = 1'b0;
@@ -799,22 +804,23 @@
       end
     end
 
+    // a core reset acts at the second edge after the first low one, so after a one-cycle reset a result
+    // that it discards can still be valid at the second edge after rst_n rises, and drop at the third
     if (core_armed && res_valid === 1'b1 && res_ready === 1'b1) begin
       last_progress = cycle;
       res_taken = 1'b1;
       check_result(res_data);
-    end else if (core_armed && rst_n === 1'b1 && res_valid === 1'b1 && expect_q.size() == 0) begin
+    end else if (core_armed && rst_high_edges >= 3 && res_valid === 1'b1 && expect_q.size() == 0) begin
       report_error($sformatf("res_valid with tag %h and no job outstanding", res_data[15:0]));
     end
 
-    if (stall_seen && prev_rst_high && rst_n === 1'b1) begin
+    if (stall_seen && rst_high_edges >= 4) begin
       if (res_valid !== 1'b1 || res_data !== stall_data) begin
         report_error("res_valid or res_data changed while res_ready was low");
       end
     end
     stall_seen = res_valid === 1'b1 && res_ready !== 1'b1;
     stall_data = res_data;
-    prev_rst_high = rst_n === 1'b1;
 
     if (cycle > cycle_limit) begin
       finish_fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
@@ -1123,7 +1129,10 @@
   //     from zero. SEARCH keeps its value and the core takes it before job_ready rises. A core access
   //     during the reset, or before the core has confirmed its configuration, ends with pslverr, and
   //     such a SEARCH write changes nothing. A SEARCH write already in transfer when the reset comes
-  //     also ends with pslverr, but its value is kept and reaches the core.
+  //     ends with pslverr and its value is kept, or with OKAY where a reset shorter than a pclk period
+  //     passes unseen by the APB side. After OKAY SEARCH holds the written value, after pslverr the old
+  //     or the written one, and the first job after job_ready rises runs with what SEARCH holds.
+  //   A reset that one edge of its clock samples low acts as a longer one does.
   //   presetn: SEARCH returns to STEPS 4 and INIT_STEP 64 and is sent to the core, an access in progress
   //     is dropped and pready stays low. The core keeps running and job_ready is not held, so a job
   //     accepted before the new settings land uses the old ones. Where a dropped write may have reached
@@ -1164,12 +1173,89 @@
     end
   endtask
 
+  // jobs are sent again in the later cases, so their progress starts afresh
+  function automatic void forget_job(input int j);
+    job_complete[j] = 1'b0;
+    fill_complete[j] = 1'b0;
+    src_started[j] = 1'b0;
+    src_complete[j] = 1'b0;
+    result_seen[j] = 1'b0;
+  endfunction
+
+  // one-cycle core reset from a falling edge of clk, so that exactly one rising edge samples rst_n low.
+  // the reset acts at the second rising edge after that one, so a beat offered before it could be
+  // taken and then lost. job j, its fill and source if asked, and the read are started at the falling
+  // edge after that, in the first cycle after the reset ends
+  task automatic core_pulse(input int j, input bit with_inputs, input bit read_at_once);
+    core_reset_fall();
+    @(negedge clk);
+    rst_n = 1'b1;
+    @(negedge clk);
+    if (j >= 0) begin
+      fork
+        send_job(j, 0);
+      join_none
+    end
+    if (j >= 0 && with_inputs) begin
+      fork
+        send_fill(j, 0, 1024, 0);
+        send_src(j, 0);
+      join_none
+    end
+    @(negedge clk);
+    if ({job_ready, fill_ready, src_ready, res_valid} !== 4'b0000) begin
+      report_error($sformatf("after a one-cycle core reset: job_ready %b fill_ready %b src_ready %b res_valid %b",
+                             job_ready, fill_ready, src_ready, res_valid));
+    end
+    if (read_at_once) begin
+      read_after_core_reset();
+    end
+  endtask
+
+  // one-cycle APB reset, and an access in the first pclk cycle after it ends
+  task automatic apb_pulse();
+    logic [31:0] rdata;
+    logic error;
+    int waits;
+    @(negedge pclk);
+    presetn = 1'b0;
+    @(negedge pclk);
+    presetn = 1'b1;
+    prst_rise_time = $realtime;
+    repeat (2) @(negedge pclk);
+    apb_transfer(1'b1, 1'b0, ADDR_SEARCH, 32'd0, rdata, error, waits);
+    if (error !== 1'b0 || rdata !== search_word(DEFAULT_STEPS, DEFAULT_INIT_STEP)) begin
+      report_error($sformatf("SEARCH read at once after a one-cycle APB reset gave %h pslverr %b", rdata, error));
+    end
+    cfg_steps_now = DEFAULT_STEPS;
+    cfg_init_now = DEFAULT_INIT_STEP;
+  endtask
+
+  // a one-cycle reset that leaves state behind would spoil the cases after it, so when a case has
+  // failed with the engine idle the core is restarted with a long reset. the errors stand
+  task automatic restart_after_errors(input int errors_before);
+    if (errors == errors_before) begin
+      return;
+    end
+    note("restarting the core with a 30-cycle reset after the errors above");
+    core_reset_assert();
+    repeat (30) @(negedge clk);
+    rst_n = 1'b1;
+    wait_core_ready();
+  endtask
+
   task automatic test_reset();
     logic [31:0] rdata;
     logic error;
+    logic read_error;
     int waits;
     int j;
+    int target;
+    int errors_before;
+    int outcomes [3];
     bit write_done;
+    bit write_ended;
+    bit pulsed;
     realtime edge_time;
 
     wait_core_ready();
@@ -1439,8 +1525,6 @@
     check_idle(32'd0);
     test_mode = 1'b0;
 
-    // in functional mode the branch enables are registered from the synchronized reset, so with
-    // the engine idle the first low edge only opens the gated branches and the second resets them.
     // a tile is held as well, so that STATUS has a bit to clear
     note("two-cycle core reset in functional mode, with the engine idle and a tile held");
     apb_write_search(job_steps[18], job_init[18]);
@@ -1481,6 +1565,221 @@
     start_job(20);
     wait_results(16);
     check_idle(32'd0);
+
+    // job 20 gives another result under the settings of job 19, so it shows that the core took the
+    // reset values
+    note("one-cycle APB reset with the bus idle");
+    apb_write_search(job_steps[19], job_init[19]);
+    apb_pulse();
+    wait_core_ready();
+    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
+    apb_expect_error(1'b0, 12'h010);
+    apb_expect(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF);
+    forget_job(20);
+    target = results_received + 1;
+    start_job(20);
+    wait_results(target);
+    check_idle(32'd0);
+
+    // overlapping resets. rst_n is held low until the APB side has started the configuration push that
+    // the core reset asks for, presetn falls while rst_n is still low, and rst_n rises some clk cycles
+    // later. where the APB reset acts after the core reset has ended but before the core has taken the
+    // push, the core's request synchronizer still holds the request while the push is cleared. that
+    // window is a few clk cycles wide and sits at a pclk edge, which the bench can place only through
+    // the pins, so the rise of rst_n is swept in steps of one clk cycle over four pclk periods. SEARCH
+    // holds its reset values throughout, so the job waiting at the port has one right result at every
+    // offset, and a job that scores only its start model ran with STEPS 0
+    note("overlapping resets, rst_n rising 1 to 20 clk cycles after presetn falls");
+    for (int offset = 1; offset <= 20; offset++) begin
+      forget_job(14);
+      target = results_received + 1;
+      core_reset_assert();
+      repeat (8) @(negedge pclk);
+      start_job(14);
+      fork
+        begin
+          @(negedge pclk);
+          presetn = 1'b0;
+          repeat (3) @(negedge pclk);
+          presetn = 1'b1;
+          prst_rise_time = $realtime;
+          repeat (2) @(negedge pclk);
+          apb_transfer(1'b1, 1'b0, ADDR_SEARCH, 32'd0, rdata, error, waits);
+          if (error !== 1'b0 || rdata !== search_word(DEFAULT_STEPS, DEFAULT_INIT_STEP)) begin
+            report_error($sformatf("SEARCH read after overlapping resets gave %h pslverr %b", rdata, error));
+          end
+        end
+        begin
+          @(negedge presetn);
+          repeat (offset) @(negedge clk);
+          rst_n = 1'b1;
+        end
+      join
+      wait_results(target);
+      if (result_got[14] !== result_mem[14]) begin
+        note($sformatf("overlapping resets, offset %0d: the job scored %0d candidates, the model %0d", offset,
+                       result_got[14][23:16], result_mem[14][23:16]));
+      end
+    end
+    check_idle(32'd0);
+
+    note("one-cycle core reset with the engine idle after jobs, and a tile held");
+    forget_job(20);
+    target = results_received + 1;
+    start_job(20);
+    wait_results(target);
+    forget_job(14);
+    send_fill(14, 0, 1024, 0);
+    repeat (100) @(posedge clk);
+    apb_expect(ADDR_JOBS_DONE, 32'(results_since_reset), 32'hFFFF_FFFF);
+    apb_expect(ADDR_STATUS, tiles_since_reset % 2 == 1 ? 32'h0000_0002 : 32'h0000_0004, 32'hFFFF_FFFF);
+    errors_before = errors;
+    @(negedge clk);
+    core_pulse(-1, 1'b0, 1'b1);
+    fill_complete[14] = 1'b0;
+    wait_core_ready();
+    apb_expect(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF);
+    restart_after_errors(errors_before);
+    target = results_received + 1;
+    start_job(14);
+    wait_results(target);
+    check_idle(32'd0);
+
+    // the fill stops at the falling edge on which rst_n falls, half way through its tile. the job is
+    // offered at once and its tile is sent again from the start once JOBS_DONE and STATUS have been read
+    note("one-cycle core reset while only a tile fill runs");
+    errors_before = errors;
+    forget_job(20);
+    repeat (100) @(posedge clk);
+    send_fill(20, 0, 512, 0);
+    core_pulse(20, 1'b0, 1'b1);
+    wait_core_ready();
+    apb_expect(ADDR_STATUS, 32'd0, 32'h0000_0306);
+    target = results_received + 1;
+    fork
+      send_fill(20, 0, 1024, 0);
+      send_src(20, 0);
+    join
+    wait_results(target);
+    check_idle(32'd0);
+    restart_after_errors(errors_before);
+
+    // the streams of jobs 7 to 10 are cut while the source of job 9 is loading, with job 10 held and
+    // its tile on its way. results are held back around the reset, which discards them
+    note("one-cycle core reset in mid-traffic");
+    errors_before = errors;
+    apb_write_search(job_steps[7], job_init[7]);
+    for (int k = 7; k <= 11; k++) begin
+      forget_job(k);
+    end
+    fork
+      begin
+        fork
+          job_stream(7, 4);
+          fill_stream(7, 4);
+          src_stream(7, 4);
+        join_none
+        while (!(src_started[9] && !src_complete[9])) begin
+          @(posedge clk);
+        end
+        res_hold = 1'b1;
+        repeat (12) @(negedge clk);
+        disable fork;
+      end
+    join
+    job_valid = 1'b0;
+    fill_valid = 1'b0;
+    src_valid = 1'b0;
+    note($sformatf("reset with %0d jobs outstanding, %0d beats of a tile taken and a source load open %b",
+                   expect_q.size(), fill_port_beats, src_open));
+    forget_job(10);
+    target = results_received + 1;
+    core_pulse(10, 1'b1, 1'b1);
+    res_hold = 1'b0;
+    wait_results(target);
+    start_job(11);
+    wait_results(target + 1);
+    check_idle(32'd0);
+    restart_after_errors(errors_before);
+
+    // jobs 4 and 5 are one job under the old and the written settings. the job is offered in the first
+    // cycle after the reset, before the write's outcome is known, and counted as job 4. its fill and
+    // source follow once SEARCH has been read back, so its result cannot come before the choice
+    note("SEARCH write in transfer when a one-cycle core reset arrives, swept in steps of one clk cycle");
+    errors_before = errors;
+    outcomes = '{0, 0, 0};
+    settings_open = 1'b1;
+    for (int offset = 0; offset < 64; offset++) begin
+      forget_job(4);
+      forget_job(5);
+      if (cfg_steps_now != job_steps[4] || cfg_init_now != job_init[4]) begin
+        apb_write_search(job_steps[4], job_init[4]);
+      end
+      repeat (20) @(negedge clk);
+      target = results_received + 1;
+      write_ended = 1'b0;
+      pulsed = 1'b0;
+      @(negedge pclk);
+      fork
+        apb_transfer(1'b1, 1'b1, ADDR_SEARCH, search_word(job_steps[5], job_init[5]), rdata, error, waits);
+        begin
+          @(apb_done);
+          write_ended = 1'b1;
+        end
+        begin
+          repeat (offset + 1) @(negedge clk);
+          if (!write_ended) begin
+            pulsed = 1'b1;
+            core_pulse(4, 1'b0, 1'b0);
+          end
+        end
+      join
+      if (!pulsed) begin
+        note($sformatf("the write ended before offset %0d", offset));
+        break;
+      end
+
+      apb_read(ADDR_SEARCH, rdata, read_error);
+      if (read_error !== 1'b0) begin
+        report_error($sformatf("SEARCH read after the write gave pslverr %b", read_error));
+      end
+      if (rdata === search_word(job_steps[5], job_init[5])) begin
+        j = 5;
+      end else begin
+        j = 4;
+        if (rdata !== search_word(job_steps[4], job_init[4])) begin
+          report_error($sformatf("SEARCH reads %h after the write, neither the old nor the written value", rdata));
+        end else if (error === 1'b0) begin
+          report_error("SEARCH write ended with OKAY, but SEARCH reads the old value");
+        end
+      end
+      outcomes[error === 1'b0 ? 0 : (j == 5 ? 1 : 2)]++;
+      note($sformatf("offset %0d: the write ended with pslverr %b after %0d wait cycles, SEARCH reads %h", offset,
+                     error, waits, rdata));
+      cfg_steps_now = job_steps[j];
+      cfg_init_now = job_init[j];
+      while (!job_complete[4]) begin
+        @(posedge clk);
+      end
+      if (j == 5) begin
+        foreach (expect_q[i]) begin
+          if (expect_q[i] == 4) begin
+            expect_q[i] = 5;
+          end
+        end
+        job_complete[5] = 1'b1;
+      end
+      fork
+        send_fill(j, 0, 1024, 0);
+        send_src(j, 0);
+      join
+      wait_results(target);
+    end
+    settings_open = 1'b0;
+    note($sformatf("write outcomes: OKAY %0d, pslverr with the written value %0d, pslverr with the old value %0d",
+                   outcomes[0], outcomes[1], outcomes[2]));
+    check_idle(32'd0);
+    restart_after_errors(errors_before);
   endtask
 
   // sustained workload: back-to-back 64x64 jobs, no back-pressure, then an idle window
@@ -1650,7 +1949,6 @@
     core_quiet = 1'b0;
     stall_seen = 1'b0;
     stall_data = '0;
-    prev_rst_high = 1'b0;
     prst_low_edges = 0;
     prst_high_edges = 0;
     prst_last_low = 0;
@@ -1676,6 +1974,7 @@
     res_spell = 1;
     cfg_steps_now = DEFAULT_STEPS;
     cfg_init_now = DEFAULT_INIT_STEP;
+    settings_open = 1'b0;
 
     if (!$value$plusargs("test=%s", test_name)) begin
       finish_fail("no +test=NAME given");
