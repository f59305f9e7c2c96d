--- a/tb/chennai_ofdm_tb.sv
+++ b/tb/chennai_ofdm_tb.sv
@@ -1775,6 +1775,191 @@
     check_stream_registers(4'hF);
   endtask
 
+  // Stream 2 loses its signal for three phase-reference symbols
+  // The case's stream 2 carries noise alone from a guard of frame 0 to one of
+  // frame 3 after its third phase-reference symbol, and then its signal again:
+  // later than before by more than the guard in signal_loss and
+  // signal_silence, with its old timing in signal_return. In signal_loss the
+  // noise has its signal's power; in signal_silence and signal_return it
+  // keeps the level it had beside the signal, so that the front end sees a
+  // run below the null threshold far longer than a null. The run polls
+  // STREAM_STATUS of every stream, stream 2 first and stream 3 right after
+  // it. Stream 2 must be in the null search from its signal's return until
+  // the first null after it has ended. The run ends once stream 2 tracks
+  // again and two headers of tuner 1 have followed, or when the three frames
+  // after the return have passed.
+  localparam int LOSS_PARAM_LOSS_LINE = 9;
+  localparam int LOSS_PARAM_RETURN_LINE = 10;
+  localparam int LOSS_PARAM_MOVE_LINES = 11;
+  localparam int LOSS_PARAM_NULL_END_LINE = 12;
+  localparam int FRAME_LINES = 196608;
+  localparam int GUARD_LINES = 504;
+  localparam int HALF_SYMBOL_LINES = 1276;
+  localparam int TRACKING_FRAMES = 3;
+  localparam int POLL_CYCLES = 100;
+  localparam int REPORT_LINES = 65536;
+  localparam int JOIN_HEADERS = 2;
+
+  // Frame count of a later symbol from the frame and symbol of an earlier status
+  // The signal returns with stream 3's timing or later, so stream 3 and the
+  // headers of tuner 1 are at or after stream 2's last useful part, and a
+  // lower symbol index lies in the next frame.
+  function automatic logic [11:0] frame_after(input logic [31:0] status, input logic [7:0] later_symbol);
+    return (later_symbol >= status[15:8]) ? status[27:16] : status[27:16] + 12'd1;
+  endfunction
+
+  task automatic run_signal_loss(input string name);
+    logic [31:0] status [4];
+    logic [2:0]  state [4];
+    logic [31:0] frequency;
+    logic [3:0]  missed;
+    logic        locked;
+    logic        searched;
+    logic        joined;
+    int          line;
+    int          loss_line;
+    int          return_line;
+    int          move_lines;
+    int          null_end_line;
+    int          tracking_line;
+    int          report_line;
+    int          headers;
+    logic [63:0] give_up;
+    logic [63:0] header;
+    read_case(name);
+    loss_line = int'(params[LOSS_PARAM_LOSS_LINE]);
+    return_line = int'(params[LOSS_PARAM_RETURN_LINE]);
+    move_lines = int'(params[LOSS_PARAM_MOVE_LINES]);
+    null_end_line = int'(params[LOSS_PARAM_NULL_END_LINE]);
+    tracking_line = return_line + TRACKING_FRAMES * FRAME_LINES;
+    if (params[LOSS_PARAM_NULL_END_LINE] === UNREAD || $isunknown(params[LOSS_PARAM_NULL_END_LINE])
+        || loss_line >= return_line || null_end_line <= return_line || null_end_line > return_line + FRAME_LINES
+        || tracking_line > int'(params[PARAM_LINES])) begin
+      fail($sformatf("%s/params.hex gives no loss and return of stream 2 that the case holds", case_dir));
+    end
+    if (move_lines != 0 && (move_lines <= GUARD_LINES || move_lines >= HALF_SYMBOL_LINES)) begin
+      fail($sformatf("stream 2's signal returns %0d lines later, the run needs its old timing, or more than the guard and less than half a symbol",
+                     move_lines));
+    end
+    stop_if_unreadable();
+    u_scoreboard.allow_unexpected = 1'b1;
+    start_case();
+    $display("%s: stream 2 carries noise from line %0d and its signal from line %0d, %0d lines later, and must track by line %0d", name,
+             loss_line, return_line, move_lines, tracking_line);
+
+    state = '{3'd0, 3'd0, 3'd0, 3'd0};
+    missed = '0;
+    locked = 1'b0;
+    searched = 1'b0;
+    joined = 1'b0;
+    report_line = REPORT_LINES;
+    while (!joined) begin
+      repeat (POLL_CYCLES) @(negedge clk_reg);
+      line = u_samples.index[1];
+      for (int n = 2; n < 6; n++) begin
+        u_regport.read(ADDR_STREAM_STATUS + 16'(n % 4), status[n % 4]);
+      end
+
+      // Report the progress and every change of state
+      if (line >= report_line) begin
+        $display("%s: line %0d of %0d, states %0d %0d %0d %0d", name, line, params[PARAM_LINES], status[0][2:0],
+                 status[1][2:0], status[2][2:0], status[3][2:0]);
+        report_line += REPORT_LINES;
+      end
+      for (int s = 0; s < 4; s++) begin
+        if (status[s][2:0] !== state[s]) begin
+          $display("%s: stream %0d from state %0d to %0d at line %0d, frame %0d symbol %0d", name, s, state[s],
+                   status[s][2:0], line, status[s][27:16], status[s][15:8]);
+          state[s] = status[s][2:0];
+        end
+      end
+
+      // Hold the other streams to tracking once all four track
+      if (!locked && state[0] == 3'd5 && state[1] == 3'd5 && state[2] == 3'd5 && state[3] == 3'd5) begin
+        locked = 1'b1;
+        $display("%s: every stream tracks at line %0d", name, line);
+      end
+      if (!locked && line >= loss_line) begin
+        fail($sformatf("not every stream tracked before stream 2's signal was lost at line %0d", loss_line));
+        locked = 1'b1;
+      end
+      for (int s = 0; s < 4; s++) begin
+        if (locked && s != 2 && state[s] != 3'd5 && !missed[s]) begin
+          missed[s] = 1'b1;
+          fail($sformatf("stream %0d STREAM_STATUS 0x%08h at line %0d, it must track throughout", s, status[s], line));
+        end
+      end
+
+      // Check the null search from the signal's return to the end of the first
+      // null after it
+      if (searched && line < null_end_line && state[2] != 3'd1 && state[2] != 3'd2) begin
+        fail($sformatf("stream 2 STREAM_STATUS 0x%08h at line %0d, %0d lines after its signal's return, before the first null after it ended at line %0d; expected the null search (state 1 or 2)",
+                       status[2], line, line - return_line, null_end_line));
+        break;
+      end
+
+      // Check the null search after the third phase-reference symbol without signal
+      if (!searched && line >= return_line) begin
+        searched = 1'b1;
+        u_regport.read(ADDR_STREAM_FREQ + 16'd2, frequency);
+        $display("%s: stream 2 STREAM_STATUS 0x%08h STREAM_FREQ %0d at line %0d, as its signal returns", name,
+                 status[2], $signed(frequency), line);
+        if (state[2] != 3'd1 && state[2] != 3'd2) begin
+          fail($sformatf("stream 2 STREAM_STATUS 0x%08h after three phase-reference symbols without signal, expected the null search (state 1 or 2)",
+                         status[2]));
+        end
+      end
+
+      // Check the frame count on the first read of stream 2 tracking again
+      if (searched && state[2] == 3'd5) begin
+        joined = 1'b1;
+        $display("%s: stream 2 tracks again at line %0d, %0d lines after its signal returned, STREAM_STATUS 0x%08h, stream 3 0x%08h", name,
+                 line, line - return_line, status[2], status[3]);
+        if (state[3] == 3'd5 && status[3][27:16] !== frame_after(status[2], status[3][15:8])) begin
+          fail($sformatf("stream 2 joined stream 3 with STREAM_STATUS 0x%08h, stream 3 reads 0x%08h, the frame fields differ",
+                         status[2], status[3]));
+        end
+      end
+      if (!joined && line >= tracking_line) begin
+        fail($sformatf("stream 2 STREAM_STATUS 0x%08h at line %0d, it did not track within %0d frames of its signal's return",
+                       status[2], line, TRACKING_FRAMES));
+        break;
+      end
+    end
+
+    // Hold tuner 1's next headers to stream 2's frame count
+    if (joined) begin
+      headers = 0;
+      give_up = dsp_cycle + 64'(2 * SYMBOL_SAMPLES * SAMPLE_SPACING);
+      while (headers < JOIN_HEADERS && dsp_cycle < give_up) begin
+        @(posedge clk_noc);
+        if (word_valid === 1'b1 && word_first === 1'b1 && word_data[57] === 1'b1) begin
+          header = word_data;
+          headers++;
+          $display("%s: tuner 1 header 0x%016h, frame %0d symbol %0d, after stream 2 joined", name, header,
+                   header[51:40], header[39:32]);
+          if (header[51:40] !== frame_after(status[2], header[39:32])) begin
+            fail($sformatf("tuner 1 header 0x%016h after stream 2 joined with STREAM_STATUS 0x%08h, the frame fields differ",
+                           header, status[2]));
+          end
+        end
+      end
+      if (headers < JOIN_HEADERS) begin
+        fail($sformatf("tuner 1 sent %0d headers in two symbols after stream 2 joined", headers));
+      end
+      u_regport.read(ADDR_STREAM_STATUS + 16'd2, status[2]);
+      u_regport.read(ADDR_STREAM_STATUS + 16'd3, status[3]);
+      $display("%s: stream 2 STREAM_STATUS 0x%08h, stream 3 0x%08h at line %0d, %t", name, status[2], status[3],
+               u_samples.index[1], $realtime);
+      if (status[3][27:16] !== frame_after(status[2], status[3][15:8])) begin
+        fail($sformatf("stream 2 STREAM_STATUS 0x%08h, stream 3 reads 0x%08h, the frame fields differ", status[2],
+                       status[3]));
+      end
+    end
+    check_packets(0, int'(params[PARAM_SYMBOLS]), 1'b1);
+    check_stream_states(3'd5, 4'hF, "at the end");
+  endtask
+
   // Pick the run
   initial begin
     $timeformat(-9, 3, " ns", 0);
@@ -1802,6 +1987,9 @@
       "tuner_offset":   run_tuner_offset();
       "drift":          run_drift();
       "frames":         run_frames();
+      "signal_loss":    run_signal_loss("signal_loss");
+      "signal_silence": run_signal_loss("signal_silence");
+      "signal_return":  run_signal_loss("signal_return");
       "soft_scale":     run_soft_scale();
       default:          fail("no such run");
     endcase
--- a/tb/ofdm_tb_samples.sv
+++ b/tb/ofdm_tb_samples.sv
@@ -10,7 +10,7 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam int MAX_LINES = 262144;
+  localparam int MAX_LINES = 1310720;
   localparam int SAMPLE_SPACING = 128;
 
   // Report progress every 1024 lines, so that a slow netlist run shows how far it got
