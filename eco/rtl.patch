diff -ru a/rtl/chennai_ofdm.sv b/rtl/chennai_ofdm.sv
--- a/rtl/chennai_ofdm.sv
+++ b/rtl/chennai_ofdm.sv
@@ -112,6 +112,7 @@
   logic [31:0]  cfg_ctrl;
   logic [31:0]  cfg_null;
   logic [31:0]  cfg_loop;
+  logic [31:0]  cfg_scale;
   logic [127:0] st_stream;
   logic [127:0] st_freq;
   logic [127:0] st_timing;
@@ -145,6 +146,7 @@
     .cfg_ctrl           (cfg_ctrl),
     .cfg_null           (cfg_null),
     .cfg_loop           (cfg_loop),
+    .cfg_scale          (cfg_scale),
     .st_stream          (st_stream),
     .st_freq            (st_freq),
     .st_timing          (st_timing),
@@ -437,6 +439,7 @@
     .rst            (rst_dsp),
     .sram_quiet     (sram_quiet),
     .cfg_ctrl       (cfg_ctrl),
+    .cfg_scale      (cfg_scale),
     .fo_valid       (fo_valid & ~fo_inverse),
     .fo_ready       (dm_fo_ready),
     .fo_tag         (fo_tag),
diff -ru a/rtl/ofdm_demap.sv b/rtl/ofdm_demap.sv
--- a/rtl/ofdm_demap.sv
+++ b/rtl/ofdm_demap.sv
@@ -6,6 +6,7 @@
   input  logic         rst,
   input  logic         sram_quiet,
   input  logic [31:0]  cfg_ctrl,
+  input  logic [31:0]  cfg_scale,
 
   // Forward transform results
   input  logic         fo_valid,
