// Reset synchronizer, synchronizer, clock mux and pass-through testbench
`timescale 1ps/1ps
module clocking_tb;

  localparam int PERIOD = 954;
  localparam int PASS_WIDTH = 300;

  logic clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic test_mode = 1'b0;
  logic quiet_slow;
  logic rst_slow;
  logic quiet_fast;
  logic rst_fast;

  int errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  ofdm_rstsync #(.QUIET_CYCLES(4)) dut_rstsync_quiet (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .test_mode (test_mode),
    .quiet     (quiet_slow),
    .rst       (rst_slow)
  );

  ofdm_rstsync #(.QUIET_CYCLES(0)) dut_rstsync_plain (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .test_mode (test_mode),
    .quiet     (quiet_fast),
    .rst       (rst_fast)
  );

  // Record the edge at which each output changes
  int edge_count = 0;
  int quiet_rise = -1;
  int rst_rise = -1;
  int quiet_fall = -1;
  int rst_fall = -1;
  int plain_rise = -1;
  int plain_fall = -1;
  int rst_cycles = 0;
  logic quiet_before = 1'b0;
  logic rst_before = 1'b0;
  logic plain_before = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    #1;
    if (quiet_slow && !quiet_before) quiet_rise = edge_count;
    if (!quiet_slow && quiet_before) quiet_fall = edge_count;
    if (rst_slow && !rst_before) rst_rise = edge_count;
    if (!rst_slow && rst_before) rst_fall = edge_count;
    if (rst_fast && !plain_before) plain_rise = edge_count;
    if (!rst_fast && plain_before) plain_fall = edge_count;
    if (rst_slow) rst_cycles++;
    if (rst_slow && !quiet_slow) begin
      $display("FAIL %0t: reset without quiet", $time);
      errors++;
    end
    if (quiet_fast !== rst_fast) begin
      $display("FAIL %0t: quiet differs from rst with no quiet cycles", $time);
      errors++;
    end
    quiet_before = quiet_slow;
    rst_before = rst_slow;
    plain_before = rst_fast;
  end

  task automatic clear_marks();
    quiet_rise = -1;
    rst_rise = -1;
    quiet_fall = -1;
    rst_fall = -1;
    plain_rise = -1;
    plain_fall = -1;
    rst_cycles = 0;
  endtask

  task automatic expect_range(string what, int value, int low, int high);
    if (value < low || value > high) begin
      $display("FAIL %s: edge %0d, expected %0d to %0d", what, value, low, high);
      errors++;
    end
  endtask

  // Drive the pin at an odd offset from the clock edge
  int pin_edge = 0;

  task automatic pin(logic level, int offset);
    @(posedge clk);
    #(offset);
    rst_n_pin = level;
    pin_edge = edge_count;
  endtask

  // Pass-through
  logic [PASS_WIDTH-1:0] we_in = '0;
  logic [PASS_WIDTH-1:0] ew_in = '0;
  logic [PASS_WIDTH-1:0] we_out;
  logic [PASS_WIDTH-1:0] ew_out;
  logic [PASS_WIDTH-1:0] we_history [3];
  logic [PASS_WIDTH-1:0] ew_history [3];
  int pass_checked = 0;

  ofdm_passthru dut_passthru (
    .clk       (clk),
    .pt_we_in  (we_in),
    .pt_we_out (we_out),
    .pt_ew_in  (ew_in),
    .pt_ew_out (ew_out)
  );

  always @(posedge clk) begin
    if (edge_count > 4) begin
      if (we_out !== we_history[1] || ew_out !== ew_history[1]) begin
        $display("FAIL %0t: pass-through output is not the input of two edges before", $time);
        errors++;
      end
      pass_checked++;
    end
    we_history[1] <= we_history[0];
    ew_history[1] <= ew_history[0];
    we_history[0] <= we_in;
    ew_history[0] <= ew_in;
  end

  always @(negedge clk) begin
    for (int i = 0; i < PASS_WIDTH; i += 32) begin
      we_in[i +: 32] <= $urandom;
      ew_in[i +: 32] <= $urandom;
    end
  end

  // Synchronizer of three stages on a five-bit value
  logic [4:0] sync_in = '0;
  logic [4:0] sync_out;

  ofdm_sync #(.STAGES(3), .WIDTH(5)) dut_sync (
    .clk (clk),
    .d   (sync_in),
    .q   (sync_out)
  );

  // Clock mux
  logic clk_b = 1'b0;
  logic sel_b = 1'b0;
  logic mux_out;

  ofdm_clkmux dut_mux (
    .clk_a   (clk),
    .clk_b   (clk_b),
    .sel_b   (sel_b),
    .clk_out (mux_out)
  );

  initial begin
    // Power-up with the pin low
    $display("power-up reset");
    repeat (12) @(posedge clk);
    #2;
    if (rst_slow !== 1'b1 || quiet_slow !== 1'b1 || rst_fast !== 1'b1) begin
      $display("FAIL: outputs %b %b %b during power-up reset", quiet_slow, rst_slow, rst_fast);
      errors++;
    end

    // Release, then a long reset
    $display("release and assertion timing");
    clear_marks();
    pin(1'b1, 100);
    repeat (8) @(posedge clk);
    expect_range("release of quiet", quiet_fall - pin_edge, 3, 4);
    if (quiet_fall != rst_fall || plain_fall != rst_fall) begin
      $display("FAIL: quiet and rst did not fall together (%0d, %0d, %0d)", quiet_fall, rst_fall, plain_fall);
      errors++;
    end
    clear_marks();
    pin(1'b0, 300);
    repeat (12) @(posedge clk);
    expect_range("assertion of quiet", quiet_rise - pin_edge, 3, 4);
    if (rst_rise - quiet_rise != 4) begin
      $display("FAIL: rst rose %0d edges after quiet, expected 4", rst_rise - quiet_rise);
      errors++;
    end
    if (plain_rise != quiet_rise) begin
      $display("FAIL: the plain instance rose at edge %0d, quiet at %0d", plain_rise, quiet_rise);
      errors++;
    end
    pin(1'b1, 50);
    repeat (8) @(posedge clk);

    // Short pulses run to at least one cycle of reset
    $display("short pulses");
    for (int width = 1; width <= 3; width++) begin
      clear_marks();
      pin(1'b0, 200);
      repeat (width) @(posedge clk);
      #200;
      rst_n_pin = 1'b1;
      repeat (14) @(posedge clk);
      if (rst_cycles < 1 || quiet_rise < 0 || quiet_fall != rst_fall) begin
        $display("FAIL: pulse of %0d cycles gave %0d reset cycles", width, rst_cycles);
        errors++;
      end else begin
        $display("ok   pulse of %0d cycles: %0d reset cycles", width, rst_cycles);
      end
    end

    // Test mode follows the pin at once
    $display("test mode bypass");
    test_mode = 1'b1;
    #10;
    if (rst_slow !== 1'b0 || quiet_slow !== 1'b0 || rst_fast !== 1'b0) begin
      $display("FAIL: test mode outputs not low with the pin high");
      errors++;
    end
    rst_n_pin = 1'b0;
    #10;
    if (rst_slow !== 1'b1 || quiet_slow !== 1'b1 || rst_fast !== 1'b1) begin
      $display("FAIL: test mode outputs do not follow the pin");
      errors++;
    end
    rst_n_pin = 1'b1;
    #10;
    if (rst_slow !== 1'b0 || rst_fast !== 1'b0) begin
      $display("FAIL: test mode outputs do not follow the pin release");
      errors++;
    end
    test_mode = 1'b0;

    // Synchronizer latency
    $display("synchronizer");
    @(negedge clk);
    sync_in = 5'h15;
    repeat (2) @(posedge clk);
    #1;
    if (sync_out === 5'h15) begin
      $display("FAIL: three-stage synchronizer passed the value after two edges");
      errors++;
    end
    @(posedge clk);
    #1;
    if (sync_out !== 5'h15) begin
      $display("FAIL: three-stage synchronizer did not pass the value after three edges");
      errors++;
    end

    // Clock mux selects each input, switched while both are low
    $display("clock mux");
    @(negedge clk);
    #10;
    if (mux_out !== 1'b0) begin
      $display("FAIL: mux output high with clk_a low");
      errors++;
    end
    @(posedge clk);
    #10;
    if (mux_out !== 1'b1) begin
      $display("FAIL: mux does not pass clk_a");
      errors++;
    end
    @(negedge clk);
    sel_b = 1'b1;
    @(posedge clk);
    #10;
    if (mux_out !== 1'b0) begin
      $display("FAIL: mux passes clk_a with sel_b high");
      errors++;
    end
    clk_b = 1'b1;
    #10;
    if (mux_out !== 1'b1) begin
      $display("FAIL: mux does not pass clk_b");
      errors++;
    end
    clk_b = 1'b0;

    repeat (20) @(posedge clk);
    if (pass_checked < 50) begin
      $display("FAIL: only %0d pass-through cycles checked", pass_checked);
      errors++;
    end else begin
      $display("ok   pass-through: %0d cycles checked", pass_checked);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
