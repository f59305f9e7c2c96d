// Scan shift through every chain
module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 200;
  localparam int MAX_LENGTH = 4096;
  localparam real SCAN_HALF_NS = 5.0;
  localparam real DSP_HALF_NS = 0.476837;
  localparam real NOC_HALF_NS = 0.5;
  localparam real REG_HALF_NS = 2.5;

  logic         clk_dsp = 1'b0;
  logic         clk_noc = 1'b0;
  logic         clk_reg = 1'b0;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [63:0]  sb_data;
  logic         sb_first;
  logic         sb_valid;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [299:0] pt_we_out;
  logic [299:0] pt_ew_out;

  chennai_ofdm dut (
    .clk_dsp   (clk_dsp),
    .clk_noc   (clk_noc),
    .clk_reg   (clk_reg),
    .scan_clk  (scan_clk),
    .rst_dsp_n (1'b1),
    .rst_noc_n (1'b1),
    .rst_reg_n (1'b1),
    .smp_valid (4'b0),
    .smp_i     (64'b0),
    .smp_q     (64'b0),
    .sb_data   (sb_data),
    .sb_first  (sb_first),
    .sb_valid  (sb_valid),
    .sb_ready  (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'b0),
    .reg_wdata (32'b0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .pt_we_in  (300'b0),
    .pt_we_out (pt_we_out),
    .pt_ew_in  (300'b0),
    .pt_ew_out (pt_ew_out),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Keep the PLL clocks and clk_reg running, which the controllers and the test mux must block
  initial begin
    forever begin
      #(DSP_HALF_NS * 1ns);
      clk_dsp = ~clk_dsp;
    end
  end

  initial begin
    #0.31ns;
    forever begin
      #(NOC_HALF_NS * 1ns);
      clk_noc = ~clk_noc;
    end
  end

  initial begin
    #1.13ns;
    forever begin
      #(REG_HALF_NS * 1ns);
      clk_reg = ~clk_reg;
    end
  end

  // Read each chain's length and polarity from the chain list
  int    length [CHAINS];
  int    inverted [CHAINS];
  string domain [CHAINS];

  task automatic read_chains();
    string path;
    int    handle;
    int    chain;
    int    chain_length;
    int    chain_inverted;
    string chain_domain;
    int    count;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    count = 0;
    while ($fscanf(handle, "%d %d %d %s", chain, chain_length, chain_inverted, chain_domain) == 4) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: bad line for chain %0d in %s", chain, path);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted;
      domain[chain] = chain_domain;
      count++;
    end
    $fclose(handle);
    if (count != CHAINS) begin
      $fatal(1, "SCAN FAIL: %0d chains in %s, expected %0d", count, path, CHAINS);
    end
  endtask

  // Shift a pseudo-random stream into every chain and compare what comes out
  // Bit k enters before scan_clk edge k and is seen at scan_out before edge
  // k + length, through one inversion a flop since the scan flops have QN only.
  logic [CHAINS-1:0] sent [];
  int errors [CHAINS];
  int compared [CHAINS];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed;
    read_chains();
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = (length[i] > longest) ? length[i] : longest;
      lfsr[i] = 32'h1234_5678 + 32'(i * 7919);
      errors[i] = 0;
      compared[i] = 0;
    end
    cycles = longest + EXTRA_BITS;
    sent = new[cycles];
    $display("scan: test_mode and scan_en high, %0d scan_clk cycles, longest chain %0d", cycles, longest);

    // Let both controllers see scan_en before the first edge
    #100ns;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] = lfsr_step(lfsr[i]);
        scan_in[i] = lfsr[i][0];
      end
      sent[cycle] = scan_in;
      #(SCAN_HALF_NS * 1ns);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          compared[i]++;
          if (scan_out[i] !== (sent[cycle - length[i]][i] ^ inverted[i][0])) begin
            errors[i]++;
            if (errors[i] <= 3) begin
              $display("FAIL chain %0d: scan_out %b before edge %0d, expected %b", i, scan_out[i], cycle,
                       sent[cycle - length[i]][i] ^ inverted[i][0]);
            end
          end
        end
      end
      scan_clk = 1'b1;
      #(SCAN_HALF_NS * 1ns);
      scan_clk = 1'b0;
      if (cycle % 200 == 0) begin
        $display("scan: %0d of %0d edges", cycle, cycles);
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan: chain %2d  %s  %5d flops  %s  %0d bits compared, %0d wrong", i, domain[i], length[i],
               inverted[i] ? "inverting" : "in phase ", compared[i], errors[i]);
      if (errors[i] != 0 || compared[i] < EXTRA_BITS) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shift with their lengths and polarities", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains broken", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
