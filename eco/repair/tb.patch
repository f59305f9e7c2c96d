diff -ru a/tb/chennai_ofdm_tb.sv b/tb/chennai_ofdm_tb.sv
--- a/tb/chennai_ofdm_tb.sv
+++ b/tb/chennai_ofdm_tb.sv
@@ -379,8 +379,11 @@
   endtask
 
   // Check the packets of the expected tuners
-  task automatic check_packets(input int from, input int to, input logic check_flags);
+  task automatic check_packets(input int from, input int to, input logic check_flags, input logic [1:0] tuners = 2'b11);
     for (int t = 0; t < 2; t++) begin
+      if (!tuners[t]) begin
+        continue;
+      end
       if (params[PARAM_TUNERS][t]) begin
         u_scoreboard.expect_complete(t, from, to);
         for (int n = from; n < to && check_flags; n++) begin
@@ -619,6 +622,69 @@
     u_regport.write(ADDR_LOOP_CFG, LOOP_CFG_RESET);
     u_regport.write(ADDR_TEST_CTRL, 32'h0);
     u_regport.expect_read(ADDR_TEST_CTRL, 32'h0, '1, "TEST_CTRL");
+    twiddle_under_reset();
+  endtask
+
+  // TWIDDLE accesses that meet a clk_dsp reset
+  // rst_dsp_n falls at a delay after reg_req rises and stays low for three
+  // clk_dsp cycles. The delay is swept in steps of half a nanosecond over
+  // twenty clk_dsp cycles, so that the reset meets every step of the
+  // access. The write must be made and the read must return the entry,
+  // because the reset keeps the table.
+  localparam int RESET_SWEEP_STEPS = 41;
+  localparam real RESET_SWEEP_STEP_NS = 0.5;
+  localparam logic [31:0] TWIDDLE_READ_VALUE = 32'hC0DE_1770;
+
+  task automatic table_access_in_reset(input logic write, input logic [15:0] address, input logic [31:0] data,
+                                       input real delay_ns, output logic [31:0] rdata);
+    fork
+      u_regport.access(write, address, data);
+      begin
+        @(posedge reg_req);
+        u_clocks.wait_ns(delay_ns);
+        u_clocks.pulse_reset("rst_dsp_n", 3.0 * u_clocks.dsp_period_ns);
+      end
+    join
+    rdata = u_regport.last_rdata;
+  endtask
+
+  task automatic twiddle_under_reset();
+    logic [31:0] value;
+    logic [31:0] data;
+    real         delay_ns;
+    int          lost;
+    int          wrong;
+
+    // Write entry 5 across the reset, then read it back without one
+    lost = 0;
+    for (int i = 0; i < RESET_SWEEP_STEPS; i++) begin
+      delay_ns = real'(i) * RESET_SWEEP_STEP_NS;
+      value = {16'h5A00 + 16'(i), 16'h03E8};
+      table_access_in_reset(1'b1, ADDR_TWIDDLE + 16'd5, value, delay_ns, data);
+      u_regport.read(ADDR_TWIDDLE + 16'd5, data);
+      if (data !== value) begin
+        lost++;
+        fail($sformatf("TWIDDLE 5 written with 0x%08h while rst_dsp_n fell %0.2f ns after reg_req reads 0x%08h, the write was lost",
+                       value, delay_ns, data));
+      end
+    end
+    $display("regmap: %0d TWIDDLE writes across rst_dsp_n, %0d lost at %t", RESET_SWEEP_STEPS, lost, $realtime);
+
+    // Read entry 6 across the reset
+    wrong = 0;
+    u_regport.write(ADDR_TWIDDLE + 16'd6, TWIDDLE_READ_VALUE);
+    for (int i = 0; i < RESET_SWEEP_STEPS; i++) begin
+      delay_ns = real'(i) * RESET_SWEEP_STEP_NS;
+      table_access_in_reset(1'b0, ADDR_TWIDDLE + 16'd6, 32'h0, delay_ns, data);
+      if (data !== TWIDDLE_READ_VALUE) begin
+        wrong++;
+        fail($sformatf("TWIDDLE 6 read while rst_dsp_n fell %0.2f ns after reg_req returned 0x%08h, the entry holds 0x%08h",
+                       delay_ns, data, TWIDDLE_READ_VALUE));
+      end
+    end
+    $display("regmap: %0d TWIDDLE reads across rst_dsp_n, %0d wrong at %t", RESET_SWEEP_STEPS, wrong, $realtime);
+    u_regport.expect_read(ADDR_TWIDDLE + 16'd6, TWIDDLE_READ_VALUE, '1, "TWIDDLE 6 after the resets");
+    u_regport.expect_read(ADDR_CTRL, CTRL_RESET, '1, "CTRL after the resets");
   endtask
 
   // Controllers in shift and capture
@@ -807,7 +873,14 @@
     expected_state = '{3'd5, 3'd5, 3'd4, 3'd4};
     u_link.ready_percent = 80;
     start_case();
-    wait_case_end();
+    frame_watch = 1'b1;
+    fork
+      begin
+        wait_case_end();
+        frame_watch = 1'b0;
+      end
+      watch_stream_frames();
+    join
     check_packets(0, int'(params[PARAM_SYMBOLS]), 1'b1);
     for (int s = 0; s < 4; s++) begin
       u_regport.read(ADDR_STREAM_STATUS + 16'(s), status);
@@ -829,6 +902,88 @@
     check_stream_registers(4'hF);
   endtask
 
+  // Frame count of a stream that joins its tracking partner
+  // STREAM_STATUS of the streams of each tuner that the case expects to
+  // send is read every 100 clk_reg cycles while frame_watch is high, and
+  // every 2,000 until one of them first reads state 4,
+  // which no stream leaves for state 5 in less than a symbol's useful part.
+  // From its first read in state 5 a stream's frame
+  // must agree with its partner's, when the partner tracks too, and with
+  // the tuner's last header, and it never goes back while the stream
+  // tracks. Two counts whose symbol indices lie more than 37 apart
+  // straddle a null, so the one at the lower index is a frame ahead.
+  localparam int FRAME_WATCH_CYCLES = 100;
+  localparam int FRAME_SEARCH_CYCLES = 2000;
+  logic frame_watch = 1'b0;
+
+  function automatic logic frames_agree(input logic [11:0] frame, input int symbol, input logic [11:0] other_frame,
+                                        input int other_symbol);
+    if (symbol + 37 < other_symbol) begin
+      return frame == other_frame + 12'd1;
+    end else if (other_symbol + 37 < symbol) begin
+      return other_frame == frame + 12'd1;
+    end
+    return frame == other_frame;
+  endfunction
+
+  task automatic watch_stream_frames();
+    logic [31:0] status [4];
+    logic [31:0] last [4];
+    int          polls;
+    logic        waiting;
+    for (int s = 0; s < 4; s++) begin
+      last[s] = '0;
+    end
+    polls = 0;
+    waiting = 1'b0;
+    while (frame_watch) begin
+      repeat (waiting ? FRAME_WATCH_CYCLES : FRAME_SEARCH_CYCLES) @(negedge clk_reg);
+      for (int s = 0; s < 4; s++) begin
+        status[s] = '0;
+        if (params[PARAM_TUNERS][s / 2]) begin
+          u_regport.read(ADDR_STREAM_STATUS + 16'(s), status[s]);
+          waiting |= status[s][2:0] >= 3'd4 && status[s][2:0] <= 3'd5;
+        end
+      end
+      polls++;
+      for (int s = 0; s < 4; s++) begin
+        int          partner;
+        int          tuner;
+        logic [11:0] frame;
+        int          symbol;
+        partner = s ^ 1;
+        tuner = s / 2;
+        frame = status[s][27:16];
+        symbol = int'(status[s][15:8]);
+        if (status[s][2:0] !== 3'd5) begin
+          continue;
+        end
+
+        // Report the first read in state 5 and hold the count from there on
+        if (last[s][2:0] !== 3'd5) begin
+          $display("%s: stream %0d reads state 5 with frame %0d symbol %0d, partner state %0d frame %0d symbol %0d at %t",
+                   test_name, s, frame, symbol, status[partner][2:0], status[partner][27:16], status[partner][15:8],
+                   $realtime);
+        end else if (12'(frame - last[s][27:16]) > 12'd1) begin
+          fail($sformatf("stream %0d frame count went from %0d back to %0d while it tracks", s, last[s][27:16], frame));
+        end
+        if (status[partner][2:0] === 3'd5
+            && !frames_agree(frame, symbol, status[partner][27:16], int'(status[partner][15:8]))) begin
+          fail($sformatf("stream %0d tracks with frame %0d symbol %0d, its tracking partner stream %0d with frame %0d symbol %0d",
+                         s, frame, symbol, partner, status[partner][27:16], status[partner][15:8]));
+        end
+        if (u_scoreboard.headers[tuner] != 0
+            && !frames_agree(frame, symbol, u_scoreboard.header_frame[tuner], u_scoreboard.header_symbol[tuner])) begin
+          fail($sformatf("stream %0d tracks with frame %0d symbol %0d, tuner %0d's last header carries frame %0d symbol %0d",
+                         s, frame, symbol, tuner, u_scoreboard.header_frame[tuner], u_scoreboard.header_symbol[tuner]));
+        end
+      end
+      last = status;
+    end
+    $display("%s: STREAM_STATUS of the expected tuners' streams read %0d times while the case played", test_name,
+             polls);
+  endtask
+
   // Compare the stream registers with the model's loops at the end of a case
   // STREAM_FREQ is compared only on the streams in frequency_streams, because a
   // bench that moves a tuner in time changes which symbols give a guard angle.
@@ -1065,10 +1220,14 @@
 
   task automatic run_backpressure();
     logic [31:0] cut_count;
+    logic [31:0] status;
     read_case("traffic");
     if (params[PARAM_SYMBOLS] != 32'd3) begin
       fail($sformatf("the stall needs three expected symbols, the case gives %0d", params[PARAM_SYMBOLS]));
     end
+    // Skip the exact check of tuner 1's third symbol, which stream 2's restart may leave to one antenna
+    u_scoreboard.exact_skip[1][2] = 1'b1;
+    u_samples.tail_noise = 4'h4;
     start_case();
     wait_mid_packet(0, 40);
     u_link.hold_low = 1'b1;
@@ -1076,6 +1235,7 @@
     dsp_cycles(STALL_CYCLES);
     u_link.hold_low = 1'b0;
     $display("backpressure: sb_ready released at clk_dsp cycle %0d", dsp_cycle);
+    restart_waiting_stream();
     wait_symbols(3);
 
     // Check what each tuner lost
@@ -1095,11 +1255,12 @@
       if (u_scoreboard.packets[t][1] != 0) begin
         fail($sformatf("tuner %0d sent its second symbol, whose deadline fell in the stall", t));
       end
-      if (u_scoreboard.flags[t][2][2] !== 1'b1) begin
+      if (u_scoreboard.packets[t][2] != 0 && u_scoreboard.flags[t][2][2] !== 1'b1) begin
         fail($sformatf("tuner %0d symbol after the stall lacks the cut flag", t));
       end
     end
-    check_packets(2, 3, 1'b1);
+    check_packets(2, 3, 1'b1, 2'b01);
+    check_restarted_symbol();
     if (u_scoreboard.short_packets != 1) begin
       fail($sformatf("%0d packets cut short, the stall cuts one", u_scoreboard.short_packets));
     end
@@ -1110,7 +1271,64 @@
     if (cut_count !== 32'd4) begin
       fail($sformatf("LINK_STATUS reads 0x%08h, the stall abandoned 4 symbols", cut_count));
     end
-    check_stream_registers(4'hF);
+    check_stream_registers(4'hB);
+    u_regport.read(ADDR_STREAM_STATUS + 16'd2, status);
+    $display("backpressure: stream 2 STREAM_STATUS 0x%08h after its restart", status);
+    if (status[2:0] === 3'd0 || status[2:0] > 3'd3) begin
+      fail($sformatf("stream 2 STREAM_STATUS 0x%08h after it was enabled again, expected acquisition", status));
+    end
+  endtask
+
+  // Stream 2 disabled and enabled again while its third symbol waits
+  // Stream 2's forward transform comes third, after streams 0 and 1, so it
+  // starts about 26,000 cycles after the useful parts end. CTRL clears
+  // stream 2's enable RESTART_DELAY cycles after its last useful sample and
+  // sets it again RESTART_OFF_CYCLES after that write is acknowledged. The
+  // stream then searches for a null in the noise that it takes after the
+  // case's last line, so its capture memory must stay untouched until the
+  // transform and the readout are done with it. Its registers are held to
+  // the model's final words first, which they reach within a few lines
+  // after the useful part.
+  localparam int RESTART_READ_DELAY = 1024;
+  localparam int RESTART_DELAY = 2000;
+  localparam int RESTART_OFF_CYCLES = 1000;
+
+  task automatic restart_waiting_stream();
+    logic [63:0] useful_end;
+    useful_end = u_samples.start_cycle + 64'd1
+                 + 64'(SAMPLE_SPACING) * 64'(params[PARAM_USEFUL_END] + 32'(2 * SYMBOL_SAMPLES));
+    while (dsp_cycle < useful_end + 64'(RESTART_READ_DELAY)) begin
+      @(negedge clk_dsp);
+    end
+    check_stream_registers(4'h4);
+    while (dsp_cycle < useful_end + 64'(RESTART_DELAY)) begin
+      @(negedge clk_dsp);
+    end
+    u_regport.write(ADDR_CTRL, case_ctrl() & ~32'h4);
+    $display("backpressure: stream 2 disabled %0d clk_dsp cycles after its third symbol's useful part",
+             dsp_cycle - useful_end);
+    dsp_cycles(RESTART_OFF_CYCLES);
+    u_regport.write(ADDR_CTRL, case_ctrl());
+    $display("backpressure: stream 2 enabled again %0d clk_dsp cycles after its third symbol's useful part",
+             dsp_cycle - useful_end);
+  endtask
+
+  // A symbol of a disabled stream may be sent or not, and if sent it is whole and carries the sent bits
+  task automatic check_restarted_symbol();
+    if (u_scoreboard.packets[1][2] == 0) begin
+      $display("backpressure: tuner 1 did not send its third symbol after stream 2's restart");
+      return;
+    end
+    $display("backpressure: tuner 1 sent its third symbol with flags %04b, %0d data words and %0d bit errors",
+             u_scoreboard.flags[1][2][3:0], u_scoreboard.data_words[1][2], u_scoreboard.bit_errors[1][2]);
+    if (u_scoreboard.packets[1][2] != 1 || u_scoreboard.done_cycle[1][2] == '0) begin
+      fail($sformatf("tuner 1 sent its third symbol %0d times with %0d data words after stream 2's restart",
+                     u_scoreboard.packets[1][2], u_scoreboard.data_words[1][2]));
+    end
+    if (u_scoreboard.bit_errors[1][2] > int'(params[PARAM_MAX_ERRORS])) begin
+      fail($sformatf("tuner 1 sent its third symbol with %0d wrong bits, stream 2 was disabled and enabled again while the symbol waited for the transform",
+                     u_scoreboard.bit_errors[1][2]));
+    end
   endtask
 
   // Table access while the transforms run
diff -ru a/tb/ofdm_tb_samples.sv b/tb/ofdm_tb_samples.sv
--- a/tb/ofdm_tb_samples.sv
+++ b/tb/ofdm_tb_samples.sv
@@ -34,6 +34,9 @@
   localparam int NOISE_RANGE = 33;
   int noise_from [4];
 
+  // Streams that go on taking noise alone after the case's last line
+  logic [3:0] tail_noise;
+
   int          index [2];
   logic [63:0] next_cycle [2];
 
@@ -87,6 +90,7 @@
     errors = 0;
     offset = '{0, 0};
     noise_from = '{MAX_LINES, MAX_LINES, MAX_LINES, MAX_LINES};
+    tail_noise = '0;
     index = '{0, 0};
     smp_valid = '0;
     smp_i = '0;
@@ -111,6 +115,15 @@
           if (t == 0 && index[t] % PROGRESS_LINES == 0) begin
             $display("samples: line %0d of %0d at clk_dsp cycle %0d", index[t], lines, dsp_cycle);
           end
+        end else if (running && index[t] >= lines && dsp_cycle == next_cycle[t]) begin
+          for (int s = 2 * t; s < 2 * t + 2; s++) begin
+            if (tail_noise[s] && enable[s]) begin
+              smp_valid[s] = 1'b1;
+              smp_i[16*s +: 16] = 16'(int'($urandom % NOISE_RANGE) - NOISE_RANGE / 2);
+              smp_q[16*s +: 16] = 16'(int'($urandom % NOISE_RANGE) - NOISE_RANGE / 2);
+            end
+          end
+          next_cycle[t] = next_cycle[t] + 64'(SAMPLE_SPACING);
         end
       end
     end
diff -ru a/tb/ofdm_tb_scoreboard.sv b/tb/ofdm_tb_scoreboard.sv
--- a/tb/ofdm_tb_scoreboard.sv
+++ b/tb/ofdm_tb_scoreboard.sv
@@ -74,6 +74,8 @@
   int          cut_flags [2];
   int          short_packets;
   int          earlier [2];
+  logic [11:0] header_frame [2];
+  int          header_symbol [2];
 
   int errors;
 
@@ -104,6 +106,8 @@
       headers[t] = 0;
       cut_flags[t] = 0;
       earlier[t] = 0;
+      header_frame[t] = '0;
+      header_symbol[t] = 0;
       for (int n = 0; n < MAX_SYMBOLS; n++) begin
         packets[t][n] = 0;
         data_words[t][n] = 0;
@@ -248,6 +252,8 @@
     symbol = int'(word[39:32]);
     cut = word[2];
     headers[tuner]++;
+    header_frame[tuner] = word[51:40];
+    header_symbol[tuner] = symbol;
     if (word[63:60] !== 4'hA) begin
       fail($sformatf("header 0x%016h has type %h", word, word[63:60]));
     end
