deliberate test bug: a link reset sets a tuner's cut flag only while that tuner's readout is in progress, as in release 1.1
expect: tuner 0 expected symbol 1 header lacks the cut flag owed since the rst_noc_n pulse on the idle link
diff -ru a/rtl/ofdm_demap_tuner.sv b/rtl/ofdm_demap_tuner.sv
--- a/rtl/ofdm_demap_tuner.sv
+++ b/rtl/ofdm_demap_tuner.sv
@@ -182,7 +182,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       cut <= 1'b1;
-    end else if (busy_start | dead | link_reset) begin
+    end else if (busy_start | dead | ((state == READ) & link_reset)) begin
       cut <= 1'b1;
     end else if (header_sent) begin
       cut <= 1'b0;
