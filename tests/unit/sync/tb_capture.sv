// Capture arbitration under random traffic
module tb_capture;

  localparam int CYCLES = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic        fe_valid;
  logic [1:0]  fe_stream;
  logic        fe_we;
  logic [10:0] fe_addr;
  logic [38:0] fe_wdata;
  logic [38:0] fe_rdata;
  logic        cap_rd_req;
  logic        cap_rd_gnt;
  logic [1:0]  cap_rd_stream;
  logic [10:0] cap_rd_addr;
  logic        cap_rd_valid;
  logic [38:0] cap_rd_data;
  logic        dm_cap_req;
  logic        dm_cap_gnt;
  logic [1:0]  dm_cap_stream;
  logic        dm_cap_we;
  logic [10:0] dm_cap_addr;
  logic [38:0] dm_cap_wdata;
  logic        dm_cap_rvalid;
  logic [38:0] dm_cap_rdata;
  logic [3:0]  lp_read_clear;
  logic [3:0]  cap_read_done;

  ofdm_capture u_capture (
    .clk           (clk),
    .rst           (rst),
    .sram_quiet    (rst),
    .fe_valid      (fe_valid),
    .fe_stream     (fe_stream),
    .fe_we         (fe_we),
    .fe_addr       (fe_addr),
    .fe_wdata      (fe_wdata),
    .fe_rdata      (fe_rdata),
    .cap_rd_req    (cap_rd_req),
    .cap_rd_gnt    (cap_rd_gnt),
    .cap_rd_stream (cap_rd_stream),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_valid  (cap_rd_valid),
    .cap_rd_data   (cap_rd_data),
    .dm_cap_req    (dm_cap_req),
    .dm_cap_gnt    (dm_cap_gnt),
    .dm_cap_stream (dm_cap_stream),
    .dm_cap_we     (dm_cap_we),
    .dm_cap_addr   (dm_cap_addr),
    .dm_cap_wdata  (dm_cap_wdata),
    .dm_cap_rvalid (dm_cap_rvalid),
    .dm_cap_rdata  (dm_cap_rdata),
    .lp_read_clear (lp_read_clear),
    .cap_read_done (cap_read_done)
  );

  // Reference memories; a few addresses, so reads often follow writes
  logic [38:0] memory [4][16];
  logic [38:0] fe_expect [2];
  logic [38:0] transform_expect [2];
  logic [38:0] demapper_expect [2];
  logic [1:0]  fe_pending;
  logic [1:0]  transform_pending;
  logic [1:0]  demapper_pending;
  int          reads [4];
  logic        granted [4];
  int          errors = 0;
  int          grants [3];
  int          refused [2];
  int          clears = 0;

  task automatic fail(input string text);
    $error("tb_capture: %s at %0t", text, $time);
    errors++;
  endtask

  // Random requests, new ones each cycle
  always @(posedge clk) begin
    fe_valid <= ($urandom_range(0, 2) == 0);
    fe_stream <= 2'($urandom_range(0, 3));
    fe_we <= 1'($urandom_range(0, 1));
    fe_addr <= 11'($urandom_range(0, 15));
    fe_wdata <= 39'({$urandom, $urandom});
    cap_rd_req <= ($urandom_range(0, 3) != 0);
    cap_rd_stream <= 2'($urandom_range(0, 3));
    cap_rd_addr <= 11'($urandom_range(0, 15));
    dm_cap_req <= ($urandom_range(0, 1) == 0);
    dm_cap_stream <= 2'($urandom_range(0, 3));
    dm_cap_we <= 1'($urandom_range(0, 1));
    dm_cap_addr <= 11'($urandom_range(0, 15));
    dm_cap_wdata <= 39'({$urandom, $urandom});
    lp_read_clear <= ($urandom_range(0, 40000) == 0) ? 4'(1 << $urandom_range(0, 3)) : 4'd0;
  end

  // Check grants, apply accesses, and check returned data
  always @(negedge clk) begin
    logic fe_hit;
    logic transform_hit;
    if (rst) begin
      if (cap_rd_gnt || dm_cap_gnt) begin
        fail("grant in reset");
      end
      fe_pending = '0;
      transform_pending = '0;
      demapper_pending = '0;
      for (int s = 0; s < 4; s++) begin
        reads[s] = 2048;
        granted[s] = 1'b0;
      end
    end else begin
      fe_hit = fe_valid && fe_stream == cap_rd_stream;
      if (cap_rd_gnt != (cap_rd_req && !fe_hit)) begin
        fail("transform grant against priority");
      end
      fe_hit = fe_valid && fe_stream == dm_cap_stream;
      transform_hit = cap_rd_req && cap_rd_stream == dm_cap_stream;
      if (dm_cap_gnt != (dm_cap_req && !fe_hit && !transform_hit)) begin
        fail("demapper grant against priority");
      end

      // Returned data of the accesses two cycles back
      if (fe_pending[1] && fe_rdata !== fe_expect[1]) begin
        fail($sformatf("front-end data %h, expected %h", fe_rdata, fe_expect[1]));
      end
      if (cap_rd_valid !== transform_pending[1]) begin
        fail("transform valid out of step");
      end else if (cap_rd_valid && cap_rd_data !== transform_expect[1]) begin
        fail($sformatf("transform data %h, expected %h", cap_rd_data, transform_expect[1]));
      end
      if (dm_cap_rvalid !== demapper_pending[1]) begin
        fail("demapper valid out of step");
      end else if (dm_cap_rvalid && dm_cap_rdata !== demapper_expect[1]) begin
        fail($sformatf("demapper data %h, expected %h", dm_cap_rdata, demapper_expect[1]));
      end

      // Reads count until 2048 after each clear
      for (int s = 0; s < 4; s++) begin
        if (cap_read_done[s] !== (reads[s] >= 2048)) begin
          fail($sformatf("read count of stream %0d", s));
        end
      end

      // Accesses of this cycle, in the order the memories see them
      fe_pending = {fe_pending[0], fe_valid & ~fe_we};
      transform_pending = {transform_pending[0], cap_rd_gnt};
      demapper_pending = {demapper_pending[0], dm_cap_gnt & ~dm_cap_we};
      fe_expect[1] = fe_expect[0];
      transform_expect[1] = transform_expect[0];
      demapper_expect[1] = demapper_expect[0];
      if (fe_valid) begin
        fe_expect[0] = memory[fe_stream][fe_addr[3:0]];
        if (fe_we) begin
          memory[fe_stream][fe_addr[3:0]] = fe_wdata;
        end
      end
      if (cap_rd_gnt) begin
        transform_expect[0] = memory[cap_rd_stream][cap_rd_addr[3:0]];
        grants[1]++;
      end else if (cap_rd_req) begin
        refused[0]++;
      end
      if (dm_cap_gnt) begin
        demapper_expect[0] = memory[dm_cap_stream][dm_cap_addr[3:0]];
        if (dm_cap_we) begin
          memory[dm_cap_stream][dm_cap_addr[3:0]] = dm_cap_wdata;
        end
        grants[2]++;
      end else if (dm_cap_req) begin
        refused[1]++;
      end
      // Reads are counted a cycle after their grant, and a clear wins
      for (int s = 0; s < 4; s++) begin
        if (lp_read_clear[s]) begin
          reads[s] = 0;
          clears++;
        end else if (granted[s] && reads[s] < 2048) begin
          reads[s]++;
        end
        granted[s] = cap_rd_gnt && cap_rd_stream == 2'(s);
      end
    end
  end

  initial begin
    fe_pending = '0;
    transform_pending = '0;
    demapper_pending = '0;
    for (int s = 0; s < 4; s++) begin
      reads[s] = 2048;
      granted[s] = 1'b0;
      for (int a = 0; a < 16; a++) begin
        memory[s][a] = 'x;
      end
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    $display("tb_capture: %0d cycles of random traffic", CYCLES);
    for (int c = 0; c < CYCLES; c++) begin
      @(posedge clk);
      if (c % 50000 == 0) begin
        $display("tb_capture: cycle %0d, %0d errors", c, errors);
      end

      // Reset in mid-traffic; the memories keep their contents
      if (c == CYCLES / 2) begin
        $display("tb_capture: reset at cycle %0d", c);
        rst <= 1'b1;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
      end
    end
    $display("tb_capture: %0d transform and %0d demapper grants, %0d and %0d refused",
             grants[1], grants[2], refused[0], refused[1]);
    $display("tb_capture: %0d read count restarts", clears);
    if (errors == 0 && refused[0] > 0 && refused[1] > 0 && clears > 0) begin
      $display("CAPTURE PASS");
    end else begin
      $error("CAPTURE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
