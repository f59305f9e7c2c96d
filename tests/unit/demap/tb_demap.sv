// Demapper and phase-reference unit testbench
module tb_demap;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CARRIERS = 1536;
  localparam int MAX_COMMANDS = 1024;
  localparam int MAX_CARRIERS = 64 * CARRIERS;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_INVERSE = 8 * 2048;
  localparam int DRAIN_LIMIT = 400000;
  localparam int RESULT_LIMIT = 2000000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic sram_quiet = 1'b1;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Unit ports
  logic [31:0]  cfg_ctrl = 32'h0000_0010;
  logic         fo_valid = 1'b0;
  logic         fo_ready;
  logic [21:0]  fo_tag = '0;
  logic [10:0]  fo_index = '0;
  logic         fo_first = 1'b0;
  logic         fo_last = 1'b0;
  logic [15:0]  fo_re = '0;
  logic [15:0]  fo_im = '0;
  logic         dm_cap_req;
  logic         dm_cap_gnt;
  logic [1:0]   dm_cap_stream;
  logic         dm_cap_we;
  logic [10:0]  dm_cap_addr;
  logic [38:0]  dm_cap_wdata;
  logic         dm_cap_rvalid;
  logic [38:0]  dm_cap_rdata;
  logic [3:0]   trk_tracking = '0;
  logic [47:0]  trk_frame = '0;
  logic [27:0]  trk_symbol = '0;
  logic [3:0]   cap_deadline = '0;
  logic [3:0]   dm_cap_hold;
  logic         pr_mem_req;
  logic         pr_mem_gnt;
  logic [1:0]   pr_mem_sel;
  logic [7:0]   pr_mem_addr;
  logic         pr_mem_rvalid;
  logic [255:0] pr_mem_rdata;
  logic         dint_req = 1'b0;
  logic         dint_we = 1'b0;
  logic [7:0]   dint_addr = '0;
  logic [127:0] dint_wdata = '0;
  logic         dint_ack;
  logic [127:0] dint_rdata;
  logic         sbf_wvalid;
  logic         sbf_wready = 1'b0;
  logic [63:0]  sbf_wdata;
  logic         sbf_wfirst;
  logic         sbf_link_reset = 1'b0;
  logic [31:0]  st_link;
  logic         inv_valid = 1'b0;
  logic         inv_ready_unused;
  logic [10:0]  inv_index = '0;
  logic         inv_last = 1'b0;
  logic [15:0]  inv_re = '0;
  logic [15:0]  inv_im = '0;
  logic         inv_req_valid;
  logic         inv_req_ready = 1'b0;
  logic [1:0]   inv_req_stream;
  logic         pi_valid;
  logic         pi_ready = 1'b0;
  logic [15:0]  pi_re;
  logic [15:0]  pi_im;
  logic         pr_result_valid;
  logic [1:0]   pr_result_stream;
  logic         pr_result_ok;
  logic [5:0]   pr_int_offset;
  logic [11:0]  pr_fine_timing;

  ofdm_demap u_demap (
    .clk            (clk),
    .rst            (rst),
    .sram_quiet     (sram_quiet),
    .cfg_ctrl       (cfg_ctrl),
    .fo_valid       (fo_valid),
    .fo_ready       (fo_ready),
    .fo_tag         (fo_tag),
    .fo_index       (fo_index),
    .fo_first       (fo_first),
    .fo_last        (fo_last),
    .fo_re          (fo_re),
    .fo_im          (fo_im),
    .dm_cap_req     (dm_cap_req),
    .dm_cap_gnt     (dm_cap_gnt),
    .dm_cap_stream  (dm_cap_stream),
    .dm_cap_we      (dm_cap_we),
    .dm_cap_addr    (dm_cap_addr),
    .dm_cap_wdata   (dm_cap_wdata),
    .dm_cap_rvalid  (dm_cap_rvalid),
    .dm_cap_rdata   (dm_cap_rdata),
    .trk_tracking   (trk_tracking),
    .trk_frame      (trk_frame),
    .trk_symbol     (trk_symbol),
    .cap_deadline   (cap_deadline),
    .dm_cap_hold    (dm_cap_hold),
    .pr_mem_req     (pr_mem_req),
    .pr_mem_gnt     (pr_mem_gnt),
    .pr_mem_sel     (pr_mem_sel),
    .pr_mem_addr    (pr_mem_addr),
    .pr_mem_rvalid  (pr_mem_rvalid),
    .pr_mem_rdata   (pr_mem_rdata),
    .dint_req       (dint_req),
    .dint_we        (dint_we),
    .dint_addr      (dint_addr),
    .dint_wdata     (dint_wdata),
    .dint_ack       (dint_ack),
    .dint_rdata     (dint_rdata),
    .sbf_wvalid     (sbf_wvalid),
    .sbf_wready     (sbf_wready),
    .sbf_wdata      (sbf_wdata),
    .sbf_wfirst     (sbf_wfirst),
    .sbf_link_reset (sbf_link_reset),
    .st_link        (st_link)
  );

  ofdm_phaseref u_phaseref (
    .clk              (clk),
    .rst              (rst),
    .fo_valid         (inv_valid),
    .fo_ready         (inv_ready_unused),
    .fo_tag           (22'd0),
    .fo_index         (inv_index),
    .fo_first         (inv_index == 11'd0),
    .fo_last          (inv_last),
    .fo_re            (inv_re),
    .fo_im            (inv_im),
    .inv_req_valid    (inv_req_valid),
    .inv_req_ready    (inv_req_ready),
    .inv_req_stream   (inv_req_stream),
    .pi_valid         (pi_valid),
    .pi_ready         (pi_ready),
    .pi_re            (pi_re),
    .pi_im            (pi_im),
    .pr_mem_req       (pr_mem_req),
    .pr_mem_gnt       (pr_mem_gnt),
    .pr_mem_sel       (pr_mem_sel),
    .pr_mem_addr      (pr_mem_addr),
    .pr_mem_rvalid    (pr_mem_rvalid),
    .pr_mem_rdata     (pr_mem_rdata),
    .pr_result_valid  (pr_result_valid),
    .pr_result_stream (pr_result_stream),
    .pr_result_ok     (pr_result_ok),
    .pr_int_offset    (pr_int_offset),
    .pr_fine_timing   (pr_fine_timing)
  );

  // Case files
  string        folder;
  logic [127:0] commands [MAX_COMMANDS];
  logic [31:0]  carriers [MAX_CARRIERS];
  logic [127:0] table_words [192];
  logic [65:0]  expect0 [MAX_WORDS];
  logic [65:0]  expect1 [MAX_WORDS];
  logic [31:0]  pi_expect [MAX_INVERSE];
  logic [31:0]  inverse [MAX_INVERSE];
  logic [27:0]  results [16];
  logic [31:0]  counts [4];
  int           errors = 0;
  int           grant_percent = 85;
  int           ready_percent = 90;
  int           valid_percent = 90;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "build/demap/cases";
    end
    void'($value$plusargs("grant=%d", grant_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("valid=%d", valid_percent));
    $display("tb_demap: cases from %s, grant %0d%%, ready %0d%%", folder, grant_percent, ready_percent);
    $readmemh({folder, "/commands.hex"}, commands);
    $readmemh({folder, "/carriers.hex"}, carriers);
    $readmemh({folder, "/table.hex"}, table_words);
    $readmemh({folder, "/expect0.hex"}, expect0);
    $readmemh({folder, "/expect1.hex"}, expect1);
    $readmemh({folder, "/pi.hex"}, pi_expect);
    $readmemh({folder, "/inverse.hex"}, inverse);
    $readmemh({folder, "/results.hex"}, results);
    $readmemh({folder, "/counts.hex"}, counts);
    if (counts[3] !== 32'hCA5E0001 || counts[0] + counts[1] == 0) begin
      $fatal(1, "tb_demap: FAIL, no case in %s", folder);
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("tb_demap: ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "tb_demap: too many errors");
    end
  endtask

  // Capture memories, with random grants and reads two cycles after the grant
  logic [38:0] capture [4][2048];
  logic        grant_enable = 1'b1;
  logic        read_1 = 1'b0;
  logic [1:0]  read_stream_1;
  logic [10:0] read_addr_1;
  logic [3:0]  deadline_before = '0;

  assign dm_cap_gnt = dm_cap_req & grant_enable;

  always @(negedge clk) begin
    grant_enable <= $urandom_range(99) < grant_percent;
    sbf_wready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    read_1 <= dm_cap_req & dm_cap_gnt & ~dm_cap_we;
    read_stream_1 <= dm_cap_stream;
    read_addr_1 <= dm_cap_addr;
    dm_cap_rvalid <= read_1;
    dm_cap_rdata <= read_1 ? capture[read_stream_1][read_addr_1] : 39'bx;
    if (dm_cap_req & dm_cap_gnt & dm_cap_we) begin
      capture[dm_cap_stream][dm_cap_addr] <= dm_cap_wdata;
    end
    deadline_before <= cap_deadline;
    if (dm_cap_req & dm_cap_gnt & |(cap_deadline & deadline_before & (4'd1 << dm_cap_stream))) begin
      fail("capture access after the first cycle of a deadline");
    end
    if (!rst && dm_cap_req && dm_cap_gnt && !dm_cap_hold[dm_cap_stream]) begin
      fail($sformatf("capture access to memory %0d, which is not held", dm_cap_stream));
    end
  end

  // Packet checker, one expected queue per tuner
  int   words_done = 0;
  int   position [2] = '{0, 0};
  int   packet_tuner = 0;
  logic in_packet = 1'b0;
  logic packet_may_cut = 1'b0;
  longint packet_start = 0;
  int   packet_words = 0;

  function automatic logic [65:0] expected_word(input int tuner, input int index);
    return (tuner == 0) ? expect0[index] : expect1[index];
  endfunction

  always @(posedge clk) begin
    if (!rst && sbf_wvalid && sbf_wready) begin
      logic [65:0] want;
      if (sbf_wfirst) begin
        packet_tuner = int'(sbf_wdata[57]);
        while (position[packet_tuner] < int'(counts[packet_tuner]) && !expected_word(packet_tuner, position[packet_tuner])[64]) begin
          position[packet_tuner]++;
        end
        in_packet = 1'b1;
      end
      if (!in_packet) begin
        fail("data word outside a packet");
      end else if (position[packet_tuner] >= int'(counts[packet_tuner])) begin
        fail($sformatf("unexpected word %016h for tuner %0d", sbf_wdata, packet_tuner));
      end else begin
        want = expected_word(packet_tuner, position[packet_tuner]);
        if (sbf_wfirst) begin
          packet_may_cut = want[65];
          $display("tb_demap: cycle %0d header %016h", cycle, sbf_wdata);
        end
        if (want[64] != sbf_wfirst || want[63:0] != sbf_wdata) begin
          fail($sformatf("tuner %0d word %0d: got %0d %016h, want %0d %016h", packet_tuner, position[packet_tuner], sbf_wfirst, sbf_wdata, want[64], want[63:0]));
        end
        position[packet_tuner]++;
        if (!packet_may_cut) begin
          words_done++;
        end
        if (sbf_wfirst) begin
          packet_start = cycle;
          packet_words = 0;
        end
        packet_words++;
        if (packet_words == 193) begin
          $display("tb_demap: cycle %0d packet of tuner %0d took %0d cycles", cycle, packet_tuner, cycle - packet_start);
        end
      end
    end
  end

  // Inverse transform as the engine runs it: queued requests, then the input
  // in stage 1 once the engine is free, and the results when the transform
  // ends, 13,419 cycles after its start
  localparam int INVERSE_MIDDLE = 13419 - 2048 - 2048;

  int     pi_position = 0;
  int     inverse_position = 0;
  int     inverse_queued = 0;
  logic   stage_one = 1'b0;
  longint engine_free = 0;

  always @(negedge clk) begin
    inv_req_ready = inv_req_valid & ($urandom_range(3) == 0);
    pi_ready = stage_one & ($urandom_range(99) < ready_percent);
    if (inv_req_valid && inv_req_ready) begin
      $display("tb_demap: cycle %0d inverse request for stream %0d", cycle, inv_req_stream);
      inverse_queued++;
    end
  end

  always @(posedge clk) begin
    if (!rst && pi_valid && pi_ready) begin
      if ({pi_im, pi_re} !== pi_expect[pi_position]) begin
        fail($sformatf("inverse input %0d: got %08h, want %08h", pi_position % 2048, {pi_im, pi_re}, pi_expect[pi_position]));
      end
      pi_position++;
    end
  end

  initial begin
    longint started;
    forever begin
      @(negedge clk);
      if (inverse_queued > 0 && cycle >= engine_free) begin
        started = cycle;
        stage_one = 1'b1;
        wait (pi_position >= inverse_position + 2048);
        @(negedge clk);
        stage_one = 1'b0;
        $display("tb_demap: cycle %0d inverse input complete after %0d cycles", cycle, cycle - started);
        repeat (INVERSE_MIDDLE) @(negedge clk);
        for (int n = 0; n < 2048; n++) begin
          inv_valid = 1'b1;
          inv_index = 11'(n);
          inv_last = n == 2047;
          {inv_im, inv_re} = inverse[inverse_position];
          inverse_position++;
          @(negedge clk);
        end
        inv_valid = 1'b0;
        inv_last = 1'b0;
        inverse_queued--;
      end
    end
  end

  // Phase-reference results
  int     results_seen = 0;
  longint mark_cycle = 0;

  always @(posedge clk) begin
    if (!rst && pr_result_valid) begin
      logic [27:0] want;
      logic [27:0] got;
      want = results[results_seen];
      got = {2'b00, pr_result_stream, 3'b000, pr_result_ok, 2'b00, pr_int_offset, pr_fine_timing};
      $display("tb_demap: cycle %0d phase reference of stream %0d: ok %0d offset %0d timing %0d, %0d cycles after the mark", cycle, pr_result_stream, pr_result_ok, $signed(pr_int_offset), $signed(pr_fine_timing), cycle - mark_cycle);
      if (got !== want) begin
        fail($sformatf("phase reference result %07h, want %07h", got, want));
      end
      results_seen++;
    end
  end

  // Register port access to the table
  int table_reads = 0;

  task automatic table_access(input logic write, input logic [7:0] address, input logic [127:0] data, output logic [127:0] read);
    int waited;
    dint_req = 1'b1;
    dint_we = write;
    dint_addr = address;
    dint_wdata = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!dint_ack);
    read = dint_rdata;
    dint_req = 1'b0;
    if (waited > 3) begin
      fail($sformatf("table access took %0d cycles", waited));
    end
  endtask

  initial begin
    logic [127:0] read;
    logic [7:0]   address;
    forever begin
      @(negedge clk);
      if (table_reads > 0) begin
        address = 8'($urandom_range(191));
        if (table_reads > 1 && $urandom_range(1) == 1) begin
          table_access(1'b1, address, table_words[address], read);
        end else begin
          table_access(1'b0, address, '0, read);
          if (read !== table_words[address]) begin
            fail($sformatf("table word %0d read back as %032h", address, read));
          end
        end
        repeat ($urandom_range(3)) @(negedge clk);
      end
    end
  end

  // Forward transform results
  int first_wait = 0;

  task automatic send_symbol(input logic [1:0] stream, input logic [31:0] tag_bits, input int offset, input int start, input int count);
    int j;
    logic accepted;
    j = start;
    first_wait = 0;
    while (j < count) begin
      fo_valid = $urandom_range(99) < valid_percent;
      fo_tag = '0;
      fo_tag[1:0] = stream;
      fo_tag[8:2] = tag_bits[7:1];
      fo_tag[20:9] = tag_bits[19:8];
      fo_tag[21] = tag_bits[0];
      fo_index = 11'(j);
      fo_first = j == 0;
      fo_last = j == CARRIERS - 1;
      {fo_im, fo_re} = carriers[offset * CARRIERS + j];
      accepted = fo_valid & fo_ready;
      @(negedge clk);
      if (accepted) begin
        j++;
      end else if (j == start) begin
        first_wait++;
      end
    end
    fo_valid = 1'b0;
  endtask

  // Control outputs must be known once a reset ends
  task automatic check_known();
    if ($isunknown({fo_ready, dm_cap_req, dm_cap_hold, pr_mem_req, pr_mem_gnt, pr_mem_rvalid, dint_ack, sbf_wvalid, st_link,
                    inv_req_valid, pi_valid, pr_result_valid})) begin
      fail("a control output is unknown after reset");
    end
  endtask

  // Run the commands
  initial begin
    logic [127:0] command;
    logic [7:0]   op;
    logic [23:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;
    logic [127:0] read;
    int           waited;
    longint       symbol_start;
    repeat (6) @(negedge clk);
    sram_quiet = 1'b0;
    rst = 1'b0;
    check_known();
    for (int pc = 0; pc < MAX_COMMANDS; pc++) begin
      command = commands[pc];
      {op, a, b, c, d} = command;
      case (op)
        8'h01: begin
          repeat (b) @(negedge clk);
        end
        8'h02: begin
          $display("tb_demap: cycle %0d loading the table", cycle);
          for (int w = 0; w < 192; w++) begin
            table_access(1'b1, 8'(w), table_words[w], read);
          end
          for (int w = 0; w < 192; w += 19) begin
            table_access(1'b0, 8'(w), '0, read);
            if (read !== table_words[w]) begin
              fail($sformatf("table word %0d read back as %032h", w, read));
            end
          end
        end
        8'h03: begin
          symbol_start = cycle;
          send_symbol(a[1:0], b, int'(c), 0, CARRIERS);
          $display("tb_demap: cycle %0d symbol %0d of stream %0d took %0d cycles", cycle, b[7:1], a[1:0], cycle - symbol_start);
        end
        8'h04: begin
          trk_tracking = a[3:0];
          trk_symbol = b[27:0];
          trk_frame = {d[23:0], c[23:0]};
        end
        8'h05: begin
          cfg_ctrl = b;
        end
        8'h06: begin
          cap_deadline = a[3:0];
          repeat (b) @(negedge clk);
          cap_deadline = '0;
        end
        8'h07: begin
          $display("tb_demap: cycle %0d link reset", cycle);
          sbf_link_reset = 1'b1;
          repeat (b) @(negedge clk);
          sbf_link_reset = 1'b0;
        end
        8'h08: begin
          waited = 0;
          while (words_done < int'(b) && waited < DRAIN_LIMIT) begin
            @(negedge clk);
            waited++;
          end
          if (words_done < int'(b)) begin
            fail($sformatf("only %0d of %0d words arrived", words_done, b));
          end
        end
        8'h09: begin
          if (st_link !== b) begin
            fail($sformatf("link count %0d, want %0d", st_link, b));
          end
        end
        8'h0A: begin
          waited = 0;
          while (results_seen < int'(b) && waited < RESULT_LIMIT) begin
            @(negedge clk);
            waited++;
          end
          if (results_seen < int'(b)) begin
            fail($sformatf("only %0d of %0d phase reference results", results_seen, b));
          end
        end
        8'h0B: begin
          if (dm_cap_hold !== b[3:0]) begin
            fail($sformatf("hold %04b, want %04b", dm_cap_hold, b[3:0]));
          end
        end
        8'h0C: begin
          table_reads = int'(b);
        end
        8'h0D: begin
          $display("tb_demap: cycle %0d reset for %0d cycles", cycle, b);
          sram_quiet = 1'b1;
          repeat (4) @(negedge clk);
          rst = 1'b1;
          repeat (b) @(negedge clk);
          sram_quiet = 1'b0;
          rst = 1'b0;
          in_packet = 1'b0;
          check_known();
        end
        8'h0E: begin
          $display("tb_demap: cycle %0d first %0d carriers of symbol %0d of stream %0d", cycle, d, b[7:1], a[1:0]);
          send_symbol(a[1:0], b, int'(c), 0, int'(d));
        end
        8'h0F: begin
          $display("tb_demap: cycle %0d carriers from %0d of symbol %0d of stream %0d", cycle, d, b[7:1], a[1:0]);
          send_symbol(a[1:0], b, int'(c), int'(d), CARRIERS);
        end
        8'h10: begin
          $display("tb_demap: cycle %0d link reset %0s", cycle, b[0] ? "raised" : "dropped");
          sbf_link_reset = b[0];
        end
        8'h11: begin
          $display("tb_demap: cycle %0d the first carrier waited %0d cycles", cycle, first_wait);
          if (first_wait < int'(b) || first_wait > int'(c)) begin
            fail($sformatf("the first carrier waited %0d cycles, want %0d to %0d", first_wait, b, c));
          end
        end
        8'h12: begin
          $display("tb_demap: cycle %0d engine busy for %0d cycles", cycle, b);
          engine_free = cycle + longint'(b);
        end
        8'h13: begin
          $display("tb_demap: cycle %0d mark", cycle);
          mark_cycle = cycle;
        end
        default: begin
          break;
        end
      endcase
    end

    // Check that everything expected has arrived
    repeat (100) @(negedge clk);
    if (position[0] != int'(counts[0]) || position[1] != int'(counts[1])) begin
      fail($sformatf("words checked %0d and %0d, want %0d and %0d", position[0], position[1], counts[0], counts[1]));
    end
    if (results_seen != int'(counts[2])) begin
      fail($sformatf("%0d phase reference results, want %0d", results_seen, counts[2]));
    end
    if (errors != 0) begin
      $fatal(1, "tb_demap: FAIL with %0d errors", errors);
    end
    $display("tb_demap: PASS, %0d words and %0d results in %0d cycles", position[0] + position[1], results_seen, cycle);
    $finish;
  end

endmodule
