diff -ru a/tb/chennai_ofdm_tb.sv b/tb/chennai_ofdm_tb.sv
--- a/tb/chennai_ofdm_tb.sv
+++ b/tb/chennai_ofdm_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [15:0] ADDR_NULL_CFG = 16'h0002;
   localparam logic [15:0] ADDR_LOOP_CFG = 16'h0003;
   localparam logic [15:0] ADDR_LINK_STATUS = 16'h0004;
+  localparam logic [15:0] ADDR_SOFT_SCALE = 16'h0005;
   localparam logic [15:0] ADDR_STREAM_STATUS = 16'h0010;
   localparam logic [15:0] ADDR_STREAM_FREQ = 16'h0014;
   localparam logic [15:0] ADDR_STREAM_TIMING = 16'h0018;
@@ -17,7 +18,7 @@
   localparam logic [15:0] ADDR_DEINT = 16'h2000;
   localparam logic [15:0] ADDR_TEST_CTRL = 16'hFF00;
 
-  localparam logic [31:0] ID_VALUE = 32'h0FD0_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0FD0_0101;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0010;
   localparam logic [31:0] NULL_CFG_RESET = 32'h0000_0040;
   localparam logic [31:0] LOOP_CFG_RESET = 32'h0000_0043;
@@ -239,8 +240,12 @@
     end
   endtask
 
-  task automatic read_case(input string name);
+  // A case may play the samples, tables and expected bits of another, its
+  // source, with settings and exact values of its own.
+  task automatic read_case(input string name, input string source = "");
+    string source_dir;
     case_dir = {case_root, "/", name};
+    source_dir = (source == "") ? case_dir : {case_root, "/", source};
     for (int i = 0; i < 16; i++) begin
       params[i] = UNREAD;
     end
@@ -249,8 +254,8 @@
       deint[a] = {4{UNREAD}};
     end
     $readmemh({case_dir, "/params.hex"}, params);
-    $readmemh({case_dir, "/twiddle.hex"}, twiddle);
-    $readmemh({case_dir, "/deint.hex"}, deint);
+    $readmemh({source_dir, "/twiddle.hex"}, twiddle);
+    $readmemh({source_dir, "/deint.hex"}, deint);
     for (int i = 0; i <= PARAM_TUNERS; i++) begin
       if (params[i] === UNREAD || $isunknown(params[i])) begin
         fail($sformatf("%s/params.hex lacks line %0d", case_dir, i));
@@ -258,13 +263,13 @@
     end
     if (twiddle[255] === UNREAD || deint[255] === {4{UNREAD}}
         || $isunknown(twiddle[255]) || $isunknown(deint[255])) begin
-      fail($sformatf("%s: twiddle.hex or deint.hex is short", case_dir));
+      fail($sformatf("%s: twiddle.hex or deint.hex is short", source_dir));
     end
     stop_if_unreadable();
 
     // Load the samples and what the link must carry
