deliberate test bug: the header's scale field stays 0
expect: tuner 1 expected symbol 0 has scale 0 in its header, the field held -1
diff -ru a/rtl/ofdm_demap_readout.sv b/rtl/ofdm_demap_readout.sv
--- a/rtl/ofdm_demap_readout.sv
+++ b/rtl/ofdm_demap_readout.sv
@@ -97,7 +97,6 @@
     header[57] = tuner;
     header[51:40] = frame[12*tuner +: 12];
     header[39:32] = {1'b0, symbol[7*tuner +: 7]};
-    header[6:4] = packet_scale;
     header[3] = slip[tuner];
     header[2] = cut[tuner];
     header[1] = ~pair & lead;
