deliberate test bug: rst_dsp_n leaves SOFT_SCALE as it is
expect: SOFT_SCALE read 0x00000077 in the first clk_reg cycle after rst_dsp_n
diff -ru a/rtl/ofdm_regs.sv b/rtl/ofdm_regs.sv
--- a/rtl/ofdm_regs.sv
+++ b/rtl/ofdm_regs.sv
@@ -268,8 +268,6 @@
       ctrl_value <= 5'h10;
       null_value <= 8'h40;
       loop_value <= 8'h43;
-      scale0_value <= 3'd0;
-      scale1_value <= 3'd0;
     end else if (write_config) begin
       case (cmd_addr[4:0])
         5'h01: ctrl_value <= cmd_wdata[4:0];
