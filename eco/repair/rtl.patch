diff -ru a/rtl/chennai_ofdm.sv b/rtl/chennai_ofdm.sv
--- a/rtl/chennai_ofdm.sv
+++ b/rtl/chennai_ofdm.sv
@@ -295,7 +295,8 @@
     .fe_addr         (fe_addr),
     .fe_wdata        (fe_wdata),
     .fe_rdata        (fe_rdata),
-    .cap_read_done   (cap_read_done)
+    .cap_read_done   (cap_read_done),
+    .dm_cap_hold     (dm_cap_hold)
   );
 
   ofdm_capture u_capture (
@@ -359,6 +360,7 @@
     .trk_symbol       (trk_symbol),
     .cap_deadline     (cap_deadline),
     .dm_cap_hold      (dm_cap_hold),
+    .cap_read_done    (cap_read_done),
     .st_stream        (st_stream),
     .st_freq          (st_freq),
     .st_timing        (st_timing)
diff -ru a/rtl/ofdm_fft.sv b/rtl/ofdm_fft.sv
--- a/rtl/ofdm_fft.sv
+++ b/rtl/ofdm_fft.sv
@@ -288,7 +288,7 @@
   logic [31:0] table_data;
 
   assign port_waiting = twd_req & ~twd_ack;
-  assign table_serve = ~rst & port_waiting & ~issue;
+  assign table_serve = ~sram_quiet & port_waiting & ~issue;
   assign table_enable = issue | table_serve;
   assign table_write = table_serve & twd_we;
   assign table_port_address = issue ? table_address : twd_addr;
diff -ru a/rtl/ofdm_frontend.sv b/rtl/ofdm_frontend.sv
--- a/rtl/ofdm_frontend.sv
+++ b/rtl/ofdm_frontend.sv
@@ -34,7 +34,8 @@
   output logic [10:0] fe_addr,
   output logic [38:0] fe_wdata,
   input  logic [38:0] fe_rdata,
-  input  logic [3:0]  cap_read_done
+  input  logic [3:0]  cap_read_done,
+  input  logic [3:0]  dm_cap_hold
 );
 
   logic [3:0] enable;
@@ -271,6 +272,7 @@
     .null_block      (null_block),
     .null_low        (null_low),
     .cap_read_done   (cap_read_done),
+    .dm_cap_hold     (dm_cap_hold),
     .fe_valid        (fe_valid),
     .fe_stream       (fe_stream),
     .fe_we           (fe_we),
diff -ru a/rtl/ofdm_frontend_corr.sv b/rtl/ofdm_frontend_corr.sv
--- a/rtl/ofdm_frontend_corr.sv
+++ b/rtl/ofdm_frontend_corr.sv
@@ -25,6 +25,7 @@
 
   // Capture memory access
   input  logic [3:0]  cap_read_done,
+  input  logic [3:0]  dm_cap_hold,
   output logic        fe_valid,
   output logic [1:0]  fe_stream,
   output logic        fe_we,
@@ -696,13 +697,17 @@
   end
 
   // Present the capture accesses, one a cycle
+  // A delay-line write is dropped while the demapper holds the memory,
+  // because the loop controller stops the delay line only at the stream's
+  // next sample report and writes already in the pipeline would hit parked
+  // products.
   always_ff @(posedge clk) begin
     if (rst) begin
       fe_valid <= 1'b0;
     end else begin
       fe_valid <= (p1_valid & p1_read)
                 | (p2_valid & (p2_delay | p2_useful | ((p2_action == ACT_GUARD_COPY) & cap_read_done[p2_stream])))
-                | (m_valid & m_delay);
+                | (m_valid & m_delay & ~dm_cap_hold[m_stream]);
     end
   end
 
diff -ru a/rtl/ofdm_loops.sv b/rtl/ofdm_loops.sv
--- a/rtl/ofdm_loops.sv
+++ b/rtl/ofdm_loops.sv
@@ -40,6 +40,7 @@
   output logic [27:0]  trk_symbol,
   output logic [3:0]   cap_deadline,
   input  logic [3:0]   dm_cap_hold,
+  input  logic [3:0]   cap_read_done,
 
   // Status
   output logic [127:0] st_stream,
@@ -199,6 +200,8 @@
   );
 
   // Run one controller a stream
+  // A memory counts as held until the transform has read it, so the delay
+  // line never overwrites a useful part that is still waiting.
   for (genvar s = 0; s < 4; s++) begin : g_stream
     ofdm_loops_stream #(.STREAM(2'(s))) u_stream (
       .clk              (clk),
@@ -228,7 +231,7 @@
       .step_pending     (step_pending),
       .step_fraction    (step_fraction),
       .step_slip        (step_slip),
-      .hold             (dm_cap_hold[s]),
+      .hold             (dm_cap_hold[s] | ~cap_read_done[s]),
       .partner_tracking (trk_tracking[s^1]),
       .partner_frame    (frame[s^1]),
       .partner_symbol   (symbol[s^1]),
@@ -258,6 +261,8 @@
   end
 
   // Queue the requests, one a stream
+  // A disable leaves a queued request in place, because the read count that
+  // the request cleared is complete only after the transform has run.
   logic [3:0]  queued;
   logic [21:0] queued_tag [4];
   logic [11:0] queued_slope [4];
