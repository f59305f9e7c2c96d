// Register port testbench
`timescale 1ps/1ps
module regs_tb;

  int reg_period = 5000;
  int dsp_period = 954;
  int seed = 1;
  int table_delay_max = 20;

  logic clk_reg = 1'b0;
  logic clk_dsp = 1'b0;
  logic rst_reg = 1'b1;
  logic rst_dsp = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] cfg_ctrl;
  logic [31:0] cfg_null;
  logic [31:0] cfg_loop;
  logic [127:0] st_stream;
  logic [127:0] st_freq;
  logic [127:0] st_timing;
  logic [31:0] st_link;
  logic twd_req;
  logic twd_we;
  logic [7:0] twd_addr;
  logic [31:0] twd_wdata;
  logic twd_ack = 1'b0;
  logic [31:0] twd_rdata = '0;
  logic dint_req;
  logic dint_we;
  logic [7:0] dint_addr;
  logic [127:0] dint_wdata;
  logic dint_ack = 1'b0;
  logic [127:0] dint_rdata = '0;
  logic occ_dsp_capture_en;
  logic occ_noc_capture_en;

  int errors = 0;

  ofdm_regs dut (
    .clk_reg            (clk_reg),
    .rst_reg            (rst_reg),
    .clk_dsp            (clk_dsp),
    .rst_dsp            (rst_dsp),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .cfg_ctrl           (cfg_ctrl),
    .cfg_null           (cfg_null),
    .cfg_loop           (cfg_loop),
    .st_stream          (st_stream),
    .st_freq            (st_freq),
    .st_timing          (st_timing),
    .st_link            (st_link),
    .twd_req            (twd_req),
    .twd_we             (twd_we),
    .twd_addr           (twd_addr),
    .twd_wdata          (twd_wdata),
    .twd_ack            (twd_ack),
    .twd_rdata          (twd_rdata),
    .dint_req           (dint_req),
    .dint_we            (dint_we),
    .dint_addr          (dint_addr),
    .dint_wdata         (dint_wdata),
    .dint_ack           (dint_ack),
    .dint_rdata         (dint_rdata),
    .occ_dsp_capture_en (occ_dsp_capture_en),
    .occ_noc_capture_en (occ_noc_capture_en)
  );

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reg_period_ps=%d", reg_period));
    void'($value$plusargs("dsp_period_ps=%d", dsp_period));
    void'($urandom(seed));
    st_stream = {$urandom, $urandom, $urandom, $urandom};
    st_freq = {$urandom, $urandom, $urandom, $urandom};
    st_timing = {$urandom, $urandom, $urandom, $urandom};
    st_link = $urandom;
  end

  always #(reg_period / 2) clk_reg = ~clk_reg;
  always #(dsp_period / 2) clk_dsp = ~clk_dsp;

  // Table models that answer after a random wait
  bit table_hold = 1'b0;
  logic [31:0] twiddle [256];
  logic [127:0] deint [256];
  int twiddle_writes = 0;
  int deint_writes = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      twiddle[i] = $urandom;
      deint[i] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  always @(posedge clk_dsp) begin
    twd_ack <= 1'b0;
    if (twd_req && !twd_ack && !rst_dsp && !table_hold) begin
      if ($urandom_range(table_delay_max) == 0) begin
        twd_ack <= 1'b1;
        twd_rdata <= twiddle[twd_addr];
        if (twd_we) begin
          twiddle[twd_addr] <= twd_wdata;
          twiddle_writes++;
        end
      end
    end
  end

  always @(posedge clk_dsp) begin
    dint_ack <= 1'b0;
    if (dint_req && !dint_ack && !rst_dsp && !table_hold) begin
      if ($urandom_range(table_delay_max) == 0) begin
        dint_ack <= 1'b1;
        dint_rdata <= deint[dint_addr];
        if (dint_we) begin
          deint[dint_addr] <= dint_wdata;
          deint_writes++;
        end
      end
    end
  end

  // Table requests hold their fields and drop right after the acknowledge
  logic rst_dsp_before = 1'b0;
  logic twd_req_before = 1'b0;
  logic twd_ack_before = 1'b0;
  logic [40:0] twd_fields_before;
  logic dint_req_before = 1'b0;
  logic dint_ack_before = 1'b0;
  logic [136:0] dint_fields_before;

  always @(posedge clk_dsp) begin
    if (twd_req && twd_req_before && !twd_ack_before && {twd_we, twd_addr, twd_wdata} != twd_fields_before) begin
      $display("FAIL %0t: twiddle request changed before its acknowledge", $time);
      errors++;
    end
    if (twd_req && twd_ack_before) begin
      $display("FAIL %0t: twiddle request still high after its acknowledge", $time);
      errors++;
    end
    if (dint_req && dint_req_before && !dint_ack_before && {dint_we, dint_addr, dint_wdata} != dint_fields_before) begin
      $display("FAIL %0t: deinterleaver request changed before its acknowledge", $time);
      errors++;
    end
    if (dint_req && dint_ack_before) begin
      $display("FAIL %0t: deinterleaver request still high after its acknowledge", $time);
      errors++;
    end
    if ((twd_req || dint_req) && rst_dsp_before) begin
      $display("FAIL %0t: table request during rst_dsp", $time);
      errors++;
    end
    rst_dsp_before <= rst_dsp;
    twd_req_before <= twd_req;
    twd_ack_before <= twd_ack;
    twd_fields_before <= {twd_we, twd_addr, twd_wdata};
    dint_req_before <= dint_req;
    dint_ack_before <= dint_ack;
    dint_fields_before <= {dint_we, dint_addr, dint_wdata};
  end

  // No acknowledge while the port is in reset
  always @(posedge clk_reg) begin
    if (reg_ack && rst_reg) begin
      $display("FAIL %0t: reg_ack high during rst_reg", $time);
      errors++;
    end
  end

  // Control outputs are known once the first reset has acted
  bit settled = 1'b0;

  always @(posedge clk_dsp) begin
    if (settled && $isunknown({twd_req, dint_req, cfg_ctrl, cfg_null, cfg_loop})) begin
      $display("FAIL %0t: clk_dsp control output unknown", $time);
      errors++;
    end
  end

  always @(posedge clk_reg) begin
    if (settled && $isunknown({reg_ack, occ_dsp_capture_en, occ_noc_capture_en})) begin
      $display("FAIL %0t: clk_reg control output unknown", $time);
      errors++;
    end
  end

  // Requester
  int max_wait = 0;
  int min_wait = 1000000;

  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles = 0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    if (cycles > max_wait) begin
      max_wait = cycles;
    end
    if (addr != 16'hFF00 && cycles < min_wait) begin
      min_wait = cycles;
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    do begin
      @(posedge clk_reg);
    end while (reg_ack !== 1'b0);
  endtask

  task automatic write(logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_read(string what, logic [15:0] addr, logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, addr, '0, rdata);
    if (rdata !== expected) begin
      $display("FAIL %0t: %s at %h read %h, expected %h", $time, what, addr, rdata, expected);
      errors++;
    end
  endtask

  // Register shadow
  logic [4:0] ctrl_model = 5'h10;
  logic [7:0] null_model = 8'h40;
  logic [7:0] loop_model = 8'h43;
  logic [1:0] test_model = 2'b00;

  task automatic reset_models_dsp();
    ctrl_model = 5'h10;
    null_model = 8'h40;
    loop_model = 8'h43;
  endtask

  task automatic check_config(string phase);
    expect_read({phase, " CTRL"}, 16'h0001, {27'b0, ctrl_model});
    expect_read({phase, " NULL_CFG"}, 16'h0002, {24'b0, null_model});
    expect_read({phase, " LOOP_CFG"}, 16'h0003, {24'b0, loop_model});
    expect_read({phase, " TEST_CTRL"}, 16'hFF00, {30'b0, test_model});
    if (cfg_ctrl !== {27'b0, ctrl_model} || cfg_null !== {24'b0, null_model} || cfg_loop !== {24'b0, loop_model}) begin
      $display("FAIL %0t: %s configuration outputs %h %h %h", $time, phase, cfg_ctrl, cfg_null, cfg_loop);
      errors++;
    end
    if ({occ_noc_capture_en, occ_dsp_capture_en} !== test_model) begin
      $display("FAIL %0t: %s capture enables %b%b", $time, phase, occ_noc_capture_en, occ_dsp_capture_en);
      errors++;
    end
  endtask

  // Random access to any register or table, checked against the models
  task automatic random_access();
    logic [31:0] value = $urandom;
    logic [7:0] entry = $urandom;
    logic [1:0] part = $urandom;
    case ($urandom_range(5))
      0: begin
        write(16'h0001, value);
        ctrl_model = value[4:0];
      end
      1: begin
        if (part[0]) begin
          write(16'h0003, value);
          loop_model = value[7:0];
        end else begin
          write(16'h0002, value);
          null_model = value[7:0];
        end
        expect_read("random config", 16'h0002, {24'b0, null_model});
      end
      2: begin
        write(16'h1000 + 16'(entry), value);
        expect_read("random twiddle", 16'h1000 + 16'(entry), value);
      end
      3: begin
        expect_read("random deint", 16'h2000 + 16'({entry, part}), deint[entry][32*part +: 32]);
      end
      4: begin
        write(16'hFF00, value);
        test_model = value[1:0];
      end
      default: begin
        expect_read("random status", 16'h0010 + 16'(part), st_stream[32*part +: 32]);
      end
    endcase
  endtask

  // Reset drivers, synchronous to each domain
  task automatic reset_dsp(int cycles);
    @(negedge clk_dsp);
    rst_dsp = 1'b1;
    repeat (cycles) @(negedge clk_dsp);
    rst_dsp = 1'b0;
  endtask

  task automatic reset_reg(int cycles);
    @(negedge clk_reg);
    rst_reg = 1'b1;
    repeat (cycles) @(negedge clk_reg);
    rst_reg = 1'b0;
  endtask

  logic [15:0] unmapped [14] = '{16'h0005, 16'h000F, 16'h001C, 16'h001F, 16'h0020, 16'h0100, 16'h0FFF,
                                 16'h1100, 16'h1FFF, 16'h2400, 16'h8000, 16'hFEFF, 16'hFF01, 16'hFFFF};

  initial begin
    #1;
    $display("clk_reg %0d ps, clk_dsp %0d ps, seed %0d", reg_period, dsp_period, seed);
    fork
      reset_reg(4);
      reset_dsp(20);
    join
    settled = 1'b1;

    // Reset values and status words
    $display("reset values and status");
    expect_read("ID", 16'h0000, 32'h0FD0_0100);
    check_config("after reset");
    expect_read("LINK_STATUS", 16'h0004, st_link);
    for (int s = 0; s < 4; s++) begin
      expect_read("STREAM_STATUS", 16'h0010 + 16'(s), st_stream[32*s +: 32]);
      expect_read("STREAM_FREQ", 16'h0014 + 16'(s), st_freq[32*s +: 32]);
      expect_read("STREAM_TIMING", 16'h0018 + 16'(s), st_timing[32*s +: 32]);
    end

    // Writable registers keep their own bits only
    $display("configuration writes");
    write(16'h0001, 32'hFFFF_FFEA);
    write(16'h0002, 32'h1234_5677);
    write(16'h0003, 32'hABCD_EF12);
    write(16'hFF00, 32'hFFFF_FFFE);
    ctrl_model = 5'h0A;
    null_model = 8'h77;
    loop_model = 8'h12;
    test_model = 2'b10;
    check_config("after writes");
    write(16'hFF00, 32'h0000_0001);
    test_model = 2'b01;
    check_config("test control");

    // Unmapped addresses read 0 and change nothing
    $display("unmapped addresses");
    foreach (unmapped[i]) begin
      write(unmapped[i], 32'hFFFF_FFFF);
      expect_read("unmapped", unmapped[i], 32'h0);
    end
    write(16'h0000, 32'h0);
    expect_read("ID after a write", 16'h0000, 32'h0FD0_0100);
    if (twiddle_writes != 0 || deint_writes != 0) begin
      $display("FAIL: unmapped writes reached a table");
      errors++;
    end
    check_config("after unmapped writes");

    // Twiddle table
    $display("twiddle table");
    for (int a = 0; a < 256; a += 37) begin
      automatic logic [31:0] value = $urandom;
      write(16'h1000 + 16'(a), value);
      expect_read("twiddle", 16'h1000 + 16'(a), value);
      if (twiddle[a] !== value) begin
        $display("FAIL: twiddle entry %0d holds %h, expected %h", a, twiddle[a], value);
        errors++;
      end
    end
    expect_read("twiddle 255", 16'h10FF, twiddle[255]);

    // Deinterleaver table, a word per four parts
    $display("deinterleaver table");
    for (int e = 0; e < 256; e += 51) begin
      automatic logic [127:0] word = {$urandom, $urandom, $urandom, $urandom};
      automatic int writes_before = deint_writes;
      for (int p = 0; p < 3; p++) begin
        write(16'h2000 + 16'(4 * e + p), word[32*p +: 32]);
      end
      if (deint_writes != writes_before) begin
        $display("FAIL: a staged part reached the table");
        errors++;
      end
      write(16'h2000 + 16'(4 * e + 3), word[127:96]);
      if (deint[e] !== word) begin
        $display("FAIL: deinterleaver entry %0d holds %h, expected %h", e, deint[e], word);
        errors++;
      end
      for (int p = 3; p >= 0; p--) begin
        expect_read("deint part", 16'h2000 + 16'(4 * e + p), word[32*p +: 32]);
      end
    end

    // A slow table keeps the requester waiting
    $display("slow table");
    table_delay_max = 3000;
    expect_read("slow twiddle", 16'h1003, twiddle[3]);
    expect_read("slow deint", 16'h2006, deint[1][95:64]);
    table_delay_max = 20;

    // rst_dsp alone, with a request waiting through it
    $display("rst_dsp alone");
    fork
      reset_dsp(300);
      begin
        repeat (3) @(posedge clk_dsp);
        write(16'h0002, 32'h0000_0099);
      end
    join
    reset_models_dsp();
    null_model = 8'h99;
    check_config("request during rst_dsp");

    // rst_dsp during a held table write, which is then done once
    table_hold = 1'b1;
    fork
      write(16'h1010, 32'hCAFE_F00D);
      begin
        wait (twd_req === 1'b1);
        repeat (5) @(posedge clk_dsp);
        reset_dsp(10);
        table_hold = 1'b0;
      end
    join
    reset_models_dsp();
    expect_read("table write across rst_dsp", 16'h1010, 32'hCAFE_F00D);

    // rst_dsp after the acknowledge does not repeat the write
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 16'h0001;
    reg_wdata = 32'h0000_0003;
    wait (reg_ack === 1'b1);
    reset_dsp(8);
    repeat (4) @(posedge clk_reg);
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    reset_models_dsp();
    check_config("reset after the acknowledge");

    // Access in the first cycle after rst_dsp ends
    reset_dsp(50);
    write(16'h0003, 32'h0000_0055);
    loop_model = 8'h55;
    check_config("first access after rst_dsp");

    // rst_reg alone, cutting a table read in flight, then the first cycle after it
    // The table answers only after the next request is up, so the withdrawn
    // read must not answer it.
    $display("rst_reg alone");
    table_hold = 1'b1;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 16'h1020;
    wait (twd_req === 1'b1);
    @(negedge clk_reg);
    rst_reg = 1'b1;
    reg_req = 1'b0;
    @(negedge clk_reg);
    rst_reg = 1'b0;
    fork
      expect_read("first access after rst_reg", 16'h0003, 32'h0000_0055);
      begin
        repeat (40) @(posedge clk_reg);
        table_hold = 1'b0;
      end
    join
    test_model = 2'b00;
    check_config("after rst_reg");

    // rst_reg with the request held through it
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 16'h0000;
    reset_reg(2);
    wait (reg_ack === 1'b1);
    if (reg_rdata !== 32'h0FD0_0100) begin
      $display("FAIL: request held through rst_reg read %h", reg_rdata);
      errors++;
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);

    // Random traffic with random resets
    $display("random traffic");
    for (int i = 0; i < 300; i++) begin
      random_access();
      if (i % 50 == 25) begin
        reset_dsp($urandom_range(1, 40));
        reset_models_dsp();
      end
      if (i % 50 == 40) begin
        reset_reg($urandom_range(1, 4));
        test_model = 2'b00;
      end
    end
    check_config("after random traffic");

    $display("wait for reg_ack: %0d to %0d clk_reg cycles", min_wait, max_wait);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(50ms);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
