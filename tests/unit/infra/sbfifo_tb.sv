// Soft-bit FIFO testbench
`timescale 1ps/1ps
module sbfifo_tb;

  localparam int WIDTH = 64;
  localparam int KNOWN_LIMIT = 8;

  // Clock periods and traffic rates from plusargs
  int wr_period = 954;
  int rd_period = 1000;
  int seed = 1;
  int write_percent = 70;
  int read_percent = 70;
  string first_reset = "both";
  int first_cycles = 40;

  logic clk_wr = 1'b0;
  logic clk_rd = 1'b0;
  logic rst_wr;
  logic rst_rd;
  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [WIDTH-1:0] wr_data = '0;
  logic wr_first = 1'b0;
  logic link_reset;
  logic [WIDTH-1:0] rd_data;
  logic rd_first;
  logic rd_valid;
  logic rd_ready = 1'b0;

  int errors = 0;
  realtime settle = 0;

  ofdm_sbfifo dut (
    .clk_wr     (clk_wr),
    .rst_wr     (rst_wr),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_data    (wr_data),
    .wr_first   (wr_first),
    .link_reset (link_reset),
    .clk_rd     (clk_rd),
    .rst_rd     (rst_rd),
    .rd_data    (rd_data),
    .rd_first   (rd_first),
    .rd_valid   (rd_valid),
    .rd_ready   (rd_ready)
  );

  // Draw every random choice from one seeded sequence
  // Each simulator seeds its own per-process generators differently, so the
  // bench keeps a single state that the seed plusarg sets.
  int random_state = 1;

  function automatic int draw(int low, int high);
    return $dist_uniform(random_state, low, high);
  endfunction

  initial begin
    void'($value$plusargs("wr_period_ps=%d", wr_period));
    void'($value$plusargs("rd_period_ps=%d", rd_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first_reset=%s", first_reset));
    void'($value$plusargs("first_cycles=%d", first_cycles));
    rst_wr = (first_reset != "rd");
    rst_rd = (first_reset != "wr");
    random_state = seed;
    settle = 8.0 * (wr_period + rd_period);
  end

  always #(wr_period / 2) clk_wr = ~clk_wr;
  always #(rd_period / 2) clk_rd = ~clk_rd;

  // Write numbered words at a random rate
  int unsigned next_seq = 0;

  function automatic logic [WIDTH-1:0] word_of(int unsigned seq);
    return {seq, ~seq};
  endfunction

  always @(posedge clk_wr) begin
    if (wr_valid && wr_ready) begin
      next_seq <= next_seq + 1;
    end
  end

  always @(negedge clk_wr) begin
    wr_valid <= (draw(0, 99) < write_percent);
    wr_data <= word_of(next_seq);
    wr_first <= (next_seq % 8 == 0);
  end

  always @(negedge clk_rd) begin
    rd_ready <= (draw(0, 99) < read_percent);
  end

  // Note where each reset sequence may restart the words
  // The write side is stopped from the rise of link_reset, so a delivered word
  // is either the next one due or, after a cut, the first one written after
  // it. When the read side is probed, the cut is taken where it clears, after
  // which no older word may appear.
  int unsigned restart_points [$];
  bit strict_cut = 1'b0;
  int unsigned strict_restart = 0;
  logic link_reset_before = 1'b0;

  always @(posedge clk_wr) begin
    link_reset_before <= link_reset;
    if (link_reset && !link_reset_before) begin
      restart_points.push_back(next_seq);
    end
  end

  // Check each delivered word against the order of writing
  // From random flop values the first sequence may hand over power-up content
  // or words that the unreset write side took, so words are only followed,
  // and not judged, until the bench has settled.
  int unsigned expected_seq = 0;
  int received = 0;
  bit settled = 1'b0;
  logic written;

  assign written = (rd_data == word_of(rd_data[63:32])) && (rd_data[63:32] < next_seq);

  always @(posedge clk_rd) begin
    if (rd_valid && rd_ready && (settled || written)) begin
      automatic int unsigned seq = rd_data[63:32];
      automatic bit restart = strict_cut && seq == strict_restart;
      foreach (restart_points[i]) begin
        if (seq == restart_points[i]) begin
          restart = 1'b1;
        end
      end
      if (settled && (rd_data != word_of(seq) || rd_first != (seq % 8 == 0))) begin
        $display("FAIL %0t: corrupt word %h first %b", $time, rd_data, rd_first);
        errors++;
      end else if (settled && strict_cut && seq != strict_restart) begin
        $display("FAIL %0t: word %0d delivered after the read side cleared, where %0d was due", $time, seq,
                 strict_restart);
        errors++;
      end else if (settled && seq != expected_seq && !restart) begin
        $display("FAIL %0t: word %0d delivered where %0d was due", $time, seq, expected_seq);
        errors++;
      end
      restart_points = restart_points.find(point) with (point > seq);
      strict_cut = 1'b0;
      expected_seq = seq + 1;
      received++;
    end
  end

  // Check the port rules in every cycle
  logic rst_rd_before = 1'b0;

  always @(posedge clk_wr) begin
    if (wr_ready && (link_reset || rst_wr)) begin
      $display("FAIL %0t: wr_ready high during a reset", $time);
      errors++;
    end
  end

  always @(posedge clk_rd) begin
    if (rd_valid && rst_rd_before) begin
      $display("FAIL %0t: rd_valid high during a read-side reset", $time);
      errors++;
    end
    rst_rd_before <= rst_rd;
  end

  // Tell whether the read side runs, from inside the RTL or from its port
  // The probe bound into the RTL sets these, and a netlist run, which has no
  // probe, judges the read side by rd_valid alone.
  bit has_probe = 1'b0;
  logic probe_stopped = 1'b0;
  logic read_side_stopped;

  assign read_side_stopped = has_probe ? probe_stopped : ~rd_valid;

  // A side in a long reset keeps the other side stopped
  // The bound leaves room for one more sequence after a reset of the other
  // side, which the write side starts only once the previous one is over.
  realtime rst_wr_rise = 0;
  realtime rst_rd_rise = 0;
  realtime rst_wr_last = 0;
  realtime rst_rd_last = 0;

  always @(posedge rst_wr) rst_wr_rise = $realtime;
  always @(posedge rst_rd) rst_rd_rise = $realtime;
  always @(negedge rst_wr) rst_wr_last = $realtime;
  always @(negedge rst_rd) rst_rd_last = $realtime;

  logic rst_rd_held = 1'b0;
  logic rst_wr_held = 1'b0;

  always @(posedge clk_wr) begin
    if (rst_rd_held && $realtime - rst_rd_rise > settle && $realtime - rst_wr_last > settle && !link_reset) begin
      $display("FAIL %0t: write side runs during a long read-side reset", $time);
      errors++;
    end
    rst_rd_held <= rst_rd;
  end

  always @(posedge clk_rd) begin
    if (rst_wr_held && $realtime - rst_wr_rise > settle && $realtime - rst_rd_last > settle && !read_side_stopped) begin
      $display("FAIL %0t: read side runs during a long write-side reset", $time);
      errors++;
    end
    rst_wr_held <= rst_wr;
  end

  // Read side known soon after the first reset from an unknown start
  // Each side may start with either reset alone, and the read side must then
  // take a value through the handshake within KNOWN_LIMIT clk_rd cycles.
  bit first_done = 1'b0;
  int rd_cycles_after = 0;
  int rd_known_after = -1;

  always @(posedge clk_rd) begin
    if (first_done && !settled) begin
      if (rd_known_after < 0 && !$isunknown({rd_valid, rd_first})) begin
        rd_known_after = rd_cycles_after;
      end else if ($isunknown({rd_valid, rd_first})) begin
        rd_known_after = -1;
      end
      rd_cycles_after++;
      if (rd_cycles_after == KNOWN_LIMIT) begin
        if (rd_known_after < 0) begin
          $display("FAIL %0t: rd_valid unknown %0d clk_rd cycles after the first reset", $time, KNOWN_LIMIT);
          errors++;
        end else begin
          $display("ok   rd_valid known from clk_rd edge %0d after the first reset", rd_known_after);
        end
        settled = 1'b1;
      end
    end
  end

  // Control outputs stay known from then on
  always @(posedge clk_wr) begin
    if (settled && $isunknown({wr_ready, link_reset})) begin
      $display("FAIL %0t: write-side control output unknown", $time);
      errors++;
    end
  end

  always @(posedge clk_rd) begin
    if (settled && $isunknown({rd_valid, rd_first})) begin
      $display("FAIL %0t: read-side control output unknown", $time);
      errors++;
    end
  end

  // Reset drivers
  task automatic reset_wr(int cycles);
    @(negedge clk_wr);
    rst_wr = 1'b1;
    repeat (cycles) @(negedge clk_wr);
    rst_wr = 1'b0;
  endtask

  task automatic reset_rd(int cycles);
    @(negedge clk_rd);
    rst_rd = 1'b1;
    repeat (cycles) @(negedge clk_rd);
    rst_rd = 1'b0;
  endtask

  task automatic run_for(int cycles);
    repeat (cycles) @(posedge clk_wr);
  endtask

  // Let the FIFO drain and check that nothing written is missing
  task automatic drain(string phase);
    write_percent = 0;
    read_percent = 100;
    run_for(200);
    if (expected_seq != next_seq) begin
      $display("FAIL %s: %0d words written, next delivered would be %0d", phase, next_seq, expected_seq);
      errors++;
    end else begin
      $display("ok   %s: %0d words written, %0d delivered in all", phase, next_seq, received);
    end
    write_percent = 70;
    read_percent = 70;
  endtask

  initial begin
    #1;
    $display("clk_wr %0d ps, clk_rd %0d ps, seed %0d", wr_period, rd_period, seed);

    // Leave the first reset, from an unknown start
    $display("first reset: %s for %0d cycles", first_reset, first_cycles);
    fork
      if (rst_wr) begin
        repeat (first_cycles) @(negedge clk_wr);
        rst_wr = 1'b0;
      end
      if (rst_rd) begin
        repeat (first_cycles) @(negedge clk_rd);
        rst_rd = 1'b0;
      end
    join
    first_done = 1'b1;
    wait (settled);
    run_for(2000);
    drain("traffic");

    // Short pulses on each side
    run_for(300);
    reset_wr(1);
    run_for(300);
    drain("one-cycle write reset");
    run_for(300);
    reset_rd(1);
    run_for(300);
    drain("one-cycle read reset");

    // Long reset of one side while the other runs
    write_percent = 100;
    run_for(300);
    reset_rd(600);
    run_for(300);
    drain("long read reset");
    read_percent = 100;
    run_for(300);
    reset_wr(600);
    run_for(300);
    drain("long write reset");

    // Both sides, and one inside the other's sequence
    run_for(300);
    fork
      reset_wr(5);
      reset_rd(3);
    join
    run_for(300);
    drain("both resets");
    run_for(300);
    fork
      reset_wr(2);
      begin
        repeat (6) @(posedge clk_rd);
        reset_rd(2);
      end
    join
    run_for(300);
    drain("read reset inside a write-side sequence");

    // Long resets that start inside a sequence, so that the read side holds its acknowledge
    run_for(300);
    fork
      reset_wr(2);
      begin
        repeat (6) @(posedge clk_rd);
        reset_rd(100);
      end
    join
    run_for(300);
    drain("long read reset inside a write-side sequence");
    run_for(300);
    fork
      reset_wr(100);
      begin
        repeat (20) @(posedge clk_rd);
        reset_rd(100);
      end
    join
    run_for(300);
    drain("long resets of both sides, the write side first");

    // Backpressure until full, then a reset while full
    read_percent = 0;
    write_percent = 100;
    run_for(100);
    if (wr_ready) begin
      $display("FAIL: FIFO still ready after 100 cycles without reads");
      errors++;
    end
    reset_rd(2);
    read_percent = 70;
    run_for(300);
    drain("reset while full");

    // Random resets, including a second reset soon after the first
    for (int i = 0; i < 60; i++) begin
      run_for(draw(0, 40));
      case (draw(0, 3))
        0: reset_wr(draw(1, 30));
        1: reset_rd(draw(1, 30));
        2: fork
             reset_wr(draw(1, 10));
             reset_rd(draw(1, 10));
           join
        default: begin
          reset_wr(1);
          repeat (draw(1, 12)) @(posedge clk_wr);
          reset_wr(1);
        end
      endcase
    end
    run_for(300);
    drain("random resets");

    if (received < 1000) begin
      $display("FAIL: only %0d words delivered", received);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(20ms);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
