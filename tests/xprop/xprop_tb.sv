// Control outputs known after reset
module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real DSP_HALF_NS = 0.476837;
  localparam real NOC_HALF_NS = 0.5;
  localparam real REG_HALF_NS = 2.5;
  localparam int ACK_LIMIT = 1000;
  localparam int REPORT_LIMIT = 3;

  logic         clk_dsp = 1'b0;
  logic         clk_noc = 1'b0;
  logic         clk_reg = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_dsp_n = 1'b0;
  logic         rst_noc_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [3:0]   smp_valid = '0;
  logic [63:0]  smp_i = '0;
  logic [63:0]  smp_q = '0;
  logic [63:0]  sb_data;
  logic         sb_first;
  logic         sb_valid;
  logic         sb_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [299:0] pt_we_in = '0;
  logic [299:0] pt_we_out;
  logic [299:0] pt_ew_in = '0;
  logic [299:0] pt_ew_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  chennai_ofdm dut (
    .clk_dsp   (clk_dsp),
    .clk_noc   (clk_noc),
    .clk_reg   (clk_reg),
    .scan_clk  (scan_clk),
    .rst_dsp_n (rst_dsp_n),
    .rst_noc_n (rst_noc_n),
    .rst_reg_n (rst_reg_n),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .sb_data   (sb_data),
    .sb_first  (sb_first),
    .sb_valid  (sb_valid),
    .sb_ready  (sb_ready),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .pt_we_in  (pt_we_in),
    .pt_we_out (pt_we_out),
    .pt_ew_in  (pt_ew_in),
    .pt_ew_out (pt_ew_out),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run the three functional clocks from their own phases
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

  // Check the outputs between edges once every reset has acted
  // Read data is held to a known value on reads alone, because a write to a
  // table entry returns the entry's old content, which no reset defines.
  // scan_out is left out: it is test data, which shows the last flop of each
  // chain, and several chains end on datapath flops that no reset defines.
  logic checking = 1'b0;
  logic reading = 1'b0;
  int   failures = 0;
  int   samples = 0;

  int unknown_samples [string];

  function automatic void report(input string signal, input string clock_name);
    failures++;
    if (!unknown_samples.exists(signal)) begin
      unknown_samples[signal] = 0;
    end
    unknown_samples[signal]++;
    if (unknown_samples[signal] <= REPORT_LIMIT) begin
      $display("FAIL %s unknown at %t (sampled on %s)", signal, $realtime, clock_name);
    end
  endfunction

  function automatic void check_outputs(input string clock_name);
    if (!checking) begin
      return;
    end
    samples++;
    if ($isunknown(sb_valid)) begin
      report("sb_valid", clock_name);
    end
    if ($isunknown(sb_first)) begin
      report("sb_first", clock_name);
    end
    if (sb_valid === 1'b1 && $isunknown(sb_data)) begin
      report("sb_data while sb_valid", clock_name);
    end
    if ($isunknown(reg_ack)) begin
      report("reg_ack", clock_name);
    end
    if (reading && reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      report("reg_rdata while reg_ack", clock_name);
    end
  endfunction

  always @(negedge clk_dsp) begin
    check_outputs("clk_dsp");
  end

  always @(negedge clk_noc) begin
    check_outputs("clk_noc");
  end

  always @(negedge clk_reg) begin
    check_outputs("clk_reg");
  end

  // Make one four-phase access and return the read data
  // Once an access has gone unanswered the port is left alone, so that a
  // stuck handshake ends the run quickly.
  logic port_stuck = 1'b0;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    rdata = 'x;
    if (port_stuck) begin
      return;
    end
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reading = ~write;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("FAIL no reg_ack for address 0x%04h after %0d clk_reg cycles", address, ACK_LIMIT);
      failures++;
      port_stuck = 1'b1;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $display("FAIL reg_ack held for address 0x%04h", address);
      failures++;
      port_stuck = 1'b1;
    end
    reading = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address);
    logic [31:0] rdata;
    access(1'b0, address, '0, rdata);
    $display("xprop: read 0x%04h = 0x%08h", address, rdata);
  endtask

  // Touch the register file, both tables and the test register
  task automatic register_traffic();
    read_register(16'h0000);
    write_register(16'h0002, 32'h0000_0050);
    write_register(16'h0003, 32'h0000_0054);
    read_register(16'h0001);
    read_register(16'h0002);
    read_register(16'h0003);
    read_register(16'h0004);
    for (int stream = 0; stream < 4; stream++) begin
      read_register(16'h0010 + 16'(stream));
      read_register(16'h0014 + 16'(stream));
      read_register(16'h0018 + 16'(stream));
    end
    write_register(16'h1005, 32'h1234_7fff);
    read_register(16'h1005);
    for (int part = 0; part < 4; part++) begin
      write_register(16'h2010 + 16'(part), 32'h0101_0000 * (part + 1));
    end
    read_register(16'h2013);
    write_register(16'hff00, 32'h0000_0000);
    read_register(16'hff00);
    read_register(16'h0123);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk_reg);
  endtask

  // Apply every reset, then each alone with traffic after it
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("xprop: all resets applied");
    idle_cycles(20);
    rst_dsp_n = 1'b1;
    rst_noc_n = 1'b1;
    rst_reg_n = 1'b1;
    idle_cycles(10);
    checking = 1'b1;
    $display("xprop: resets released, checking from %t", $realtime);
    register_traffic();
    idle_cycles(100);

    $display("xprop: rst_dsp_n alone");
    rst_dsp_n = 1'b0;
    idle_cycles(4);
    rst_dsp_n = 1'b1;
    idle_cycles(10);
    register_traffic();
    idle_cycles(40);

    $display("xprop: rst_noc_n alone");
    rst_noc_n = 1'b0;
    idle_cycles(4);
    rst_noc_n = 1'b1;
    idle_cycles(10);
    register_traffic();
    idle_cycles(40);

    $display("xprop: rst_reg_n alone");
    rst_reg_n = 1'b0;
    idle_cycles(4);
    rst_reg_n = 1'b1;
    idle_cycles(10);
    register_traffic();
    idle_cycles(100);

    if (samples == 0) begin
      $display("FAIL no output was sampled");
      failures++;
    end
    foreach (unknown_samples[signal]) begin
      $display("xprop: %s unknown in %0d samples", signal, unknown_samples[signal]);
    end
    if (failures == 0) begin
      $display("XPROP PASS: %0d samples of the control outputs, none unknown", samples);
    end else begin
      $display("XPROP FAIL: %0d unknown samples or failed accesses", failures);
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("XPROP FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
