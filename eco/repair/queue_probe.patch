diff -ruN a/tb/chennai_ofdm_tb.sv b/tb/chennai_ofdm_tb.sv
--- a/tb/chennai_ofdm_tb.sv
+++ b/tb/chennai_ofdm_tb.sv
@@ -143,6 +143,8 @@
     .word_cycle (word_cycle)
   );
 
+  ofdm_tb_queue_monitor u_queue_monitor ();
+
   ofdm_tb_passthru u_passthru (
     .clk_noc      (clk_noc),
     .check_enable (pt_check),
@@ -843,6 +845,30 @@
     u_regport.expect_read(ADDR_TEST_CTRL, 32'h0, '1, "TEST_CTRL after leaving test mode");
   endtask
 
+  // Workload with staggered strobes, for the transform queue probe
+  // Streams 2, 1, 3 and 0 take each line 0, 30, 60 and 90 clk_dsp cycles
+  // after it starts, so that their forward requests reach the loop
+  // controller in that order and streams 3 and 0 find two transforms queued
+  // ahead of them. The schedule then differs from the model's, so the run
+  // holds the soft bits to the sent bits and not to the model's values,
+  // and prints what the probe compares between two copies.
+  task automatic run_queue_order();
+    read_case("workload");
+    u_scoreboard.exact_check = 1'b0;
+    u_samples.lag = '{90, 30, 0, 60};
+    start_case();
+    wait_symbols(int'(params[PARAM_SYMBOLS]));
+    check_packets(0, int'(params[PARAM_SYMBOLS]), 1'b1);
+    for (int n = 0; n < int'(params[PARAM_SYMBOLS]); n++) begin
+      for (int t = 0; t < 2; t++) begin
+        $display("queue_order: tuner %0d expected symbol %0d last word at clk_dsp cycle %0d", t, n,
+                 u_scoreboard.done_cycle[t][n]);
+      end
+    end
+    check_stream_states(3'd5, 4'hF, "after the staggered workload");
+    check_stream_registers(4'hF, 4'h0);
+  endtask
+
   // Sustained workload on all four streams
   task automatic run_workload();
     read_case("workload");
@@ -1960,6 +1986,7 @@
       "regmap":         run_regmap();
       "controllers":    run_controllers();
       "workload":       run_workload();
+      "queue_order":    run_queue_order();
       "acquisition":    run_acquisition();
       "resets":         run_resets();
       "backpressure":   run_backpressure();
diff -ruN a/tb/ofdm_tb_queue_monitor.sv b/tb/ofdm_tb_queue_monitor.sv
--- a/tb/ofdm_tb_queue_monitor.sv
+++ b/tb/ofdm_tb_queue_monitor.sv
@@ -0,0 +1,64 @@
+// Transform queue monitor of the queue probe
+// Prints each request that enters the transform engine's queue, and at the
+// end a checksum of every output of the block in every cycle of its clock,
+// so that the logs of two copies show whether any output differed. It
+// reaches inside the design, so it belongs to the probe alone and never to
+// the bench that sign-off runs.
+module ofdm_tb_queue_monitor;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam logic [63:0] PRIME = 64'h0000_0100_0000_01B3;
+
+  logic [63:0] noc_sum = 64'hCBF2_9CE4_8422_2325;
+  logic [63:0] reg_sum = 64'hCBF2_9CE4_8422_2325;
+  longint      noc_cycles = 0;
+  longint      reg_cycles = 0;
+  int          forwards = 0;
+  int          inverses = 0;
+
+  always @(posedge chennai_ofdm_tb.clk_dsp) begin
+    if (chennai_ofdm_tb.dut.u_fft.forward_push) begin
+      $display("queue_probe: forward %0d stream %0d symbol %0d at clk_dsp cycle %0d, %0d queued", forwards,
+               chennai_ofdm_tb.dut.u_fft.fwd_req_tag[1:0], chennai_ofdm_tb.dut.u_fft.fwd_req_tag[8:2],
+               chennai_ofdm_tb.dsp_cycle, chennai_ofdm_tb.dut.u_fft.queue_count);
+      forwards++;
+    end
+    if (chennai_ofdm_tb.dut.u_fft.inverse_push) begin
+      $display("queue_probe: inverse %0d stream %0d at clk_dsp cycle %0d, %0d queued", inverses,
+               chennai_ofdm_tb.dut.u_fft.inv_req_stream, chennai_ofdm_tb.dsp_cycle,
+               chennai_ofdm_tb.dut.u_fft.queue_count);
+      inverses++;
+    end
+  end
+
+  // Unknown bits count as 0, and a flag of each word says whether it had any
+  always @(posedge chennai_ofdm_tb.clk_noc) begin
+    bit [63:0] data;
+    bit [1:0]  flags;
+    data = chennai_ofdm_tb.sb_data;
+    flags = {chennai_ofdm_tb.sb_valid, chennai_ofdm_tb.sb_first};
+    noc_sum = (noc_sum ^ data) * PRIME;
+    noc_sum = (noc_sum ^ {59'd0, $isunknown(chennai_ofdm_tb.sb_data), $isunknown(chennai_ofdm_tb.sb_valid),
+                          $isunknown(chennai_ofdm_tb.sb_first), flags}) * PRIME;
+    noc_cycles++;
+  end
+
+  always @(posedge chennai_ofdm_tb.clk_reg) begin
+    bit [31:0] data;
+    bit        ack;
+    data = chennai_ofdm_tb.reg_rdata;
+    ack = chennai_ofdm_tb.reg_ack;
+    reg_sum = (reg_sum ^ {29'd0, $isunknown(chennai_ofdm_tb.reg_rdata), $isunknown(chennai_ofdm_tb.reg_ack), ack,
+                          data}) * PRIME;
+    reg_cycles++;
+  end
+
+  final begin
+    $display("queue_probe: %0d forward and %0d inverse requests queued", forwards, inverses);
+    $display("queue_probe: link outputs checksum %016h over %0d clk_noc cycles", noc_sum, noc_cycles);
+    $display("queue_probe: register outputs checksum %016h over %0d clk_reg cycles", reg_sum, reg_cycles);
+  end
+
+endmodule
diff -ruN a/tb/ofdm_tb_samples.sv b/tb/ofdm_tb_samples.sv
--- a/tb/ofdm_tb_samples.sv
+++ b/tb/ofdm_tb_samples.sv
@@ -40,6 +40,28 @@
   int          index [2];
   logic [63:0] next_cycle [2];
 
+  // Lag of each stream's strobe behind its pair's line, in clk_dsp cycles
+  // A stream's sample waits here until its lag has passed. Lags stay below
+  // the sample spacing, so that each stream's samples remain 128 cycles apart.
+  int          lag [4];
+  logic [3:0]  due;
+  logic [3:0]  due_valid;
+  logic [63:0] due_cycle [4];
+  logic [15:0] due_i [4];
+  logic [15:0] due_q [4];
+
+  // Hold one sample of a stream until its lag has passed
+  task automatic put(input int s, input logic valid, input logic [15:0] i, input logic [15:0] q);
+    if (lag[s] < 0 || lag[s] >= SAMPLE_SPACING) begin
+      fail($sformatf("stream %0d lags its pair by %0d cycles, the spacing is %0d", s, lag[s], SAMPLE_SPACING));
+    end
+    due[s] = 1'b1;
+    due_valid[s] = valid;
+    due_cycle[s] = dsp_cycle + 64'(lag[s]);
+    due_i[s] = i;
+    due_q[s] = q;
+  endtask
+
   function automatic void fail(input string text);
     errors++;
     $display("BENCH FAIL: samples: %s at %t", text, $realtime);
@@ -92,6 +114,9 @@
     noise_from = '{MAX_LINES, MAX_LINES, MAX_LINES, MAX_LINES};
     tail_noise = '0;
     index = '{0, 0};
+    lag = '{0, 0, 0, 0};
+    due = '0;
+    due_valid = '0;
     smp_valid = '0;
     smp_i = '0;
     smp_q = '0;
@@ -101,13 +126,12 @@
       for (int t = 0; t < 2; t++) begin
         if (running && index[t] < lines && dsp_cycle == next_cycle[t]) begin
           for (int s = 2 * t; s < 2 * t + 2; s++) begin
-            smp_valid[s] = enable[s];
             if (index[t] < noise_from[s]) begin
-              smp_i[16*s +: 16] = samples[index[t]][32*s +: 16];
-              smp_q[16*s +: 16] = samples[index[t]][32*s+16 +: 16];
+              put(s, enable[s], samples[index[t]][32*s +: 16], samples[index[t]][32*s+16 +: 16]);
             end else begin
-              smp_i[16*s +: 16] = 16'(int'($urandom % NOISE_RANGE) - NOISE_RANGE / 2);
-              smp_q[16*s +: 16] = 16'(int'($urandom % NOISE_RANGE) - NOISE_RANGE / 2);
+              logic [15:0] noise_i;
+              noise_i = 16'(int'($urandom % NOISE_RANGE) - NOISE_RANGE / 2);
+              put(s, enable[s], noise_i, 16'(int'($urandom % NOISE_RANGE) - NOISE_RANGE / 2));
             end
           end
           index[t]++;
