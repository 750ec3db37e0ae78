module reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 0.943ns;
  localparam realtime PCLK_PERIOD = 5.0ns;

  // Both reset pins are low from power-up. A reset acts two edges after its pin falls, when the
  // synchronizer's second stage has taken it. In the core a gated flip-flop takes it two edges later,
  // because the branch enable is a register of its own, so the core's outputs must be known from the
  // fourth clk edge on and the APB outputs from the third pclk edge on.
  localparam int CLK_KNOWN_EDGE = 4;
  localparam int PCLK_KNOWN_EDGE = 3;
  localparam int RUN_EDGES = 400;

  // With +one_cycle_reset each pin is low for exactly one edge of its clock, and a tile fill, a second
  // one-cycle rst_n with the engine idle and a second fill follow. STATUS, read over APB, must show the
  // first tile, then nothing, then the second tile in half A.
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [31:0] STATUS_FILLED = 32'h0000_0002;
  localparam logic [31:0] STATUS_CLEARED = 32'h0000_0000;
  localparam int FILL_BEATS = 1024;
  localparam int FILL_TIMEOUT_EDGES = 4 * FILL_BEATS;
  localparam int SETTLE_EDGES = 40;
  localparam int APB_WAIT_EDGES = 64;
  localparam int APB_TRIES = 20;

  bit one_cycle;
  int rst_n_low_edges;
  int presetn_low_edges;
  bit sequence_done;
  int gated_failures;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         job_ready;
  logic         fill_ready;
  logic         src_ready;
  logic         res_valid;
  logic [255:0] res_data;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [8:0]   scan_out;

  int clk_edges;
  int pclk_edges;
  int last_unknown_edge [string];
  int last_edge [string];
  string clock_of [string];
  int late_unknowns;

  logic         fill_valid = 1'b0;
  logic         fill_last = 1'bx;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'bx;
  logic [11:0]  paddr = 12'bx;

  // Data, last flags, APB address and write data stay unknown throughout, with every valid, select
  // and ready input low, so that unknown data must not reach a control output. The one-cycle form
  // drives fill_valid, fill_last and the APB controls only for its fills and reads.
  wms dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .job_valid  (1'b0),
    .job_data   (64'bx),
    .job_last   (1'bx),
    .job_ready  (job_ready),
    .fill_valid (fill_valid),
    .fill_data  (128'bx),
    .fill_last  (fill_last),
    .fill_ready (fill_ready),
    .src_valid  (1'b0),
    .src_data   (128'bx),
    .src_last   (1'bx),
    .src_ready  (src_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b0),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (32'bx),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'bx),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  initial begin
    one_cycle = $test$plusargs("one_cycle_reset");
    rst_n_low_edges = one_cycle ? 1 : 16;
    presetn_low_edges = one_cycle ? 1 : 8;
    sequence_done = !one_cycle;
    gated_failures = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_edges = 0;
    pclk_edges = 0;
    late_unknowns = 0;
  end

  // resets released between edges, each after its own count
  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (clk_edges + 1 == rst_n_low_edges) begin
      rst_n <= #(CLK_PERIOD / 3) 1'b1;
    end
  end

  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
    if (pclk_edges + 1 == presetn_low_edges) begin
      presetn <= #(PCLK_PERIOD / 3) 1'b1;
    end
  end

  // Each output is sampled in the middle of every cycle of its clock; the sample after edge n shows
  // the state that edge n left.
  function automatic void sample(string name, string clock, logic value, int edge_count, int known_edge);
    clock_of[name] = clock;
    last_edge[name] = edge_count;
    if ($isunknown(value)) begin
      last_unknown_edge[name] = edge_count;
      if (edge_count >= known_edge) begin
        late_unknowns++;
        if (late_unknowns <= 10) begin
          $display("reset_tb: %s unknown after edge %0d", name, edge_count);
        end
      end
    end else if (!last_unknown_edge.exists(name)) begin
      last_unknown_edge[name] = -1;
    end
  endfunction

  always @(negedge clk) begin
    sample("job_ready", "clk", job_ready, clk_edges, CLK_KNOWN_EDGE);
    sample("fill_ready", "clk", fill_ready, clk_edges, CLK_KNOWN_EDGE);
    sample("src_ready", "clk", src_ready, clk_edges, CLK_KNOWN_EDGE);
    sample("res_valid", "clk", res_valid, clk_edges, CLK_KNOWN_EDGE);
  end

  always @(negedge pclk) begin
    sample("pready", "pclk", pready, pclk_edges, PCLK_KNOWN_EDGE);
    sample("pslverr", "pclk", pslverr, pclk_edges, PCLK_KNOWN_EDGE);
  end

  // one tile, each beat offered from a falling edge and taken at the next rising edge if ready is high
  task automatic fill_tile(input string when);
    int beat;
    int waited;
    bit taken;
    beat = 0;
    waited = 0;
    @(negedge clk);
    fill_valid = 1'b1;
    while (beat < FILL_BEATS && waited < FILL_TIMEOUT_EDGES) begin
      fill_last = (beat == FILL_BEATS - 1);
      taken = (fill_ready === 1'b1);
      @(negedge clk);
      waited++;
      if (taken) begin
        beat++;
      end
    end
    fill_valid = 1'b0;
    fill_last = 1'bx;
    $display("reset_tb: fill %s took %0d of %0d beats in %0d clk edges", when, beat, FILL_BEATS, waited);
    if (beat < FILL_BEATS) begin
      gated_failures++;
      $error("reset_tb: FAIL, fill %s stopped after %0d beats", when, beat);
    end
  endtask

  // one read, repeated while it ends in an error, as before the core has confirmed its configuration
  task automatic read_status(input string when, input logic [31:0] expected);
    logic [31:0] data;
    logic        error;
    int tries;
    int waited;
    data = 'x;
    error = 1'b1;
    tries = 0;
    while (error !== 1'b0 && tries < APB_TRIES) begin
      tries++;
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = STATUS_ADDRESS;
      @(negedge pclk);
      penable = 1'b1;
      waited = 0;
      do begin
        @(negedge pclk);
        waited++;
      end while (pready !== 1'b1 && waited < APB_WAIT_EDGES);
      data = prdata;
      error = (pready === 1'b1) ? pslverr : 1'bx;
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'bx;
      paddr = 12'bx;
    end
    $display("reset_tb: STATUS %s 0x%08h, pslverr %b after %0d reads", when, data, error, tries);
    if (error !== 1'b0 || data !== expected) begin
      gated_failures++;
      $error("reset_tb: FAIL, STATUS %s 0x%08h, expected 0x%08h", when, data, expected);
    end
  endtask

  // a second core reset once the engine is idle after a fill
  // The design's assertions are off in this form, because they compare with values from up to four
  // branch clock edges back, and after a one-cycle reset at power-up those are still unknown when
  // the engine has not run since.
  initial begin
    if (one_cycle) begin
      $assertoff(0, dut);
      repeat (SETTLE_EDGES) @(posedge clk);
      fill_tile("after the first reset");
      repeat (SETTLE_EDGES) @(posedge clk);
      read_status("after the first fill", STATUS_FILLED);

      @(posedge clk);
      #(CLK_PERIOD / 3) rst_n = 1'b0;
      @(posedge clk);
      $display("reset_tb: one-cycle rst_n sampled low by clk edge %0d only", clk_edges + 1);
      #(CLK_PERIOD / 3) rst_n = 1'b1;

      repeat (SETTLE_EDGES) @(posedge clk);
      read_status("after the one-cycle rst_n", STATUS_CLEARED);
      fill_tile("after the one-cycle rst_n");
      repeat (SETTLE_EDGES) @(posedge clk);
      read_status("after the second fill", STATUS_FILLED);
      sequence_done = 1'b1;
    end
  end

  initial begin
    wait (clk_edges >= rst_n_low_edges + RUN_EDGES && pclk_edges >= presetn_low_edges + 4 && sequence_done);
    @(negedge clk);
    foreach (last_unknown_edge[name]) begin
      if (last_unknown_edge[name] >= last_edge[name]) begin
        $display("reset_tb: %s still unknown after %s edge %0d", name, clock_of[name], last_edge[name]);
      end else begin
        $display("reset_tb: %s known from %s edge %0d", name, clock_of[name], last_unknown_edge[name] + 1);
      end
    end
    $display("reset_tb: rst_n released after clk edge %0d, presetn after pclk edge %0d",
             rst_n_low_edges, presetn_low_edges);
    $display("reset_tb: outputs checked from clk edge %0d and pclk edge %0d", CLK_KNOWN_EDGE, PCLK_KNOWN_EDGE);
    $display("reset_tb: ran %0d clk and %0d pclk edges, %0d unknown samples after the reset acted",
             clk_edges, pclk_edges, late_unknowns);
    if (late_unknowns > 0) begin
      $error("reset_tb: FAIL, control outputs unknown after the reset acted");
    end
    if (one_cycle) begin
      $display("reset_tb: gated state checks failed %0d times", gated_failures);
    end
    if (late_unknowns == 0 && gated_failures == 0) begin
      $display("reset_tb: PASS");
    end
    $finish;
  end

endmodule
