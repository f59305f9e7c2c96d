deliberate test bug: the readout takes each packet's scale from the fields as they stood when the previous packet started
expect: tuner 1 expected symbol 0 header
diff -ru a/rtl/ofdm_demap_readout.sv b/rtl/ofdm_demap_readout.sv
--- a/rtl/ofdm_demap_readout.sv
+++ b/rtl/ofdm_demap_readout.sv
@@ -68,12 +68,15 @@
   // Every soft value of the packet is rounded before the next start, so a
   // packet never mixes two scales.
   logic [2:0] packet_scale;
+  logic [5:0] scale_at_start;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       packet_scale <= 3'd0;
+      scale_at_start <= 6'd0;
     end else if (start) begin
-      packet_scale <= ready[0] ? scale[2:0] : scale[5:3];
+      packet_scale <= ready[0] ? scale_at_start[2:0] : scale_at_start[5:3];
+      scale_at_start <= scale;
     end
   end
 