@@ -118,14 +142,22 @@
         end else if (running && index[t] >= lines && dsp_cycle == next_cycle[t]) begin
           for (int s = 2 * t; s < 2 * t + 2; s++) begin
             if (tail_noise[s] && enable[s]) begin
-              smp_valid[s] = 1'b1;
-              smp_i[16*s +: 16] = 16'(int'($urandom % NOISE_RANGE) - NOISE_RANGE / 2);
-              smp_q[16*s +: 16] = 16'(int'($urandom % NOISE_RANGE) - NOISE_RANGE / 2);
+              logic [15:0] noise_i;
+              noise_i = 16'(int'($urandom % NOISE_RANGE) - NOISE_RANGE / 2);
+              put(s, 1'b1, noise_i, 16'(int'($urandom % NOISE_RANGE) - NOISE_RANGE / 2));
             end
           end
           next_cycle[t] = next_cycle[t] + 64'(SAMPLE_SPACING);
         end
       end
+      for (int s = 0; s < 4; s++) begin
+        if (due[s] && dsp_cycle == due_cycle[s]) begin
+          smp_valid[s] = due_valid[s];
+          smp_i[16*s +: 16] = due_i[s];
+          smp_q[16*s +: 16] = due_q[s];
+          due[s] = 1'b0;
+        end
+      end
     end
   end
 
