// Transform engine unit testbench
module tb_ofdm_fft #(
  parameter int BUTTERFLIES = 1
);

  localparam int MAX_JOBS = 16;
  localparam int POINTS = 2048;
  localparam int CARRIERS = 1536;
  localparam int TIMEOUT = 600000;
  localparam int TABLE_WAIT_LIMIT = 2049;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #2 clk = ~clk;

  // Engine ports
  logic        fwd_req_valid;
  logic        fwd_req_ready;
  logic [21:0] fwd_req_tag;
  logic [11:0] fwd_req_slope;
  logic        inv_req_valid;
  logic        inv_req_ready;
  logic [1:0]  inv_req_stream;
  logic        cap_rd_req;
  logic        cap_rd_gnt;
  logic [1:0]  cap_rd_stream;
  logic [10:0] cap_rd_addr;
  logic        cap_rd_valid;
  logic [38:0] cap_rd_data;
  logic        pi_valid;
  logic        pi_ready;
  logic [15:0] pi_re;
  logic [15:0] pi_im;
  logic        fo_valid;
  logic        fo_ready;
  logic        fo_inverse;
  logic [21:0] fo_tag;
  logic [10:0] fo_index;
  logic        fo_first;
  logic        fo_last;
  logic [15:0] fo_re;
  logic [15:0] fo_im;
  logic        twd_req;
  logic        twd_we;
  logic [7:0]  twd_addr;
  logic [31:0] twd_wdata;
  logic        twd_ack;
  logic [31:0] twd_rdata;
  logic        busy;

  ofdm_fft #(.BUTTERFLIES(BUTTERFLIES)) dut (
    .clk            (clk),
    .rst            (rst),
    .sram_quiet     (rst),
    .fwd_req_valid  (fwd_req_valid),
    .fwd_req_ready  (fwd_req_ready),
    .fwd_req_tag    (fwd_req_tag),
    .fwd_req_slope  (fwd_req_slope),
    .inv_req_valid  (inv_req_valid),
    .inv_req_ready  (inv_req_ready),
    .inv_req_stream (inv_req_stream),
    .cap_rd_req     (cap_rd_req),
    .cap_rd_gnt     (cap_rd_gnt),
    .cap_rd_stream  (cap_rd_stream),
    .cap_rd_addr    (cap_rd_addr),
    .cap_rd_valid   (cap_rd_valid),
    .cap_rd_data    (cap_rd_data),
    .pi_valid       (pi_valid),
    .pi_ready       (pi_ready),
    .pi_re          (pi_re),
    .pi_im          (pi_im),
    .fo_valid       (fo_valid),
    .fo_ready       (fo_ready),
    .fo_inverse     (fo_inverse),
    .fo_tag         (fo_tag),
    .fo_index       (fo_index),
    .fo_first       (fo_first),
    .fo_last        (fo_last),
    .fo_re          (fo_re),
    .fo_im          (fo_im),
    .twd_req        (twd_req),
    .twd_we         (twd_we),
    .twd_addr       (twd_addr),
    .twd_wdata      (twd_wdata),
    .twd_ack        (twd_ack),
    .twd_rdata      (twd_rdata),
    .busy           (busy)
  );

  // Vectors written by gen_vectors.py
  logic [43:0] job_word [MAX_JOBS + 1];
  logic [31:0] table_word [256];
  logic [38:0] capture [MAX_JOBS * POINTS];
  logic [31:0] stream [MAX_JOBS * POINTS];
  logic [31:0] expected [MAX_JOBS * POINTS];

  int job_count;
  int jobs_expected;
  int stall;
  int poke;
  logic bench_restart = 1'b0;
  int errors = 0;
  int cycle = 0;
  string vectors;

  function automatic logic job_inverse(int job);
    return job_word[job + 1][40];
  endfunction

  function automatic logic [11:0] job_slope(int job);
    return job_word[job + 1][35:24];
  endfunction

  function automatic logic [21:0] job_tag(int job);
    return job_word[job + 1][21:0];
  endfunction

  function automatic int job_results(int job);
    return job_inverse(job) ? POINTS : CARRIERS;
  endfunction

  // Count errors and stop after a few
  task automatic fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 10) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Draw from a xorshift generator, one per stall source
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  logic [31:0] grant_random;
  logic [31:0] stream_random;
  logic [31:0] ready_random;
  logic [31:0] seed;
  int          ready_hold = 0;

  // Start each generator from its own constant, changed by +seed
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    grant_random = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    stream_random = 32'h9abc_def1 ^ (seed * 32'h85eb_ca6b);
    ready_random = 32'h2468_ace1 ^ (seed * 32'hc2b2_ae35);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    grant_random <= next_random(grant_random);
    stream_random <= next_random(stream_random);
    ready_random <= next_random(ready_random);
  end

  // Capture memory: random grants, data two cycles after the grant
  int          reads_granted = 0;
  int          forward_started [MAX_JOBS];
  logic        return_valid [2];
  logic [38:0] return_data [2];

  assign cap_rd_gnt = cap_rd_req & (stall == 0 || grant_random[1:0] != 2'd0);
  assign cap_rd_valid = return_valid[1];
  assign cap_rd_data = return_data[1];

  always @(posedge clk) begin
    return_valid[0] <= cap_rd_req & cap_rd_gnt;
    if (bench_restart) begin
      reads_granted <= 0;
    end
    return_data[0] <= capture[(reads_granted / POINTS) * POINTS + int'(cap_rd_addr)];
    return_valid[1] <= return_valid[0];
    return_data[1] <= return_data[0];
    if (cap_rd_req && cap_rd_gnt && !bench_restart) begin
      reads_granted <= reads_granted + 1;
      if (cap_rd_stream != job_tag(forward_started[reads_granted / POINTS])[1:0]) begin
        fail("capture read of the wrong stream");
      end
    end
  end

  // Inverse input: random gaps
  int values_sent = 0;
  int inverse_values = 0;

  assign pi_valid = values_sent < inverse_values && (stall == 0 || stream_random[2:0] != 3'd0);
  assign pi_re = stream[values_sent][15:0];
  assign pi_im = stream[values_sent][31:16];

  always @(posedge clk) begin
    if (pi_valid && pi_ready) begin
      values_sent <= values_sent + 1;
    end
  end

  // Result side: random stalls, some of them long
  always @(posedge clk) begin
    if (ready_hold > 0) begin
      ready_hold <= ready_hold - 1;
    end else if (stall != 0 && ready_random[9:0] == 10'd0) begin
      ready_hold <= 200;
    end
  end

  assign fo_ready = stall == 0 || (ready_hold == 0 && ready_random[17:16] != 2'd0);

  // Check every result against the model
  int   output_job = 0;
  int   output_count = 0;
  int   output_offset = 0;
  int   job_end_cycle [MAX_JOBS];
  logic held_valid = 1'b0;
  logic [64:0] held_result;

  always @(posedge clk) begin
    held_valid <= fo_valid & ~fo_ready;
    held_result <= {fo_inverse, fo_first, fo_last, fo_index, fo_tag[18:0], fo_im, fo_re};
    if (held_valid && !fo_valid) begin
      fail("fo_valid dropped without a transfer");
    end
    if (held_valid && fo_valid && held_result != {fo_inverse, fo_first, fo_last, fo_index, fo_tag[18:0], fo_im, fo_re}) begin
      fail($sformatf("result changed while stalled: %h to %h", held_result, {fo_inverse, fo_first, fo_last, fo_index, fo_tag[18:0], fo_im, fo_re}));
    end
    if (bench_restart) begin
      output_job <= 0;
      output_count <= 0;
      output_offset <= 0;
    end else if (fo_valid && fo_ready) begin
      if (output_job >= jobs_expected) begin
        fail("result after the last transform");
      end else begin
        if ({fo_im, fo_re} != expected[output_offset + output_count]) begin
          fail($sformatf("job %0d result %0d: got (%0d, %0d), expected (%0d, %0d)", output_job, output_count,
                         $signed(fo_re), $signed(fo_im), $signed(expected[output_offset + output_count][15:0]),
                         $signed(expected[output_offset + output_count][31:16])));
        end
        if (int'(fo_index) != output_count) begin
          fail($sformatf("job %0d: fo_index %0d, expected %0d", output_job, fo_index, output_count));
        end
        if (fo_first != (output_count == 0) || fo_last != (output_count == job_results(output_job) - 1)) begin
          fail($sformatf("job %0d result %0d: wrong first or last flag", output_job, output_count));
        end
        if (fo_tag != job_tag(output_job) || fo_inverse != job_inverse(output_job)) begin
          fail($sformatf("job %0d: wrong tag or direction", output_job));
        end
        if (output_count == job_results(output_job) - 1) begin
          $display("job %0d done at cycle %0d", output_job, cycle);
          job_end_cycle[output_job] <= cycle;
          output_offset <= output_offset + job_results(output_job);
          output_count <= 0;
          output_job <= output_job + 1;
        end else begin
          output_count <= output_count + 1;
        end
      end
    end
  end

  // Register port access, one at a time
  int table_wait_most = 0;

  task automatic table_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    waited = 0;
    @(negedge clk);
    twd_req = 1'b1;
    twd_we = write;
    twd_addr = address;
    twd_wdata = data;
    @(negedge clk);
    while (!twd_ack) begin
      waited++;
      @(negedge clk);
    end
    read_data = twd_rdata;
    twd_req = 1'b0;
    if (waited > table_wait_most) begin
      table_wait_most = waited;
    end
    if (waited > TABLE_WAIT_LIMIT) begin
      fail($sformatf("table access waited %0d cycles", waited));
    end
  endtask

  // Offer the requests in job order, an inverse together with a forward before it
  task automatic send_requests(input int last);
    int   job;
    logic forward_taken;
    logic inverse_taken;
    job = 0;
    while (job < last) begin
      if (!job_inverse(job)) begin
        fwd_req_valid = 1'b1;
        fwd_req_tag = job_tag(job);
        fwd_req_slope = job_slope(job);
        if (job + 1 < last && job_inverse(job + 1)) begin
          inv_req_valid = 1'b1;
          inv_req_stream = job_tag(job + 1)[1:0];
        end
      end else begin
        inv_req_valid = 1'b1;
        inv_req_stream = job_tag(job)[1:0];
      end
      while (fwd_req_valid || inv_req_valid) begin
        // Sample the readies a quarter period before the edge, once they have settled
        #1;
        forward_taken = fwd_req_valid & fwd_req_ready;
        inverse_taken = inv_req_valid & inv_req_ready;
        @(negedge clk);
        if (forward_taken) begin
          fwd_req_valid = 1'b0;
          job++;
        end
        if (inverse_taken) begin
          inv_req_valid = 1'b0;
          job++;
        end
      end
    end
  endtask

  // Check table reads and same-value writes while transforms run
  task automatic poke_table();
    logic [31:0] data;
    logic [7:0]  address;
    address = 8'd3;
    while (output_job < jobs_expected && poke != 0) begin
      // Wait about 3000 cycles, or for the first result of an inverse transform, where the longest wait starts
      for (int waited = 0; waited < 2999; waited++) begin
        @(negedge clk);
        if (fo_valid && fo_first && fo_inverse) begin
          break;
        end
      end
      address = address + 8'd77;
      table_access(1'b0, address, '0, data);
      if (data != table_word[address]) begin
        fail($sformatf("table entry %0d read back as %h", address, data));
      end
      table_access(1'b1, address, table_word[address], data);
    end
  endtask

  // Check that no control output is unknown
  task automatic check_known(string when);
    if ($isunknown({fwd_req_ready, inv_req_ready, cap_rd_req, pi_ready, fo_valid, fo_inverse, twd_ack, busy})) begin
      fail({"control output unknown ", when});
    end
  endtask

  // Wait for the expected results, or give up
  task automatic wait_results(int limit);
    int start;
    start = cycle;
    while (output_job < jobs_expected && cycle - start < limit) begin
      @(negedge clk);
    end
    if (output_job < jobs_expected) begin
      $fatal(1, "timeout with %0d of %0d transforms done", output_job, jobs_expected);
    end
  endtask

  int forward_jobs;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/fft/vectors";
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 1;
    end
    if (!$value$plusargs("poke=%d", poke)) begin
      poke = 1;
    end
    $readmemh({vectors, "/jobs.hex"}, job_word);
    $readmemh({vectors, "/table.hex"}, table_word);
    $readmemh({vectors, "/capture.hex"}, capture);
    $readmemh({vectors, "/stream.hex"}, stream);
    $readmemh({vectors, "/expect.hex"}, expected);
    job_count = int'(job_word[0]);
    if (job_count < 1 || job_count > MAX_JOBS) begin
      $fatal(1, "no jobs in %s", vectors);
    end
    forward_jobs = 0;
    for (int job = 0; job < job_count; job++) begin
      if (job_inverse(job)) begin
        inverse_values += POINTS;
      end else begin
        forward_started[forward_jobs] = job;
        forward_jobs++;
      end
    end
    $display("%0d transforms, %0d butterflies, stalls %s, table accesses %s", job_count, BUTTERFLIES,
             stall != 0 ? "on" : "off", poke != 0 ? "on" : "off");

    fwd_req_valid = 1'b0;
    inv_req_valid = 1'b0;
    fwd_req_tag = '0;
    fwd_req_slope = '0;
    inv_req_stream = '0;
    twd_req = 1'b0;
    twd_we = 1'b0;
    twd_addr = '0;
    twd_wdata = '0;
    repeat (8) @(negedge clk);
    check_known("in reset");
    rst = 1'b0;
    repeat (2) @(negedge clk);
    check_known("after reset");

    // Load the table and read part of it back
    $display("loading the twiddle table");
    for (int a = 0; a < 256; a++) begin
      logic [31:0] data;
      table_access(1'b1, 8'(a), table_word[a], data);
    end
    for (int a = 0; a < 256; a += 51) begin
      logic [31:0] data;
      table_access(1'b0, 8'(a), '0, data);
      if (data != table_word[a]) begin
        fail($sformatf("table entry %0d read back as %h", a, data));
      end
    end
    table_wait_most = 0;

    // Run every transform
    $display("running the transforms");
    jobs_expected = job_count;
    fork
      send_requests(job_count);
      poke_table();
    join_none
    wait_results(TIMEOUT);
    repeat (4) @(negedge clk);
    if (busy) begin
      fail("busy still high after the last result");
    end

    // Report the figures
    for (int job = 1; job < job_count; job++) begin
      $display("job %0d (%s): %0d cycles after the previous one", job, job_inverse(job) ? "inverse" : "forward",
               job_end_cycle[job] - job_end_cycle[job - 1]);
    end
    $display("longest table access wait: %0d cycles", table_wait_most);

    // Reset in the middle of a forward transform, then request it again at once
    $display("resetting during a transform");
    bench_restart = 1'b1;
    @(negedge clk);
    bench_restart = 1'b0;
    jobs_expected = 0;
    send_requests(1);
    repeat (6000) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    if (fwd_req_ready || inv_req_ready || pi_ready || cap_rd_req || fo_valid || twd_ack) begin
      fail("a port is open during reset");
    end
    repeat (2) @(negedge clk);
    bench_restart = 1'b1;
    @(negedge clk);
    bench_restart = 1'b0;
    jobs_expected = 1;
    rst = 1'b0;
    check_known("after the second reset");
    if (busy || fo_valid) begin
      fail("transform left running by the reset");
    end
    fork
      send_requests(1);
    join_none
    #1;
    if (!fwd_req_ready || !fwd_req_valid) begin
      fail("request not taken in the first cycle after reset");
    end
    wait_results(TIMEOUT);
    repeat (4) @(negedge clk);
    if (busy) begin
      fail("busy still high after the transform that followed the reset");
    end
    $display("transform after the reset checked");

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
