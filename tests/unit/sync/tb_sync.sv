// Front end, capture and loops against the models
module tb_sync;

  localparam int RESULT_DELAY = 1000;
  localparam int HOLD_STREAM = 1;
  localparam int HOLD_SAMPLES = 200000;
  localparam int OFF_STREAM = 0;
  localparam int OFF_FIRST = 450000;
  localparam int OFF_LAST = 450099;
  localparam int FALSE_OFFSET_STREAM = 2;
  localparam int FALSE_OFFSET_RESULT = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Stimulus and configuration
  logic [3:0]   smp_valid;
  logic [63:0]  smp_i;
  logic [63:0]  smp_q;
  logic [31:0]  cfg_ctrl;
  logic [31:0]  cfg_null;
  logic [31:0]  cfg_loop;

  // Front end, capture and loops
  logic         fe_valid;
  logic [1:0]   fe_stream;
  logic         fe_we;
  logic [10:0]  fe_addr;
  logic [38:0]  fe_wdata;
  logic [38:0]  fe_rdata;
  logic [3:0]   cap_read_done;
  logic         fe_event_valid;
  logic [1:0]   fe_event_stream;
  logic         fe_event_block;
  logic         fe_event_low;
  logic         fe_event_peak;
  logic         fe_angle_valid;
  logic [1:0]   fe_angle_stream;
  logic [19:0]  fe_angle;
  logic [95:0]  lp_freq;
  logic [11:0]  lp_action;
  logic [43:0]  lp_addr;
  logic [3:0]   lp_search;
  logic [3:0]   lp_slip;
  logic [3:0]   lp_read_clear;

  // Transform, phase reference and demapper stand-ins
  logic         cap_rd_req;
  logic         cap_rd_gnt;
  logic [1:0]   cap_rd_stream;
  logic [10:0]  cap_rd_addr;
  logic         cap_rd_valid;
  logic [38:0]  cap_rd_data;
  logic         dm_cap_req;
  logic         dm_cap_gnt;
  logic [1:0]   dm_cap_stream;
  logic         dm_cap_we;
  logic [10:0]  dm_cap_addr;
  logic [38:0]  dm_cap_wdata;
  logic         dm_cap_rvalid;
  logic [38:0]  dm_cap_rdata;
  logic         fwd_req_valid;
  logic         fwd_req_ready;
  logic [21:0]  fwd_req_tag;
  logic [11:0]  fwd_req_slope;
  logic         pr_result_valid;
  logic [1:0]   pr_result_stream;
  logic         pr_result_ok;
  logic [5:0]   pr_int_offset;
  logic [11:0]  pr_fine_timing;
  logic [3:0]   trk_tracking;
  logic [47:0]  trk_frame;
  logic [27:0]  trk_symbol;
  logic [3:0]   cap_deadline;
  logic [127:0] st_stream;
  logic [127:0] st_freq;
  logic [127:0] st_timing;
  logic [3:0]   dm_cap_hold;

  ofdm_frontend u_frontend (
    .clk             (clk),
    .rst             (rst),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .cfg_ctrl        (cfg_ctrl),
    .cfg_null        (cfg_null),
    .lp_freq         (lp_freq),
    .lp_action       (lp_action),
    .lp_addr         (lp_addr),
    .lp_search       (lp_search),
    .lp_slip         (lp_slip),
    .fe_event_valid  (fe_event_valid),
    .fe_event_stream (fe_event_stream),
    .fe_event_block  (fe_event_block),
    .fe_event_low    (fe_event_low),
    .fe_event_peak   (fe_event_peak),
    .fe_angle_valid  (fe_angle_valid),
    .fe_angle_stream (fe_angle_stream),
    .fe_angle        (fe_angle),
    .fe_valid        (fe_valid),
    .fe_stream       (fe_stream),
    .fe_we           (fe_we),
    .fe_addr         (fe_addr),
    .fe_wdata        (fe_wdata),
    .fe_rdata        (fe_rdata),
    .cap_read_done   (cap_read_done)
  );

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

  ofdm_loops u_loops (
    .clk              (clk),
    .rst              (rst),
    .cfg_ctrl         (cfg_ctrl),
    .cfg_loop         (cfg_loop),
    .fe_event_valid   (fe_event_valid),
    .fe_event_stream  (fe_event_stream),
    .fe_event_block   (fe_event_block),
    .fe_event_low     (fe_event_low),
    .fe_event_peak    (fe_event_peak),
    .fe_angle_valid   (fe_angle_valid),
    .fe_angle_stream  (fe_angle_stream),
    .fe_angle         (fe_angle),
    .lp_freq          (lp_freq),
    .lp_action        (lp_action),
    .lp_addr          (lp_addr),
    .lp_search        (lp_search),
    .lp_slip          (lp_slip),
    .lp_read_clear    (lp_read_clear),
    .fwd_req_valid    (fwd_req_valid),
    .fwd_req_ready    (fwd_req_ready),
    .fwd_req_tag      (fwd_req_tag),
    .fwd_req_slope    (fwd_req_slope),
    .pr_result_valid  (pr_result_valid),
    .pr_result_stream (pr_result_stream),
    .pr_result_ok     (pr_result_ok),
    .pr_int_offset    (pr_int_offset),
    .pr_fine_timing   (pr_fine_timing),
    .trk_tracking     (trk_tracking),
    .trk_frame        (trk_frame),
    .trk_symbol       (trk_symbol),
    .cap_deadline     (cap_deadline),
    .dm_cap_hold      (dm_cap_hold),
    .st_stream        (st_stream),
    .st_freq          (st_freq),
    .st_timing        (st_timing)
  );

  // Case files and sample timing
  string cases;
  int    spacing;
  int    stagger;
  int    reset_sample;
  int    errors = 0;
  int    samples_fd;
  int    requests_fd;
  int    total_samples;
  int    truth_frames;
  int    truth_end [4][$];
  int    truth_freq [4];

  // Samples reported by the front end, per stream
  int events [4];

  // Line of each stream's latest report: strobed lines wait in order
  int lines [4][$];
  int last_line [4];

  always @(posedge clk) begin
    if (!rst && fe_event_valid) begin
      events[fe_event_stream] <= events[fe_event_stream] + 1;
      last_line[fe_event_stream] <= lines[fe_event_stream].pop_front();
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (smp_valid[s] && cfg_ctrl[s]) begin
        lines[s].push_back(total_samples);
      end
    end
  end

  // Accept requests with short random stalls
  always @(posedge clk) begin
    fwd_req_ready <= ($urandom_range(0, 3) != 0);
  end

  typedef struct {
    int        stream;
    int        sample;
    logic [21:0] tag;
    logic [11:0] slope;
  } request_t;

  request_t queue [$];
  logic     reading = 1'b0;
  int       waiting_count [4];
  int       results [4] = '{0, 0, 0, 0};
  logic     waiting [4];
  logic     waiting_ok [4];
  int       waiting_offset [4];
  int       waiting_timing [4];
  int       checked = 0;

  function automatic int distance(input int a, input int b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Phase-reference stand-in: timing from the true symbol ends, positive
  // for an early window as the phase-reference unit reports it
  task automatic accept_request();
    request_t entry;
    int stream;
    int end_sample;
    int lateness;
    int slope;
    int freq;
    entry.stream = fwd_req_tag[1:0];
    entry.sample = last_line[fwd_req_tag[1:0]];
    entry.tag = fwd_req_tag;
    entry.slope = fwd_req_slope;
    queue.push_back(entry);
    stream = entry.stream;
    if (fwd_req_tag[8:2] == 7'd1) begin
      end_sample = truth_end[stream][0];
      for (int f = 1; f < truth_frames; f++) begin
        if (distance(entry.sample, truth_end[stream][f]) < distance(entry.sample, end_sample)) begin
          end_sample = truth_end[stream][f];
        end
      end
      lateness = entry.sample - end_sample;
      slope = $signed(fwd_req_slope);
      freq = $signed(st_freq[32*stream +: 32]);
      waiting_offset[stream] = (truth_freq[stream] - freq + 4096) >>> 13;
      results[stream]++;
      if (stream == FALSE_OFFSET_STREAM && results[stream] == FALSE_OFFSET_RESULT) begin
        waiting_offset[stream] += 1;
      end
      waiting_timing[stream] = (8 - 16 * lateness - slope) >>> 4;
      waiting_ok[stream] = (waiting_offset[stream] == 0) && (waiting_timing[stream] >= -1024) && (waiting_timing[stream] < 1024);
      if (waiting_offset[stream] != 0) begin
        waiting_timing[stream] = 0;
      end
      waiting[stream] = 1'b1;
      waiting_count[stream] = events[stream] + RESULT_DELAY;
      $display("tb_sync: stream %0d phase reference at %0d: offset %0d timing %0d ok %0d",
               stream, entry.sample, waiting_offset[stream], waiting_timing[stream], waiting_ok[stream]);
    end
  endtask

  always @(posedge clk) begin
    if (!rst && fwd_req_valid && fwd_req_ready) begin
      accept_request();
    end
  end

  // Deliver each result after the stream's next RESULT_DELAY samples
  always @(posedge clk) begin
    pr_result_valid <= 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (waiting[s] && events[s] == waiting_count[s] && !pr_result_valid) begin
        waiting[s] = 1'b0;
        pr_result_valid <= 1'b1;
        pr_result_stream <= 2'(s);
        pr_result_ok <= waiting_ok[s];
        pr_int_offset <= 6'(waiting_offset[s]);
        pr_fine_timing <= 12'(waiting_timing[s]);
      end
    end
  end

  // Transform stand-in: read the whole memory and compare its checksum
  initial begin
    request_t entry;
    int line;
    int stream;
    int sample;
    int tag;
    int slope;
    int total;
    logic [31:0] sum;
    int sent;
    int received;
    cap_rd_req = 1'b0;
    cap_rd_stream = '0;
    cap_rd_addr = '0;
    forever begin
      @(posedge clk);
      if (queue.size() != 0) begin
        entry = queue.pop_front();
        reading = 1'b1;
        sum = '0;
        sent = 0;
        received = 0;
        while (received < 2048) begin
          cap_rd_req <= (sent < 2048) && ($urandom_range(0, 7) != 0);
          cap_rd_stream <= 2'(entry.stream);
          cap_rd_addr <= 11'(sent);
          @(posedge clk);
          if (cap_rd_req && cap_rd_gnt) begin
            sent++;
          end
          if (cap_rd_valid) begin
            sum = sum * 33 + cap_rd_data[31:0] + {25'd0, cap_rd_data[38:32]};
            received++;
          end
        end
        cap_rd_req <= 1'b0;
        reading = 1'b0;
        line = $fscanf(requests_fd, "%h %h %h %h %h\n", stream, sample, tag, slope, total);
        if (line != 5) begin
          $error("tb_sync: request %0d not expected (stream %0d sample %0d)", checked, entry.stream, entry.sample);
          errors++;
        end else if (stream != entry.stream || sample != entry.sample || tag != entry.tag
                     || slope != entry.slope || total != sum) begin
          $error("tb_sync: request %0d is stream %0d sample %0d tag %h slope %h sum %h, expected %0d %0d %h %h %h",
                 checked, entry.stream, entry.sample, entry.tag, entry.slope, sum,
                 stream, sample, tag, slope, total);
          errors++;
        end
        checked++;
      end
    end
  end

  // Demapper stand-in: random reads that lose to the other ports
  always @(posedge clk) begin
    if (rst) begin
      dm_cap_req <= 1'b0;
    end else if (!dm_cap_req || dm_cap_gnt) begin
      dm_cap_req <= ($urandom_range(0, 3) == 0);
      dm_cap_stream <= 2'($urandom_range(0, 3));
      dm_cap_addr <= 11'($urandom_range(0, 2047));
    end
  end

  assign dm_cap_we = 1'b0;
  assign dm_cap_wdata = '0;

  // Read data comes back two cycles after each grant
  logic [1:0] transform_grants;
  logic [1:0] demapper_grants;

  always @(posedge clk) begin
    transform_grants <= {transform_grants[0], cap_rd_req & cap_rd_gnt};
    demapper_grants <= {demapper_grants[0], dm_cap_req & dm_cap_gnt};
    if (!rst && cap_rd_valid != transform_grants[1]) begin
      $error("tb_sync: transform read data out of step with its grant");
      errors++;
    end
    if (!rst && dm_cap_rvalid != demapper_grants[1]) begin
      $error("tb_sync: demapper read data out of step with its grant");
      errors++;
    end
  end

  // No control output is unknown once reset has acted
  always @(posedge clk) begin
    if (!rst && $isunknown({fe_valid, fe_event_valid, fe_angle_valid, cap_rd_gnt, dm_cap_gnt,
                            cap_rd_valid, dm_cap_rvalid, fwd_req_valid, trk_tracking,
                            cap_deadline, lp_read_clear, cap_read_done, lp_action})) begin
      $error("tb_sync: unknown control output at %0t", $time);
      errors++;
    end
  end

  // Drive the samples, all four streams together every 128 cycles
  initial begin
    logic [127:0] line;
    int status_fd;
    int truth_fd;
    int got;
    logic [31:0] expected [3];
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "build/sync/cases";
    end
    if (!$value$plusargs("spacing=%d", spacing)) begin
      spacing = 128;
    end
    if (!$value$plusargs("stagger=%d", stagger)) begin
      stagger = 0;
    end
    if (!$value$plusargs("reset=%d", reset_sample)) begin
      reset_sample = -1;
    end
    if (spacing < 128 || 4 * stagger > spacing) begin
      $fatal(1, "tb_sync: spacing %0d and stagger %0d do not fit", spacing, stagger);
    end
    $display("tb_sync: a line every %0d cycles, streams %0d cycles apart", spacing, stagger);
    samples_fd = $fopen({cases, "/sync_samples.hex"}, "r");
    requests_fd = $fopen({cases, "/sync_requests.hex"}, "r");
    truth_fd = $fopen({cases, "/sync_truth.hex"}, "r");
    if (samples_fd == 0 || requests_fd == 0 || truth_fd == 0) begin
      $fatal(1, "tb_sync: case files missing in %s", cases);
    end
    got = $fscanf(truth_fd, "%h\n", truth_frames);
    for (int s = 0; s < 4; s++) begin
      got = $fscanf(truth_fd, "%h\n", truth_freq[s]);
      for (int f = 0; f < truth_frames; f++) begin
        int value;
        got = $fscanf(truth_fd, "%h\n", value);
        truth_end[s].push_back(value);
      end
      events[s] = 0;
      waiting[s] = 1'b0;
    end
    smp_valid = '0;
    smp_i = '0;
    smp_q = '0;
    dm_cap_hold = '0;
    cfg_ctrl = 32'h0000_000F;
    cfg_null = 32'h0000_0040;
    cfg_loop = 32'h0000_0043;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (8) @(posedge clk);
    total_samples = 0;
    while ($fscanf(samples_fd, "%h\n", line) == 1) begin
      if (total_samples == reset_sample) begin
        wait (queue.size() == 0 && !reading);
        $display("tb_sync: reset before sample %0d", total_samples);
        rst <= 1'b1;
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        for (int s = 0; s < 4; s++) begin
          waiting[s] = 1'b0;
          lines[s].delete();
        end
        repeat (8) @(posedge clk);
      end
      dm_cap_hold <= '0;
      dm_cap_hold[HOLD_STREAM] <= total_samples < HOLD_SAMPLES;
      cfg_ctrl[OFF_STREAM] <= (total_samples < OFF_FIRST) || (total_samples > OFF_LAST);
      for (int s = 0; s < 4; s++) begin
        smp_i[16*s +: 16] <= line[32*s +: 16];
        smp_q[16*s +: 16] <= line[32*s+16 +: 16];
      end
      if (stagger == 0) begin
        smp_valid <= 4'hF;
        @(posedge clk);
        smp_valid <= '0;
        repeat (spacing - 1) @(posedge clk);
      end else begin
        for (int s = 0; s < 4; s++) begin
          smp_valid <= 4'(1 << s);
          @(posedge clk);
          smp_valid <= '0;
          repeat (stagger - 1) @(posedge clk);
        end
        repeat (spacing - 4 * stagger) @(posedge clk);
      end
      total_samples++;
      if (total_samples % 20000 == 0) begin
        $display("tb_sync: %0d samples, states %h, frequency words %h", total_samples,
                 {st_stream[98:96], st_stream[66:64], st_stream[34:32], st_stream[2:0]}, st_freq);
      end
    end
    repeat (20000) @(posedge clk);

    // Compare the status words
    status_fd = $fopen({cases, "/sync_status.hex"}, "r");
    for (int s = 0; s < 4; s++) begin
      got = $fscanf(status_fd, "%h %h %h\n", expected[0], expected[1], expected[2]);
      if (st_stream[32*s +: 32] != expected[0] || st_freq[32*s +: 32] != expected[1]
          || st_timing[32*s +: 32] != expected[2]) begin
        $error("tb_sync: stream %0d status %h %h %h, expected %h %h %h", s,
               st_stream[32*s +: 32], st_freq[32*s +: 32], st_timing[32*s +: 32],
               expected[0], expected[1], expected[2]);
        errors++;
      end
    end
    if ($fscanf(requests_fd, "%h", got) == 1) begin
      $error("tb_sync: fewer requests than expected (%0d)", checked);
      errors++;
    end
    $display("tb_sync: %0d samples, %0d requests checked", total_samples, checked);
    if (errors == 0) begin
      $display("SYNC PASS");
    end else begin
      $error("SYNC FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
