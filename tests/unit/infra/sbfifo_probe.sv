// Soft-bit FIFO handshake probe
// Bound into the RTL only, so that the bench also runs on a netlist.
module sbfifo_probe (
  input logic       clk_wr,
  input logic       clk_rd,
  input logic       link_reset,
  input logic       rst_rd,
  input logic       rd_reset_long,
  input logic       rd_ack,
  input logic       rd_request,
  input logic       wr_stop_seen,
  input logic [4:0] wr_gray,
  input logic [4:0] rd_gray
);

  logic [4:0] wr_gray_before = '0;
  logic [4:0] rd_gray_before = '0;
  logic rd_ack_before = 1'b0;

  initial sbfifo_tb.has_probe = 1'b1;

  always @* sbfifo_tb.probe_stopped = rd_ack | rd_request | wr_stop_seen;

  always @(posedge clk_wr) begin
    wr_gray_before <= wr_gray;
  end

  always @(posedge clk_rd) begin
    rd_gray_before <= rd_gray;
  end

  // Allow a jump of more than one Gray bit only while the other side is stopped
  // A start from random flop values is judged once the first reset has acted.
  always @(wr_gray) begin
    if (sbfifo_tb.settled && !(rd_ack | rd_request | wr_stop_seen) && $countones(wr_gray ^ wr_gray_before) > 1) begin
      $display("FAIL %0t: write pointer jumped while the read side runs", $time);
      sbfifo_tb.errors++;
    end
  end

  always @(rd_gray) begin
    if (sbfifo_tb.settled && !link_reset && $countones(rd_gray ^ rd_gray_before) > 1) begin
      $display("FAIL %0t: read pointer jumped while the write side runs", $time);
      sbfifo_tb.errors++;
    end
  end

  // Check that a long read-side reset finds the handshake settled
  // Outside the clock ratios that the reset length allows for, setting the
  // flags outright would take back an acknowledge.
  always @(posedge clk_rd) begin
    if (sbfifo_tb.settled && rst_rd && rd_reset_long && (rd_ack || !rd_request)) begin
      $display("FAIL %0t: long read-side reset found the handshake unsettled", $time);
      sbfifo_tb.errors++;
    end
  end

  // Take the cut where the read side clears, with the write side stopped
  always @(posedge clk_rd) begin
    rd_ack_before <= rd_ack;
    if (rd_ack && !rd_ack_before) begin
      if (sbfifo_tb.settled && !link_reset) begin
        $display("FAIL %0t: read side cleared while the write side runs", $time);
        sbfifo_tb.errors++;
      end
      sbfifo_tb.strict_restart = sbfifo_tb.next_seq;
      sbfifo_tb.strict_cut = 1'b1;
    end
  end

endmodule

bind ofdm_sbfifo sbfifo_probe u_probe (
  .clk_wr        (clk_wr),
  .clk_rd        (clk_rd),
  .link_reset    (link_reset),
  .rst_rd        (rst_rd),
  .rd_reset_long (rd_reset_long),
  .rd_ack        (rd_ack),
  .rd_request    (rd_request),
  .wr_stop_seen  (wr_stop_seen),
  .wr_gray       (wr_gray),
  .rd_gray       (rd_gray)
);