-    u_samples.load(case_dir, int'(params[PARAM_LINES]));
-    u_scoreboard.load(case_dir, int'(params[PARAM_SYMBOLS]), int'(params[PARAM_FIRST_SYMBOL]),
+    u_samples.load(source_dir, int'(params[PARAM_LINES]));
+    u_scoreboard.load(source_dir, int'(params[PARAM_SYMBOLS]), int'(params[PARAM_FIRST_SYMBOL]),
                       int'(params[PARAM_MAX_ERRORS]), params[PARAM_TUNERS][1:0]);
     if (params[PARAM_EXACT] == 32'd1) begin
       u_scoreboard.load_exact(case_dir);
@@ -281,8 +286,8 @@
     stop_if_unreadable();
     watchdog_ns = $realtime + (real'(params[PARAM_LINES]) * SAMPLE_SPACING + 2.0 * DRAIN_CYCLES)
                   * u_clocks.dsp_period_ns + 400000.0;
-    $display("%s: case %s, %0d lines, streams %04b, combined %02b, tuners %02b", test_name, case_dir,
-             params[PARAM_LINES], params[PARAM_STREAMS][3:0], params[PARAM_COMBINED][1:0],
+    $display("%s: case %s, %0d lines from %s, streams %04b, combined %02b, tuners %02b", test_name, case_dir,
+             params[PARAM_LINES], source_dir, params[PARAM_STREAMS][3:0], params[PARAM_COMBINED][1:0],
              params[PARAM_TUNERS][1:0]);
   endtask
 
@@ -573,7 +578,7 @@
     $display("regmap: tables checked at %t", $realtime);
 
     // Write ones to unmapped addresses, including aliases of each register
-    unmapped = '{16'h0005, 16'h000F, 16'h001C, 16'h0020, 16'h0101, 16'h0102, 16'h0800, 16'h0FFF,
+    unmapped = '{16'h0006, 16'h000F, 16'h001C, 16'h0020, 16'h0101, 16'h0102, 16'h0800, 16'h0FFF,
                  16'h1100, 16'h1FFF, 16'h2400, 16'h4000, 16'h8001, 16'h7F00, 16'hFF01, 16'hFFFF};
     u_regport.write(ADDR_TEST_CTRL, 32'h1);
     foreach (unmapped[i]) begin
@@ -1353,6 +1358,205 @@
     check_stream_registers(4'hF);
   endtask
 
+  // Soft-bit scale of each tuner
+  // The run plays the low_level samples with stream 3 disabled, so tuner 0
+  // sends combined packets near the nominal level and tuner 1 sends stream 2
+  // alone, 6 dB above it. SOFT_SCALE holds ones when the samples start, and a
+  // rst_dsp_n pulse in the lead clears it with the rest of the datapath.
+  // CTRL then enables the streams again just before line 64, the first line
+  // that the case's model takes, which still leaves the delay line enough of
+  // the lead for a symbol grid. Tuner 0's first packet goes out at the reset
+  // scale, and a write in its middle sets +3 for tuner 0 and -1 for tuner 1,
+  // whose first readout starts after it. A write in the middle of tuner 1's
+  // first packet sets -4 for tuner 1. rst_reg_n then comes between packets
+  // and must leave the register as it is, and rst_noc_n follows on the idle
+  // link. Last, the link stalls in tuner 0's second packet until tuner 1's
+  // second one waits behind it, so that the two run back to back at +3 and
+  // -4.
+  localparam int RESTART_LINE = 64;
+  localparam int RESET_LINES_AHEAD = 5;
+  localparam real RESTART_RESET_NS = 300.0;
+  localparam logic [31:0] SCALE_ONES = 32'h0000_0077;
+  localparam logic [31:0] SCALE_TUNER_0_WRITE = 32'h0000_0073;
+  localparam logic [31:0] SCALE_TUNER_1_WRITE = 32'h0000_0043;
+  localparam int WRITE_WORD = 96;
+  localparam int BACK_TO_BACK_STALL = 16000;
+  localparam int BACK_TO_BACK_GAP = 200;
+  localparam real IDLE_LINK_RESET_NS = 40.0;
+  localparam int LINK_STATUS_SETTLE = 100;
+
+  task automatic check_soft_scale_register();
+    logic [15:0] aliases [3];
+    u_regport.expect_read(ADDR_ID, ID_VALUE, '1, "ID");
+    u_regport.expect_read(ADDR_SOFT_SCALE, 32'h0, '1, "SOFT_SCALE at power-up");
+
+    // Write each field with reserved bits set around it
+    u_regport.write(ADDR_SOFT_SCALE, 32'hFFFF_FFFF);
+    u_regport.expect_read(ADDR_SOFT_SCALE, SCALE_ONES, '1, "SOFT_SCALE after writing ones");
+    u_regport.write(ADDR_SOFT_SCALE, 32'hFFFF_FFBC);
+    u_regport.expect_read(ADDR_SOFT_SCALE, 32'h0000_0034, '1, "SOFT_SCALE with k1 = 3 and k0 = -4");
+    u_regport.write(ADDR_SOFT_SCALE, 32'h0000_0043);
+    u_regport.expect_read(ADDR_SOFT_SCALE, 32'h0000_0043, '1, "SOFT_SCALE with k1 = -4 and k0 = 3");
+
+    // Write ones beside the register and to its aliases
+    aliases = '{16'h0006, 16'h0025, 16'h8005};
+    foreach (aliases[i]) begin
+      u_regport.write(aliases[i], '1);
+      u_regport.expect_read(aliases[i], 32'h0, '1, "unmapped address beside SOFT_SCALE");
+    end
+    u_regport.expect_read(ADDR_SOFT_SCALE, 32'h0000_0043, '1, "SOFT_SCALE after writes beside it");
+    u_regport.expect_read(ADDR_ID, ID_VALUE, '1, "ID after writes beside SOFT_SCALE");
+    u_regport.write(ADDR_SOFT_SCALE, 32'hFFFF_FFFF);
+    $display("soft_scale: register checked, SOFT_SCALE left at 0x%08h at %t", SCALE_ONES, $realtime);
+  endtask
+
+  // Reset the datapath between two sample strobes of the lead, read
+  // SOFT_SCALE in the first clk_reg cycle after the domain leaves reset (at
+  // most four clk_dsp cycles after the pin rises), and enable the streams
+  // from line RESTART_LINE on
+  task automatic restart_datapath();
+    logic [31:0] data;
+    logic [63:0] restart_cycle;
+    logic [63:0] request_cycle;
+    logic [63:0] ack_cycle;
+    restart_cycle = u_samples.start_cycle + 64'(SAMPLE_SPACING) * 64'(RESTART_LINE);
+    while (dsp_cycle < restart_cycle - 64'(RESET_LINES_AHEAD * SAMPLE_SPACING) + 64'd16) begin
+      @(negedge clk_dsp);
+    end
+    u_clocks.pulse_reset("rst_dsp_n", RESTART_RESET_NS);
+    dsp_cycles(5);
+    u_regport.read(ADDR_SOFT_SCALE, data);
+    $display("soft_scale: SOFT_SCALE 0x%08h in the first clk_reg cycle after rst_dsp_n", data);
+    if (data !== 32'h0) begin
+      fail($sformatf("SOFT_SCALE read 0x%08h in the first clk_reg cycle after rst_dsp_n, the reset clears it", data));
+    end
+    u_regport.expect_read(ADDR_CTRL, CTRL_RESET, '1, "CTRL after rst_dsp_n");
+
+    // Write CTRL after the strobe of the line before and acknowledge it before the next
+    while (dsp_cycle <= restart_cycle - 64'(SAMPLE_SPACING) + 64'd4) begin
+      @(negedge clk_dsp);
+    end
+    request_cycle = dsp_cycle;
+    ack_cycle = '0;
+    fork
+      u_regport.write(ADDR_CTRL, case_ctrl());
+      begin
+        @(posedge reg_ack);
+        ack_cycle = dsp_cycle;
+      end
+    join
+    $display("soft_scale: CTRL written from clk_dsp cycle %0d to %0d, line %0d starts at %0d", request_cycle,
+             ack_cycle, RESTART_LINE, restart_cycle);
+    if (request_cycle > restart_cycle - 64'(SAMPLE_SPACING / 2) || ack_cycle >= restart_cycle) begin
+      fail($sformatf("CTRL was not written between the strobes of lines %0d and %0d", RESTART_LINE - 1,
+                     RESTART_LINE));
+    end
+  endtask
+
+  // Write SOFT_SCALE while a packet of a tuner is on the link
+  task automatic write_in_packet(input int tuner, input logic [31:0] value);
+    wait_mid_packet(tuner, WRITE_WORD);
+    u_regport.write(ADDR_SOFT_SCALE, value);
+    $display("soft_scale: SOFT_SCALE 0x%08h written with tuner %0d's expected symbol %0d at data word %0d", value,
+             tuner, u_scoreboard.packet_symbol, u_scoreboard.packet_words);
+    if (u_scoreboard.packet_tuner != tuner || u_scoreboard.packet_symbol != 0
+        || u_scoreboard.packet_words >= 192) begin
+      fail($sformatf("the write of SOFT_SCALE did not land inside tuner %0d's first expected packet", tuner));
+    end
+    u_regport.expect_read(ADDR_SOFT_SCALE, value, '1, "SOFT_SCALE written during a packet");
+  endtask
+
+  // Stall the link in tuner 0's second packet for longer than tuner 1 needs
+  // to have its second packet ready, and see that packet's header follow
+  // tuner 0's last word at once
+  task automatic stall_second_packets();
+    logic [63:0] give_up;
+    logic [63:0] header_cycle;
+    wait_mid_packet(0, WRITE_WORD);
+    u_link.hold_low = 1'b1;
+    $display("soft_scale: sb_ready held low in tuner 0's expected symbol %0d at clk_dsp cycle %0d",
+             u_scoreboard.packet_symbol, dsp_cycle);
+    dsp_cycles(BACK_TO_BACK_STALL);
+    u_link.hold_low = 1'b0;
+    give_up = dsp_cycle + 64'(BACK_TO_BACK_STALL);
+    while (!(u_scoreboard.packet_tuner == 1 && u_scoreboard.packet_symbol == 1) && dsp_cycle < give_up) begin
+      @(negedge clk_noc);
+    end
+    header_cycle = dsp_cycle;
+    $display("soft_scale: tuner 1's second header %0d clk_dsp cycles after tuner 0's last word",
+             header_cycle - u_scoreboard.done_cycle[0][1]);
+    if (u_scoreboard.done_cycle[0][1] == '0 || header_cycle - u_scoreboard.done_cycle[0][1] > BACK_TO_BACK_GAP) begin
+      fail("tuner 1's second packet did not follow tuner 0's back to back after the stall");
+    end
+  endtask
+
+  // Reset the link after both tuners' first packets have been taken whole
+  // and before either second header. The link reset sets the cut flag of
+  // both tuners even with no readout in progress, and LINK_STATUS must not
+  // count it because no readout was stopped.
+  task automatic reset_idle_link();
+    if (sb_valid !== 1'b0 || u_scoreboard.done_cycle[0][0] == '0 || u_scoreboard.done_cycle[1][0] == '0
+        || u_scoreboard.packets[0][1] != 0 || u_scoreboard.packets[1][1] != 0) begin
+      fail("the link was not idle between the first and second packets when rst_noc_n fell");
+    end
+    u_clocks.pulse_reset("rst_noc_n", IDLE_LINK_RESET_NS);
+
+    // Leave the counter time to move before reading it
+    noc_cycles(LINK_STATUS_SETTLE);
+    u_regport.expect_read(ADDR_LINK_STATUS, 32'h0, '1, "LINK_STATUS after rst_noc_n on the idle link");
+    $display("soft_scale: rst_noc_n on the idle link, both tuners owe the cut flag, LINK_STATUS 0 at %t",
+             $realtime);
+  endtask
+
+  task automatic run_soft_scale();
+    logic [2:0] fields [2][2];
+    string cause [2];
+    read_case("soft_scale", "low_level");
+    if (params[PARAM_EXACT] != 32'd1 || params[PARAM_SYMBOLS] != 32'd2 || params[PARAM_STREAMS][3:0] != 4'b0111) begin
+      fail("the soft_scale run needs the exact files of two symbols with streams 0 to 2");
+    end
+    stop_if_unreadable();
+    u_scoreboard.scale_set = 1'b1;
+    check_soft_scale_register();
+    start_case();
+    restart_datapath();
+
+    write_in_packet(0, SCALE_TUNER_0_WRITE);
+    write_in_packet(1, SCALE_TUNER_1_WRITE);
+
+    // Reset the register port alone between packets
+    wait_symbols(1);
+    u_clocks.pulse_reset("rst_reg_n", 200.0);
+    u_regport.expect_read(ADDR_SOFT_SCALE, SCALE_TUNER_1_WRITE, '1, "SOFT_SCALE after rst_reg_n");
+    reset_idle_link();
+
+    stall_second_packets();
+    wait_symbols(2);
+    check_packets(0, 2, 1'b1);
+
+    // Hold each header's scale to the value that the tuner's field held when the packet started
+    // Every header also owes the cut flag: the first ones for rst_dsp_n and
+    // the second ones for the link reset between packets.
+    fields = '{'{3'd0, 3'd3}, '{3'b111, 3'b100}};
+    cause = '{"rst_dsp_n", "the rst_noc_n pulse on the idle link"};
+    for (int t = 0; t < 2; t++) begin
+      for (int n = 0; n < 2; n++) begin
+        $display("soft_scale: tuner %0d expected symbol %0d header scale %0d, combined %b, cut %b", t, n,
+                 $signed(u_scoreboard.flags[t][n][6:4]), u_scoreboard.flags[t][n][0], u_scoreboard.flags[t][n][2]);
+        if (u_scoreboard.packets[t][n] == 1 && u_scoreboard.flags[t][n][6:4] !== fields[t][n]) begin
+          fail($sformatf("tuner %0d expected symbol %0d has scale %0d in its header, the field held %0d", t, n,
+                         $signed(u_scoreboard.flags[t][n][6:4]), $signed(fields[t][n])));
+        end
+        if (u_scoreboard.packets[t][n] == 1 && u_scoreboard.flags[t][n][2] !== 1'b1) begin
+          fail($sformatf("tuner %0d expected symbol %0d header lacks the cut flag owed since %s", t, n, cause[n]));
+        end
+      end
+    end
+    u_regport.expect_read(ADDR_SOFT_SCALE, SCALE_TUNER_1_WRITE, '1, "SOFT_SCALE at the end");
+    u_regport.expect_read(ADDR_LINK_STATUS, 32'h0, '1, "LINK_STATUS at the end");
+    check_stream_registers(4'hF);
+  endtask
+
   // Pick the run
   initial begin
     $timeformat(-9, 3, " ns", 0);
@@ -1380,6 +1584,7 @@
       "tuner_offset":   run_tuner_offset();
       "drift":          run_drift();
       "frames":         run_frames();
+      "soft_scale":     run_soft_scale();
       default:          fail("no such run");
     endcase
     finish_run();
diff -ru a/tb/ofdm_tb_scoreboard.sv b/tb/ofdm_tb_scoreboard.sv
--- a/tb/ofdm_tb_scoreboard.sv
+++ b/tb/ofdm_tb_scoreboard.sv
@@ -44,6 +44,7 @@
   logic       content_check;
   logic       allow_unexpected;
   logic       allow_earlier;
+  logic       scale_set;
 
   logic [63:0] expect0 [EXPECT_LINES];
   logic [63:0] expect1 [EXPECT_LINES];
@@ -89,6 +90,7 @@
     content_check = 1'b1;
     allow_unexpected = 1'b0;
     allow_earlier = 1'b0;
+    scale_set = 1'b0;
     exact_check = 1'b0;
     exact_values = 0;
     exact_misses = 0;
@@ -249,9 +251,12 @@
     if (word[63:60] !== 4'hA) begin
       fail($sformatf("header 0x%016h has type %h", word, word[63:60]));
     end
-    if (word[59:58] !== 2'b00 || word[56:52] !== 5'b0 || word[31:8] !== 24'b0 || word[7:4] !== 4'b0) begin
+    if (word[59:58] !== 2'b00 || word[56:52] !== 5'b0 || word[31:8] !== 24'b0 || word[7] !== 1'b0) begin
       fail($sformatf("header 0x%016h has reserved bits set", word));
     end
+    if (!scale_set && word[6:4] !== 3'b0) begin
+      fail($sformatf("header 0x%016h has scale %0d, and the run leaves SOFT_SCALE at 0", word, $signed(word[6:4])));
+    end
     if (symbol < 2 || symbol > 76) begin
       fail($sformatf("header 0x%016h has symbol index %0d", word, symbol));
     end