@@ -767,6 +768,7 @@
   ofdm_demap_readout u_readout (
     .clk            (clk),
     .rst            (rst),
+    .scale          ({cfg_scale[6:4], cfg_scale[2:0]}),
     .ready          (ready),
     .combined       (combined),
     .first_stream   (first_stream),
diff -ru a/rtl/ofdm_demap_readout.sv b/rtl/ofdm_demap_readout.sv
--- a/rtl/ofdm_demap_readout.sv
+++ b/rtl/ofdm_demap_readout.sv
@@ -3,6 +3,9 @@
   input  logic        clk,
   input  logic        rst,
 
+  // Soft-bit scale of each tuner, [2:0] tuner 0 and [5:3] tuner 1
+  input  logic [5:0]  scale,
+
   // Packets of the two tuners
   input  logic [1:0]  ready,
   input  logic [1:0]  combined,
@@ -61,6 +64,19 @@
   assign taken[0] = start & ready[0];
   assign taken[1] = start & ~ready[0] & ready[1];
 
+  // The packet's scale, taken from its tuner's field as the packet starts
+  // Every soft value of the packet is rounded before the next start, so a
+  // packet never mixes two scales.
+  logic [2:0] packet_scale;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      packet_scale <= 3'd0;
+    end else if (start) begin
+      packet_scale <= ready[0] ? scale[2:0] : scale[5:3];
+    end
+  end
+
   // Issue reads, a whole word ahead at most
   logic word_start;
   logic issue;
@@ -81,6 +97,7 @@
     header[57] = tuner;
     header[51:40] = frame[12*tuner +: 12];
     header[39:32] = {1'b0, symbol[7*tuner +: 7]};
+    header[6:4] = packet_scale;
     header[3] = slip[tuner];
     header[2] = cut[tuner];
     header[1] = ~pair & lead;
@@ -130,20 +147,28 @@
     end
   end
 
-  // Round and limit to four bits
-  logic signed [13:0] round_re;
-  logic signed [13:0] round_im;
-  logic signed [9:0]  scaled_re;
-  logic signed [9:0]  scaled_im;
+  // Scale, round and limit to four bits
+  // A scale k from -4 to 3 divides the sum by 2**(4-k), rounding half up:
+  // the sum shifted left by k+4 and rounded at bit 8 gives the same value.
+  logic [2:0]         shift;
+  logic signed [19:0] wide_re;
+  logic signed [19:0] wide_im;
+  logic signed [19:0] round_re;
+  logic signed [19:0] round_im;
+  logic signed [11:0] scaled_re;
+  logic signed [11:0] scaled_im;
   logic [3:0]         soft_re;
   logic [3:0]         soft_im;
 
-  assign round_re = 14'(sum_re) + 14'sd8;
-  assign round_im = 14'(sum_im) + 14'sd8;
-  assign scaled_re = round_re[13:4];
-  assign scaled_im = round_im[13:4];
-  assign soft_re = (scaled_re > 10'sd7) ? 4'd7 : (scaled_re < -10'sd7) ? 4'b1001 : scaled_re[3:0];
-  assign soft_im = (scaled_im > 10'sd7) ? 4'd7 : (scaled_im < -10'sd7) ? 4'b1001 : scaled_im[3:0];
+  assign shift = packet_scale + 3'd4;
+  assign wide_re = 20'(sum_re) <<< shift;
+  assign wide_im = 20'(sum_im) <<< shift;
+  assign round_re = wide_re + 20'sd128;
+  assign round_im = wide_im + 20'sd128;
+  assign scaled_re = round_re[19:8];
+  assign scaled_im = round_im[19:8];
+  assign soft_re = (scaled_re > 12'sd7) ? 4'd7 : (scaled_re < -12'sd7) ? 4'b1001 : scaled_re[3:0];
+  assign soft_im = (scaled_im > 12'sd7) ? 4'd7 : (scaled_im < -12'sd7) ? 4'b1001 : scaled_im[3:0];
 
   // Pack eight positions into a word
   logic [63:0] pack;
diff -ru a/rtl/ofdm_demap_tuner.sv b/rtl/ofdm_demap_tuner.sv
--- a/rtl/ofdm_demap_tuner.sv
+++ b/rtl/ofdm_demap_tuner.sv
@@ -177,10 +177,12 @@
   end
 
   // Flag a cut for the next header
+  // A link reset sets the flag whatever the state, because the FIFO may still
+  // hold the tail of a packet whose readout has ended.
   always_ff @(posedge clk) begin
     if (rst) begin
       cut <= 1'b1;
-    end else if (busy_start | dead | ((state == READ) & link_reset)) begin
+    end else if (busy_start | dead | link_reset) begin
       cut <= 1'b1;
     end else if (header_sent) begin
       cut <= 1'b0;
diff -ru a/rtl/ofdm_regs.sv b/rtl/ofdm_regs.sv
--- a/rtl/ofdm_regs.sv
+++ b/rtl/ofdm_regs.sv
@@ -18,6 +18,7 @@
   output logic [31:0]  cfg_ctrl,
   output logic [31:0]  cfg_null,
   output logic [31:0]  cfg_loop,
+  output logic [31:0]  cfg_scale,
   input  logic [127:0] st_stream,
   input  logic [127:0] st_freq,
   input  logic [127:0] st_timing,
@@ -41,7 +42,7 @@
 );
 
   localparam logic [15:0] TEST_CTRL_ADDR = 16'hFF00;
-  localparam logic [31:0] ID_VALUE = 32'h0FD0_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0FD0_0101;
 
   // Crossing levels
   logic request;
@@ -257,6 +258,8 @@
   logic [4:0] ctrl_value;
   logic [7:0] null_value;
   logic [7:0] loop_value;
+  logic [2:0] scale0_value;
+  logic [2:0] scale1_value;
 
   assign write_config = (dsp_state == DSP_DECODE) & cmd_we & is_config;
 
@@ -265,11 +268,17 @@
       ctrl_value <= 5'h10;
       null_value <= 8'h40;
       loop_value <= 8'h43;
+      scale0_value <= 3'd0;
+      scale1_value <= 3'd0;
     end else if (write_config) begin
       case (cmd_addr[4:0])
         5'h01: ctrl_value <= cmd_wdata[4:0];
         5'h02: null_value <= cmd_wdata[7:0];
         5'h03: loop_value <= cmd_wdata[7:0];
+        5'h05: begin
+          scale0_value <= cmd_wdata[2:0];
+          scale1_value <= cmd_wdata[6:4];
+        end
         default: ;
       endcase
     end
@@ -278,6 +287,7 @@
   assign cfg_ctrl = {27'b0, ctrl_value};
   assign cfg_null = {24'b0, null_value};
   assign cfg_loop = {24'b0, loop_value};
+  assign cfg_scale = {25'b0, scale1_value, 1'b0, scale0_value};
 
   // Stage deinterleaver parts 0 to 2
   logic [31:0] stage [3];
@@ -299,6 +309,7 @@
       5'h02: config_rdata = cfg_null;
       5'h03: config_rdata = cfg_loop;
       5'h04: config_rdata = st_link;
+      5'h05: config_rdata = cfg_scale;
       5'h10, 5'h11, 5'h12, 5'h13: config_rdata = st_stream[32*part +: 32];
       5'h14, 5'h15, 5'h16, 5'h17: config_rdata = st_freq[32*part +: 32];
       5'h18, 5'h19, 5'h1A, 5'h1B: config_rdata = st_timing[32*part +: 32];