@@ -292,9 +297,6 @@
         if (request[s]) begin
           queued[s] <= 1'b1;
         end
-        if (!cfg_ctrl[s]) begin
-          queued[s] <= 1'b0;
-        end
       end
     end
   end
diff -ru a/rtl/ofdm_loops_stream.sv b/rtl/ofdm_loops_stream.sv
--- a/rtl/ofdm_loops_stream.sv
+++ b/rtl/ofdm_loops_stream.sv
@@ -109,6 +109,7 @@
   logic [1:0]  fails;
   logic        lock_pending;
   logic        coarse_angle;
+  logic        null_armed;
 
   logic [1:0] step_settle;
 
@@ -122,6 +123,7 @@
   logic [6:0]  next_symbol;
   logic        partner_late;
   logic [11:0] partner_next;
+  logic [11:0] partner_previous;
 
   assign period = (symbol == '0) ? 12'd2656 : 12'd2552;
   assign last_sample = (hold_count == '0) & (count == period - 12'd1);
@@ -129,6 +131,7 @@
   assign next_symbol = (symbol == 7'd76) ? '0 : symbol + 7'd1;
   assign partner_late = (partner_symbol == '0) | (partner_symbol >= 7'd38);
   assign partner_next = partner_frame + {11'd0, partner_late};
+  assign partner_previous = partner_frame - {11'd0, ~partner_late};
 
   logic        freq_add;
   logic [23:0] freq_step;
@@ -193,6 +196,7 @@
       fails <= '0;
       lock_pending <= 1'b0;
       coarse_angle <= 1'b0;
+      null_armed <= 1'b0;
       step_request <= 1'b0;
       step_settle <= '0;
       freq_add <= 1'b0;
@@ -208,12 +212,19 @@
       if (event_valid) begin
         case (state)
           SEARCH: begin
+            // Stop the delay line while the memory is held, and start the
+            // epochs again when it restarts
             if (!running) begin
               if (!hold) begin
                 running <= 1'b1;
                 fresh <= 1'b1;
                 timer <= '0;
               end
+            end else if (hold) begin
+              running <= 1'b0;
+              peak_seen <= 1'b0;
+              count <= '0;
+              grid_valid <= 1'b0;
             end else begin
               fresh <= 1'b0;
               if (timer >= WARM) begin
@@ -231,7 +242,13 @@
                 timer <= timer + 12'd1;
               end
             end
-            if (event_block && event_low && !hold) begin
+            // A null starts only after a block above the threshold in this
+            // state, so that a run below it that began before is never
+            // taken for a null
+            if (event_block && !event_low) begin
+              null_armed <= 1'b1;
+            end
+            if (event_block && event_low && !hold && null_armed) begin
               state <= NULL;
               timer <= '0;
               grid_ok <= running & (timer >= WARM) & epoch_end ? search_seen : grid_valid;
@@ -244,8 +261,9 @@
               count <= count + 12'd1;
             end
             if (event_block && !event_low) begin
-              if (timer + 12'd1 < NULL_MIN) begin
+              if (timer + 12'd1 < NULL_MIN || hold) begin
                 state <= SEARCH;
+                null_armed <= 1'b0;
                 timer <= '0;
                 since <= '0;
                 peak_seen <= 1'b0;
@@ -276,8 +294,9 @@
                 since <= '0;
                 peak_seen <= 1'b0;
               end
-            end else if (timer + 12'd1 >= NULL_MAX) begin
+            end else if (timer + 12'd1 >= NULL_MAX || hold) begin
               state <= SEARCH;
+              null_armed <= 1'b0;
               timer <= '0;
               since <= '0;
               peak_seen <= 1'b0;
@@ -319,6 +338,7 @@
                 end
               end else begin
                 state <= SEARCH;
+                null_armed <= 1'b0;
                 since <= '0;
                 peak_seen <= 1'b0;
                 count <= '0;
@@ -351,6 +371,7 @@
                   state <= TRACK;
                   if (partner_tracking) begin
                     frame <= partner_next;
+                    trk_frame <= partner_previous;
                   end
                 end
               end
@@ -400,13 +421,16 @@
       end
 
       // Take a phase-reference result
+      // A result with an integer offset counts as a failure, because on noise
+      // the unit still reports its best offset.
       if (result_take && (state == WAIT || state == TRACK)) begin
-        if (result_offset != '0) begin
+        if (result_offset != '0 && fails != 2'd2) begin
           freq_add <= 1'b1;
           freq_step <= {{5{result_offset[5]}}, result_offset, 13'd0};
           state <= WAIT;
           lock_pending <= 1'b0;
-        end else if (result_ok) begin
+          fails <= fails + 2'd1;
+        end else if (result_ok && result_offset == '0) begin
           pending <= result_pending;
           fails <= '0;
           if (state == TRACK && result_small) begin
@@ -417,6 +441,7 @@
               state <= TRACK;
               if (partner_tracking) begin
                 frame <= partner_next;
+                trk_frame <= partner_next;
               end
             end else begin
               lock_pending <= 1'b1;
@@ -424,6 +449,8 @@
           end
         end else if (fails == 2'd2) begin
           state <= SEARCH;
+          null_armed <= 1'b0;
+          freq <= '0;
           timer <= '0;
           since <= '0;
           peak_seen <= 1'b0;
