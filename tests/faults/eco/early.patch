deliberate test bug: the readout quantizes with the tuner's field as it stands, not with the value taken as the packet starts
expect: tuner 0 expected symbol 0 word
diff -ru a/rtl/ofdm_demap_readout.sv b/rtl/ofdm_demap_readout.sv
--- a/rtl/ofdm_demap_readout.sv
+++ b/rtl/ofdm_demap_readout.sv
@@ -160,7 +160,7 @@
   logic [3:0]         soft_re;
   logic [3:0]         soft_im;
 
-  assign shift = packet_scale + 3'd4;
+  assign shift = (tuner ? scale[5:3] : scale[2:0]) + 3'd4;
   assign wide_re = 20'(sum_re) <<< shift;
   assign wide_im = 20'(sum_im) <<< shift;
   assign round_re = wide_re + 20'sd128;
