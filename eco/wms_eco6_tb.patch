diff -ru a/tb/wms_tb.sv b/tb/wms_tb.sv
--- a/tb/wms_tb.sv
+++ b/tb/wms_tb.sv
@@ -27,6 +27,11 @@
   localparam int PORT_SRC = 2;
   localparam int WAKE_QUIET = 20;
   localparam int WAKE_EDGES = 2;
+  localparam real PULSE_STEP_NS = 0.5;
+  localparam real PULSE_MARGIN_NS = 0.1;
+  localparam real UNSAMPLED_NS = 1.4;
+  localparam real SAMPLED_NS = 5.05;
+  localparam int ARRIVAL_POINTS = 10;
 
   logic         clk;
   logic         rst_n;
@@ -194,6 +199,12 @@
   realtime     rst_fall_time;
   realtime     prst_rise_time;
   int          core_resets;
+  int          presetn_samples;
+  longint      search_cycles;
+  longint      sweep_end_cycle;
+  int          sweep_target;
+  bit          sweep_searching;
+  logic [31:0] search_now;
 
   // wake-up from idle
   int          quiet_edges;
@@ -860,6 +871,7 @@
   always @(posedge pclk) begin
     if (presetn !== 1'b1) begin
       prst_low_edges++;
+      presetn_samples++;
       prst_high_edges = 0;
     end else begin
       if (prst_high_edges == 0) begin
@@ -2056,6 +2068,328 @@
     join
   endtask
 
+  // presetn pulses across the core's take of a transfer
+  // offsets count from the falling pclk edge that begins an access's setup phase, so rising edges come
+  // 2.5 ns after it and every 5 ns from there. a pulse is placed only where no rising edge comes within
+  // PULSE_MARGIN_NS of either of its ends, so the bench knows how many edges sample it
+  function automatic int pulse_edges(input real offset, input real width);
+    real period;
+    real edge_at;
+    int edges;
+    period = PCLK_PERIOD / 1ns;
+    edges = 0;
+    for (int m = 0; m < 32; m++) begin
+      edge_at = period / 2 + m * period;
+      if (edge_at > offset - PULSE_MARGIN_NS && edge_at < offset + width + PULSE_MARGIN_NS) begin
+        if (edge_at < offset + PULSE_MARGIN_NS || edge_at > offset + width - PULSE_MARGIN_NS) begin
+          return -1;
+        end
+        edges++;
+      end
+    end
+    return edges;
+  endfunction
+
+  // STATUS while job 0 searches alone, and JOBS_DONE between the results counted when the core could
+  // first have taken the read and those that had reached the port when it must have taken it
+  task automatic check_core_read(input string what, input logic [11:0] addr, input logic [31:0] rdata,
+                                 input logic error, input int low, input int high);
+    if (addr == ADDR_STATUS) begin
+      if (error !== 1'b0 || rdata !== sweep_status()) begin
+        report_error($sformatf("%s: STATUS read gave %h pslverr %b, expected %h", what, rdata, error, sweep_status()));
+      end
+    end else if (error !== 1'b0 || $isunknown(rdata) || rdata < 32'(low) || rdata > 32'(high)) begin
+      report_error($sformatf("%s: JOBS_DONE read gave %0d pslverr %b, expected %0d to %0d", what, rdata, error, low,
+                             high));
+    end
+  endtask
+
+  function automatic logic [31:0] sweep_status();
+    return tiles_since_reset % 2 == 1 ? 32'h0000_000B : 32'h0000_000D;
+  endfunction
+
+  task automatic sweep_search(input int steps, input int init_step);
+    if (search_now !== search_word(steps, init_step)) begin
+      apb_write_search(steps, init_step);
+      search_now = search_word(steps, init_step);
+    end
+  endtask
+
+  // job 0 searches under every point, so the core registers hold still. a new copy starts when fewer
+  // than 1000 cycles of the search are left, a few points' worth
+  task automatic keep_search();
+    if (sweep_searching && cycle < sweep_end_cycle) begin
+      return;
+    end
+    if (sweep_searching) begin
+      wait_results(sweep_target);
+    end
+
+    // the transfer that follows an APB reset must land before the header
+    repeat (20) @(negedge pclk);
+    sweep_search(job_steps[0], job_init[0]);
+    forget_job(0);
+    sweep_target = results_received + 1;
+    start_job(0);
+    wait_inputs(0);
+    sweep_end_cycle = cycle + search_cycles - 1000;
+    repeat (100) @(negedge clk);
+    sweep_searching = 1'b1;
+  endtask
+
+  // one access with a presetn pulse offset ns after its setup phase begins, then a read of next_addr.
+  // the master takes presetn on pclk as the APB side does, so it drops an access that has not ended by
+  // the edge at which a sampled pulse acts, the second after the first edge that samples it, and starts
+  // the read in the first cycle after that reset.
+  // the acknowledge crosses to pclk through two synchronizer stages and pready is a flip-flop, so the
+  // core has taken a read by the third edge before the master sees pready. JOBS_DONE must not count a
+  // result that reaches the port after that edge
+  task automatic pulse_point(input bit write, input logic [11:0] addr, input logic [11:0] next_addr,
+                             input real offset, input real width, input int edges, output bit done);
+    logic [31:0] wdata;
+    logic [31:0] rdata;
+    logic error;
+    int reached [$];
+    int samples_before;
+    int sampled_at;
+    int access_edges;
+    int low;
+    int waits;
+    realtime start_time;
+    realtime master_end;
+    realtime pulse_end;
+    string what;
+
+    wdata = search_word(job_steps[1], job_init[1]);
+    samples_before = presetn_samples;
+    done = 1'b0;
+    rdata = 'x;
+    error = 1'bx;
+    access_edges = 0;
+    @(negedge pclk);
+    start_time = $realtime;
+    low = results_since_reset;
+    fork
+      begin
+        #(offset * 1ns);
+        presetn = 1'b0;
+        #(width * 1ns);
+        presetn = 1'b1;
+        if (edges > 0) begin
+          prst_rise_time = $realtime;
+          repeat (2) @(posedge pclk);
+        end
+        pulse_end = $realtime;
+      end
+      begin
+        sampled_at = -1;
+        psel = 1'b1;
+        penable = 1'b0;
+        pwrite = write;
+        paddr = addr;
+        pwdata = wdata;
+        @(posedge pclk);
+        if (presetn === 1'b0) begin
+          sampled_at = 0;
+        end
+        #10ps;
+        reached.push_back(results_since_reset + int'(res_valid === 1'b1));
+        @(negedge pclk);
+        penable = 1'b1;
+        while (!done && !(sampled_at >= 0 && access_edges - sampled_at >= 2)) begin
+          @(posedge pclk);
+          access_edges++;
+          if (sampled_at < 0 && presetn === 1'b0) begin
+            sampled_at = access_edges;
+          end
+          if (pready === 1'b1) begin
+            done = 1'b1;
+            rdata = prdata;
+            error = pslverr;
+          end else if (access_edges > APB_WAIT_LIMIT) begin
+            finish_fail($sformatf("APB %s of %h never completed", direction(write), addr));
+          end
+          #10ps;
+          reached.push_back(results_since_reset + int'(res_valid === 1'b1));
+        end
+        last_progress = cycle;
+        @(negedge pclk);
+        psel = 1'b0;
+        penable = 1'b0;
+        master_end = $realtime;
+      end
+    join
+
+    what = $sformatf("%s, %s of %h from %0.3f ns, %0.2f ns presetn pulse at %0.2f ns", test_name, direction(write),
+                     addr, start_time / 1ns, width, offset);
+    if (presetn_samples - samples_before != edges) begin
+      report_error($sformatf("%s: sampled by %0d pclk edges, placed for %0d", what, presetn_samples - samples_before,
+                             edges));
+    end
+    if (edges == 0 && !done) begin
+      report_error($sformatf("%s: the access did not complete", what));
+    end
+    if (done && access_edges == 1) begin
+      report_error($sformatf("%s: completed without a wait state", what));
+    end
+    if (done && write && error !== 1'b0) begin
+      report_error($sformatf("%s: pslverr %b", what, error));
+    end else if (done && !write) begin
+      check_core_read(what, addr, rdata, error, low, reached[access_edges >= 3 ? access_edges - 3 : 0]);
+    end
+    if (done && write && error === 1'b0) begin
+      search_now = wdata;
+      cfg_steps_now = job_steps[1];
+      cfg_init_now = job_init[1];
+    end
+    if (edges > 0) begin
+      search_now = search_word(DEFAULT_STEPS, DEFAULT_INIT_STEP);
+      cfg_steps_now = DEFAULT_STEPS;
+      cfg_init_now = DEFAULT_INIT_STEP;
+    end
+
+    // the next access, then SEARCH
+    low = results_since_reset;
+    apb_transfer(pulse_end <= master_end, 1'b0, next_addr, 32'd0, rdata, error, waits);
+    check_core_read({what, ", next access"}, next_addr, rdata, error, low,
+                    results_since_reset + int'(res_valid === 1'b1));
+    apb_expect(ADDR_SEARCH, search_now, 32'hFFFF_FFFF);
+  endtask
+
+  // every placeable offset over the access phase, with SEARCH holding the old word for reads, so that a
+  // reset shows, and the reset word for writes, so that the write shows
+  task automatic pulse_sweep(input bit write, input logic [11:0] addr, input real width, input int edges);
+    logic [31:0] rdata;
+    logic error;
+    int waits;
+    int points;
+    int dropped;
+    int baseline;
+    real offset;
+    real span;
+    bit done;
+
+    baseline = write ? 0 : 1;
+    keep_search();
+    sweep_search(job_steps[baseline], job_init[baseline]);
+    apb_transfer(1'b0, write, addr, search_word(job_steps[1], job_init[1]), rdata, error, waits);
+    if (write && error !== 1'b0) begin
+      report_error($sformatf("%s: SEARCH write ended with pslverr %b", test_name, error));
+    end else if (write) begin
+      search_now = search_word(job_steps[1], job_init[1]);
+    end else begin
+      check_core_read(test_name, addr, rdata, error, results_since_reset, results_since_reset);
+    end
+    span = PCLK_PERIOD / 1ns * (waits + 2);
+
+    points = 0;
+    dropped = 0;
+    for (int k = 0; PCLK_PERIOD / 1ns + k * PULSE_STEP_NS <= span; k++) begin
+      offset = PCLK_PERIOD / 1ns + k * PULSE_STEP_NS;
+      if (pulse_edges(offset, width) != edges) begin
+        continue;
+      end
+      keep_search();
+      sweep_search(job_steps[baseline], job_init[baseline]);
+      pulse_point(write, addr, addr == ADDR_STATUS ? ADDR_JOBS_DONE : ADDR_STATUS, offset, width, edges, done);
+      if (result_seen[0] || res_valid === 1'b1) begin
+        report_error($sformatf("%s: the search of job 0 ended during the point at %0.2f ns", test_name, offset));
+      end
+      points++;
+      dropped += !done;
+    end
+    note($sformatf("%s of %h: %0d presetn pulses of %0.2f ns from %0.1f to %0.1f ns, %0d accesses dropped",
+                   direction(write), addr, points, width, PCLK_PERIOD / 1ns, span, dropped));
+  endtask
+
+  // JOBS_DONE reads that a result of job 1 reaches in mid-transfer. the result comes in the pclk cycle
+  // after the third edge before pready, when the core must already have taken the read, and the job
+  // starts one more clk cycle late each time to move it across that cycle. each pulse starts in the
+  // same cycle, so that a core that dropped its acknowledge would take the read again after the result
+  task automatic arrival_points();
+    realtime arrival;
+    realtime search_time;
+    realtime taken_by;
+    realtime start_time;
+    realtime earliest;
+    realtime latest;
+    real offset;
+    int target;
+    int edges;
+    int waits;
+    logic [31:0] rdata;
+    logic error;
+    bit done;
+
+    sweep_search(job_steps[1], job_init[1]);
+    apb_transfer(1'b0, 1'b0, ADDR_JOBS_DONE, 32'd0, rdata, error, waits);
+    check_core_read(test_name, ADDR_JOBS_DONE, rdata, error, results_since_reset, results_since_reset);
+    taken_by = PCLK_PERIOD * (waits - 1.5);
+    earliest = 1s;
+    latest = 0s;
+
+    for (int k = 0; k <= ARRIVAL_POINTS; k++) begin
+      repeat (20) @(negedge pclk);
+      sweep_search(job_steps[1], job_init[1]);
+      forget_job(1);
+      target = results_received + 1;
+      repeat (k) @(negedge clk);
+      start_job(1);
+      wait_inputs(1);
+      if (k == 0) begin
+        search_time = $realtime;
+        wait_results(target);
+        search_time = result_time[1] - 2 * clk_half - search_time;
+        continue;
+      end
+
+      arrival = $realtime + search_time;
+      @(negedge pclk);
+      while (arrival - $realtime - PCLK_PERIOD >= taken_by + 0.5ns + PCLK_PERIOD) begin
+        @(negedge pclk);
+      end
+      start_time = $realtime + PCLK_PERIOD;
+      edges = k % 2;
+      offset = taken_by / 1ns + 0.1 + (edges > 0 ? 0.3 : 0.6) * ((k - 1) / 2);
+      if (pulse_edges(offset, edges > 0 ? SAMPLED_NS : UNSAMPLED_NS) != edges) begin
+        finish_fail($sformatf("presetn pulse at %0.2f ns cannot be placed", offset));
+      end
+      pulse_point(1'b0, ADDR_JOBS_DONE, ADDR_JOBS_DONE, offset, edges > 0 ? SAMPLED_NS : UNSAMPLED_NS, edges, done);
+      wait_results(target);
+      arrival = result_time[1] - 2 * clk_half - start_time;
+      earliest = arrival < earliest ? arrival : earliest;
+      latest = arrival > latest ? arrival : latest;
+    end
+    note($sformatf("%0d JOBS_DONE reads, each reached by a result %0.3f to %0.3f ns after it began", ARRIVAL_POINTS,
+                   earliest / 1ns, latest / 1ns));
+  endtask
+
+  task automatic presetn_pulse_sweeps();
+    search_cycles = result_cycle[0] - job_done_cycle[0];
+    search_cycles = result_cycle[0] - fill_done_cycle[0] < search_cycles ? result_cycle[0] - fill_done_cycle[0] :
+                    search_cycles;
+    search_cycles = result_cycle[0] - src_done_cycle[0] < search_cycles ? result_cycle[0] - src_done_cycle[0] :
+                    search_cycles;
+    note($sformatf("presetn pulses across core reads and SEARCH writes, job 0 searching (%0d cycles)",
+                   search_cycles));
+    search_now = search_word(DEFAULT_STEPS, DEFAULT_INIT_STEP);
+    sweep_searching = 1'b0;
+    pulse_sweep(1'b0, ADDR_STATUS, UNSAMPLED_NS, 0);
+    pulse_sweep(1'b0, ADDR_STATUS, SAMPLED_NS, 1);
+    pulse_sweep(1'b0, ADDR_JOBS_DONE, UNSAMPLED_NS, 0);
+    pulse_sweep(1'b0, ADDR_JOBS_DONE, SAMPLED_NS, 1);
+    pulse_sweep(1'b1, ADDR_SEARCH, SAMPLED_NS, 1);
+
+    // the next copy of job 0 runs with the reset word that the last pulse left, and job 1 with the word
+    // of the last write
+    sweep_end_cycle = 0;
+    pulse_sweep(1'b1, ADDR_SEARCH, UNSAMPLED_NS, 0);
+    wait_results(sweep_target);
+    note("presetn pulses across JOBS_DONE reads that a result reaches");
+    arrival_points();
+    check_idle(32'd0);
+  endtask
+
   task automatic test_apb_reset();
     logic [31:0] rdata;
     logic error;
@@ -2148,6 +2482,8 @@
     start_job(2);
     wait_results(target);
     check_idle(32'd0);
+
+    presetn_pulse_sweeps();
   endtask
 
   // sustained workload: back-to-back 64x64 jobs, no back-pressure, then an idle window
