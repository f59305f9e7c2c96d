deliberate test bug: the rounding constant is 8 before the shift, which is right only at k = 0
expect: tuner 1 expected symbol 0 word
diff -ru a/rtl/ofdm_demap_readout.sv b/rtl/ofdm_demap_readout.sv
--- a/rtl/ofdm_demap_readout.sv
+++ b/rtl/ofdm_demap_readout.sv
@@ -163,8 +163,8 @@
   assign shift = packet_scale + 3'd4;
   assign wide_re = 20'(sum_re) <<< shift;
   assign wide_im = 20'(sum_im) <<< shift;
-  assign round_re = wide_re + 20'sd128;
-  assign round_im = wide_im + 20'sd128;
+  assign round_re = wide_re + (20'sd8 <<< shift);
+  assign round_im = wide_im + (20'sd8 <<< shift);
   assign scaled_re = round_re[19:8];
   assign scaled_im = round_im[19:8];
   assign soft_re = (scaled_re > 12'sd7) ? 4'd7 : (scaled_re < -12'sd7) ? 4'b1001 : scaled_re[3:0];
