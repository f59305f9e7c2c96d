// Clock controller testbench
`timescale 1ps/1ps
module occ_tb;

  localparam realtime PLL_HALF = 476.837ps;
  localparam realtime SCAN_HALF = 5000ps;
  localparam int WAIT_CYCLES = 16;

  logic clk_pll = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic capture_enable = 1'b0;
  logic clk_out;

  int errors = 0;

  ofdm_occ dut (
    .clk_pll        (clk_pll),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_enable (capture_enable),
    .clk_out        (clk_out)
  );

  // Run the PLL clock throughout
  always #(PLL_HALF) clk_pll = ~clk_pll;

  // Count output edges and tell their source
  int out_edges = 0;
  int pll_edges = 0;
  int scan_edges = 0;
  int other_edges = 0;
  realtime rise_time = 0;
  realtime narrow_high = 1.0e9;

  always @(posedge clk_out) begin
    out_edges++;
    rise_time = $realtime;
    if (clk_pll === 1'b1 && scan_clk !== 1'b1) begin
      pll_edges++;
    end else if (scan_clk === 1'b1 && clk_pll !== 1'b1) begin
      scan_edges++;
    end else if (scan_clk === 1'b1 && clk_pll === 1'b1) begin
      // Credit the selected source when both are high
      if (scan_en) begin
        scan_edges++;
      end else begin
        pll_edges++;
      end
    end else begin
      other_edges++;
    end
  end

  // Number PLL edges from the fall of scan_en and note those that pass
  int edges_since_shift = 0;
  int pulse_edges [$];

  always @(negedge scan_en) edges_since_shift = 0;

  always @(posedge clk_pll) begin
    edges_since_shift++;
    #1;
    if (clk_out === 1'b1 && !scan_en) begin
      pulse_edges.push_back(edges_since_shift);
    end
  end

  always @(negedge clk_out) begin
    if ($realtime - rise_time < narrow_high) begin
      narrow_high = $realtime - rise_time;
    end
  end

  task automatic clear_counts();
    out_edges = 0;
    pll_edges = 0;
    scan_edges = 0;
    other_edges = 0;
    narrow_high = 1.0e9;
  endtask

  task automatic expect_counts(string phase, int pll_expected, int scan_expected);
    if (pll_edges != pll_expected || scan_edges != scan_expected || other_edges != 0) begin
      $display("FAIL %s: %0d PLL, %0d scan and %0d other edges, expected %0d PLL and %0d scan",
               phase, pll_edges, scan_edges, other_edges, pll_expected, scan_expected);
      errors++;
    end else begin
      $display("ok   %s: %0d PLL and %0d scan edges", phase, pll_edges, scan_edges);
    end
    if (out_edges > 0 && narrow_high < PLL_HALF * 0.9) begin
      $display("FAIL %s: a pulse of %0t ps is narrower than the PLL half period", phase, narrow_high);
      errors++;
    end
    if ($isunknown(clk_out)) begin
      $display("FAIL %s: clk_out is unknown", phase);
      errors++;
    end
  endtask

  // Shift a number of scan_clk pulses, with scan_clk low at both ends
  task automatic shift(int pulses);
    #(SCAN_HALF);
    scan_en = 1'b1;
    #(SCAN_HALF);
    clear_counts();
    repeat (pulses) begin
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
    #(SCAN_HALF);
    expect_counts($sformatf("shift of %0d", pulses), 0, pulses);
    scan_en = 1'b0;
  endtask

  // Wait out one capture window after shift
  task automatic capture(logic enable, int pulses_expected);
    capture_enable = enable;
    clear_counts();
    pulse_edges.delete();
    repeat (WAIT_CYCLES + 40) @(posedge clk_pll);
    expect_counts($sformatf("capture with enable %0d", enable), pulses_expected, 0);
    if (pulses_expected == 2 && pulse_edges.size() == 2) begin
      if (pulse_edges[0] < WAIT_CYCLES + 4 || pulse_edges[0] > WAIT_CYCLES + 5 || pulse_edges[1] != pulse_edges[0] + 1) begin
        $display("FAIL capture pulses on PLL edges %0d and %0d after scan_en fell", pulse_edges[0], pulse_edges[1]);
        errors++;
      end else begin
        $display("ok   capture pulses on PLL edges %0d and %0d after scan_en fell", pulse_edges[0], pulse_edges[1]);
      end
    end
  endtask

  initial begin
    // Functional mode passes the PLL clock
    $display("functional mode");
    repeat (4) @(posedge clk_pll);
    #1;
    clear_counts();
    repeat (50) @(posedge clk_pll);
    #1;
    expect_counts("functional", 50, 0);

    // Enter test mode while scan_en is low
    @(negedge clk_pll);
    test_mode = 1'b1;
    scan_en = 1'b1;
    $display("shift and capture");
    shift(24);
    capture(1'b1, 2);
    shift(7);
    capture(1'b0, 0);
    shift(3);
    capture(1'b1, 2);

    // Capture enable alone gives nothing without a new shift
    clear_counts();
    repeat (60) @(posedge clk_pll);
    expect_counts("idle after capture", 0, 0);

    // A one-pulse shift rearms the controller too
    shift(1);
    capture(1'b1, 2);

    // Back to functional mode
    @(negedge clk_pll);
    test_mode = 1'b0;
    repeat (2) @(posedge clk_pll);
    #1;
    clear_counts();
    repeat (30) @(posedge clk_pll);
    #1;
    expect_counts("functional again", 30, 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(5ms);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
