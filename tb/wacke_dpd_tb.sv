`timescale 1ns/1ps

module wacke_dpd_tb;

  // SIZES AND LIMITS
  localparam int LANES = 12;
  localparam int WORDS = 256;
  localparam int ITERATION_LIMIT = 4300;
  localparam int ITERATION_CYCLES = 4205;   // from one coefficient update to the next
  localparam int FORWARD_LATENCY_LIMIT = 24;
  localparam real MGMT_PERIOD_NS = 3.2;
  localparam int MAX_BLOCKS = 32;
  localparam int MAX_REQUESTS = 128;
  localparam int SETUP_REGISTERS = 19;      // lanes 0x00-0x0f, offset, iterations, tag
  localparam int RESPONSE_TIMEOUT = 4000;   // mgmt_clk cycles
  localparam int REQUEST_TIMEOUT = 20000;   // mgmt_clk cycles

  // RESET TIMING
  localparam real RESET_MIN_NS = 40.0;
  localparam int MGMT_ENTRY_MGMT_CYCLES = 4;  // mgmt_rst_n low to pkt_in_ready and pkt_out_valid low
  localparam int CORE_ENTRY_MGMT_CYCLES = 6;  // rst_n low to the same, counted in mgmt_clk cycles
  localparam int CORE_ENTRY_CLK_CYCLES = 4;   // rst_n low to ref_ready and mon_ready low
  localparam int CORE_EXIT_CLK_CYCLES = 5;    // rst_n high to mon_ready high
  localparam real LINK_EXIT_CORE_NS = 31.2;   // rst_n high to pkt_in_ready high
  localparam real LINK_EXIT_MGMT_NS = 28.4;   // mgmt_rst_n high to pkt_in_ready high

  // CAPTURE TIMING
  localparam int READY_FALL_CYCLES = 2;       // capture word 255 to the fall of ref_ready

  // OPCODES
  localparam logic [3:0] OP_SETUP = 4'd1;
  localparam logic [3:0] OP_START = 4'd2;
  localparam logic [3:0] OP_STATUS = 4'd3;
  localparam logic [3:0] OP_READ = 4'd4;
  localparam logic [3:0] OP_WRITE = 4'd5;
  localparam logic [3:0] OP_CONTROL = 4'd6;

  // STATUS BITS
  localparam int ST_BUSY = 0;
  localparam int ST_SET0 = 1;
  localparam int ST_SET1 = 2;
  localparam int ST_CAPTURE_SET = 3;
  localparam int ST_RUN = 4;
  localparam int ST_START_REFUSED = 5;
  localparam int ST_WRITE_REFUSED = 6;
  localparam int ST_DROPPED = 7;
  localparam int ST_SATURATION = 8;
  localparam int ST_RANGE = 9;
  localparam int ST_ZERO = 10;

  // CASES
  localparam int CASE_TRAIN = 0;
  localparam int CASE_WARM = 1;
  localparam int CASE_TRIB0 = 2;
  localparam int CASE_TRIB1 = 3;
  localparam int CASE_TRIB2 = 4;
  localparam int CASE_TRIB3 = 5;
  localparam int CASE_FULLSCALE = 6;
  localparam int CASE_RANGE = 7;
  localparam int CASE_ZERO = 8;
  localparam int CASE_TWOLANE = 9;
  localparam int CASE_MIXED = 10;
  localparam int CASE_CLIP = 11;
  localparam int CASE_OUTLIER = 12;
  localparam int CASE_RANGE_DIRECTION = 13;
  localparam int CASE_LEVEL = 14;
  localparam int CASE_SMALL = 15;
  localparam int CASE_STICKY = 16;
  localparam int CASES = 17;

  string case_name [CASES];
  bit case_present [CASES];
  logic [127:0] case_ref [CASES][WORDS];
  logic [95:0] case_mon [CASES][WORDS];
  logic [19:0] case_coef [CASES][MAX_BLOCKS * LANES];
  int case_iterations [CASES];
  logic [2:0] case_flags [CASES];
  logic [31:0] case_requests [CASES][MAX_REQUESTS];
  int case_request_count [CASES];

  // file images for $readmemh
  logic [127:0] ref_file [WORDS];
  logic [95:0] mon_file [WORDS];
  logic [23:0] coef_file [MAX_BLOCKS * LANES];
  logic [31:0] request_file [MAX_REQUESTS];
  logic [11:0] flags_file [1];

  // CLOCKS AND PINS
  logic clk;
  logic mgmt_clk;
  logic rst_n;
  logic mgmt_rst_n;
  real clk_period_ns;
  real clk_high_ns;
  real clk_low_ns;
  longint clk_cycles;

  logic [127:0] ref_data;
  logic ref_valid;
  wire ref_ready;
  logic [95:0] mon_data;
  logic mon_valid;
  wire mon_ready;
  logic [31:0] pkt_in_data;
  logic pkt_in_valid;
  wire pkt_in_ready;
  wire [31:0] pkt_out_data;
  wire pkt_out_valid;
  logic pkt_out_ready;

  // DEVICE UNDER TEST
  wacke_dpd dut (
    .clk           (clk),
    .mgmt_clk      (mgmt_clk),
    .rst_n         (rst_n),
    .mgmt_rst_n    (mgmt_rst_n),
    .ref_data      (ref_data),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .mon_data      (mon_data),
    .mon_valid     (mon_valid),
    .mon_ready     (mon_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  // REPORTING
  string test_name;
  string step_name;
  int error_count;
  int max_errors;
  bit finished;
  int late_captures;           // captures whose ref_ready fell at the wrong time

  // $finish takes effect at the end of the time step, so later checks in the
  // same step must stay silent to keep the verdict on the last line.
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (late_captures > 1)
      $display("BENCH FAIL: ref_ready fell at the wrong time in %0d captures", late_captures);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d check(s) failed", error_count);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    $display("BENCH FAIL %s/%s at %0.3f ns: %s", test_name, step_name, $realtime, message);
    if (error_count >= max_errors)
      finish_run();
  endfunction

  function automatic void check_value(string what, longint expected, longint actual);
    if (expected != actual)
      fail($sformatf("%s: expected %0d (0x%0h), got %0d (0x%0h)", what, expected, expected, actual, actual));
  endfunction

  function automatic void check_bit(string what, logic [31:0] word, int position, bit expected);
    if (word[position] !== expected)
      fail($sformatf("%s: status bit %0d expected %0d, got %0d (status 0x%08h)", what, position, expected,
                     word[position], word));
  endfunction

  // CAPTURE STREAM
  // Reference and monitor word j of a pattern always share a cycle, so the loop
  // delay stays inside the vectors. Invalid cycles carry random data.
  int stream_case;
  int stream_next;             // pattern word presented at the next edge
  int port_position;           // pattern word on the port now
  bit stream_ref_on;
  bit stream_mon_on;
  realtime stream_from;        // valids from this time
  int stream_words_left;       // words still to stream, or -1 for no end
  int ref_gaps_pending;
  int mon_gaps_pending;

  always @(posedge clk) begin
    bit window;
    bit ref_now;
    bit mon_now;

    window = $realtime >= stream_from && stream_words_left != 0;
    ref_now = window && stream_ref_on && ref_gaps_pending == 0;
    mon_now = window && stream_mon_on && mon_gaps_pending == 0;
    if (window && stream_words_left > 0)
      stream_words_left--;
    if (ref_gaps_pending > 0)
      ref_gaps_pending--;
    if (mon_gaps_pending > 0)
      mon_gaps_pending--;

    ref_valid <= ref_now;
    mon_valid <= mon_now;
    ref_data <= ref_now ? case_ref[stream_case][stream_next] : {$urandom, $urandom, $urandom, $urandom};
    mon_data <= mon_now ? case_mon[stream_case][stream_next] : {$urandom, $urandom, $urandom};
    port_position <= stream_next;
    stream_next = (stream_next + 1) % WORDS;
  end

  // CAPTURE MONITOR
  // Follows the capture through ref_ready. The word count restarts at a gap.
  // ref_ready is driven from behind the input register, so it stays high for
  // one cycle after word 255, in which the word presented is ignored.
  int core_reset_cycles;
  int core_up_cycles;
  int capture_beats;
  int captures_completed;
  int capture_gaps_seen;
  realtime capture_first_edge;
  realtime capture_last_edge;
  int capture_first_position;
  realtime ref_ready_rise_time;
  bit ref_ready_previous;
  bit capture_in_step;
  int ready_overrun;           // cycles of ref_ready after a complete capture
  bit both_valid_previous;
  bit valid_before_rise;

  always @(posedge clk) begin
    if (!rst_n)
      core_reset_cycles <= core_reset_cycles + 1;
    else
      core_reset_cycles <= 0;
    if (rst_n)
      core_up_cycles <= core_up_cycles + 1;
    else
      core_up_cycles <= 0;

    if (!rst_n && core_reset_cycles >= CORE_ENTRY_CLK_CYCLES) begin
      if (ref_ready)
        fail($sformatf("ref_ready high %0d cycles into a core reset", core_reset_cycles));
      if (mon_ready)
        fail($sformatf("mon_ready high %0d cycles into a core reset", core_reset_cycles));
      if (mon_valid && mon_ready)
        fail("monitor word accepted while the capture writer is in reset");
    end

    // After a reset the monitor falls in step only where no capture is under
    // way, because the first capture may begin before the monitor wakes.
    if (!rst_n || core_up_cycles < CORE_EXIT_CLK_CYCLES) begin
      capture_beats = 0;
      ready_overrun = 0;
      ref_ready_previous = 1'b0;
      capture_in_step = 1'b0;
    end else if (!capture_in_step) begin
      capture_in_step = !ref_ready || !(ref_valid && mon_valid);
      ref_ready_previous = ref_ready;
      if (!mon_ready)
        fail("mon_ready low while the core is out of reset");
    end else begin
      if (!mon_ready)
        fail("mon_ready low while the core is out of reset");
      if (ref_ready && !ref_ready_previous) begin
        ref_ready_rise_time = $realtime;
        valid_before_rise = both_valid_previous;
      end
      ref_ready_previous = ref_ready;

      // Only the first capture whose ref_ready falls at the wrong time is
      // reported, to keep the log readable.
      if (capture_beats == WORDS) begin
        if (ref_ready && ready_overrun < 8) begin
          ready_overrun++;
        end else begin
          if (ready_overrun + 1 != READY_FALL_CYCLES) begin
            late_captures++;
            if (late_captures == 1)
              fail($sformatf("ref_ready fell %0d cycle(s) after the 256th word with ref_ready high, expected %0d%s",
                             ready_overrun + 1, READY_FALL_CYCLES,
                             valid_before_rise ? string'(", both valids high just before it rose") : string'("")));
          end
          ready_overrun = 0;
          capture_beats = 0;
          captures_completed++;
        end
      end else if (ref_ready) begin
        if (ref_valid && mon_valid) begin
          if (capture_beats == 0) begin
            capture_first_edge = $realtime;
            capture_first_position = port_position;
          end
          capture_beats++;
          if (capture_beats == WORDS)
            capture_last_edge = $realtime;
        end else if (capture_beats != 0) begin
          capture_gaps_seen++;
          capture_beats = 0;
        end
      end else if (capture_beats != 0) begin
        fail($sformatf("ref_ready fell after %0d capture words", capture_beats));
        capture_beats = 0;
      end
    end
    both_valid_previous = ref_valid && mon_valid;
  end

  // PACKET SENDER
  realtime mgmt_edge_time;

  always @(posedge mgmt_clk) mgmt_edge_time = $realtime;

  logic [31:0] request_queue[$];
  int request_gap_percent;
  longint requests_accepted;
  realtime request_accept_time;

  always @(posedge mgmt_clk) begin
    bit taken;

    taken = pkt_in_valid && pkt_in_ready;
    if (taken) begin
      request_accept_time = $realtime;
      requests_accepted++;
      void'(request_queue.pop_front());
    end

    if (!(pkt_in_valid && !taken)) begin
      if (request_queue.size() != 0 && $urandom_range(99) >= request_gap_percent) begin
        pkt_in_valid <= 1'b1;
        pkt_in_data <= request_queue[0];
      end else begin
        pkt_in_valid <= 1'b0;
        pkt_in_data <= $urandom;
      end
    end
  end

  // PACKET RECEIVER
  logic [31:0] response_queue[$];
  int response_ready_percent;
  bit response_hold;
  bit out_waiting;
  logic [31:0] out_waiting_data;
  bit both_resets_high_previous;

  always @(posedge mgmt_clk) begin
    if (pkt_out_valid && pkt_out_ready)
      response_queue.push_back(pkt_out_data);

    // a held response word must stay until taken
    if (rst_n && mgmt_rst_n && both_resets_high_previous && out_waiting) begin
      if (!pkt_out_valid)
        fail("pkt_out_valid dropped before the word was taken");
      else if (pkt_out_data != out_waiting_data)
        fail($sformatf("pkt_out_data changed from 0x%08h to 0x%08h before the word was taken", out_waiting_data,
                       pkt_out_data));
    end
    out_waiting = pkt_out_valid && !pkt_out_ready;
    out_waiting_data = pkt_out_data;
    both_resets_high_previous = rst_n && mgmt_rst_n;

    pkt_out_ready <= !response_hold && $urandom_range(99) < response_ready_percent;
  end

  // LINK RESET CHECKS
  int core_low_mgmt_cycles;
  int mgmt_low_mgmt_cycles;

  always @(posedge mgmt_clk) begin
    bit closed;

    if (!rst_n)
      core_low_mgmt_cycles <= core_low_mgmt_cycles + 1;
    else
      core_low_mgmt_cycles <= 0;
    if (!mgmt_rst_n)
      mgmt_low_mgmt_cycles <= mgmt_low_mgmt_cycles + 1;
    else
      mgmt_low_mgmt_cycles <= 0;

    closed = (!rst_n && core_low_mgmt_cycles >= CORE_ENTRY_MGMT_CYCLES)
             || (!mgmt_rst_n && mgmt_low_mgmt_cycles >= MGMT_ENTRY_MGMT_CYCLES);
    if (closed) begin
      if (pkt_in_valid && pkt_in_ready)
        fail("request word accepted while the packet link is in reset");
      else if (pkt_in_ready)
        fail($sformatf("%s (rst_n low %0d, mgmt_rst_n low %0d mgmt_clk cycles)",
                       "pkt_in_ready high while the packet link is in reset",
                       core_low_mgmt_cycles, mgmt_low_mgmt_cycles));
      if (pkt_out_valid)
        fail($sformatf("%s (rst_n low %0d, mgmt_rst_n low %0d mgmt_clk cycles)",
                       "pkt_out_valid high while the packet link is in reset",
                       core_low_mgmt_cycles, mgmt_low_mgmt_cycles));
    end
  end

  // BENCH STATE
  realtime reset_end_time;
  realtime link_exit_limit;    // latest time for pkt_in_ready after a reset
  bit header_noise;            // random reserved header bits and unused data bits
  logic [31:0] response_words [LANES];
  logic [31:0] last_status;
  logic [31:0] last_timing;
  logic [31:0] status_seen;    // OR of every status word since the last clear
  int gaps_reported;           // sum of the gap counts read
  logic [19:0] read_values [LANES];
  logic [2:0] run_flags;       // engine flags seen since the last START
  bit ok_flag;
  logic [3:0] opcode_list [5] = '{4'd0, 4'd7, 4'd8, 4'd12, 4'd15};
  logic [15:0] shadow_setup [SETUP_REGISTERS];
  logic [15:0] active_setup [SETUP_REGISTERS];
  int capture_set;
  bit traffic_on;
  realtime start_latency_ns;   // START handshake to the rise of ref_ready
  int steps_done;

  // PROCEDURES
  // The procedures are static methods of a class because Verilator inlines a
  // module task at every call, which gives a main process too large to
  // compile in reasonable time. A string argument of a method that waits must
  // be a literal or a variable, never a concatenation or $sformatf, because
  // GCC 12 frees such temporaries twice across a coroutine suspension.
  class procedures;

    static task automatic begin_step(string name);
      step_name = name;
      $display("[%0.1f ns] %s: %s", $realtime, test_name, name);
    endtask

    // CASE FILES
    static task automatic load_case(int id);
      string base;
      int fd;
      int count;

      base = {"tests/cases/", case_name[id]};
      case_present[id] = 1'b0;
      fd = $fopen({base, ".coef.hex"}, "r");
      if (fd == 0)
        return;
      $fclose(fd);

      for (int i = 0; i < WORDS; i++) begin
        ref_file[i] = '0;
        mon_file[i] = '0;
      end
      for (int i = 0; i < MAX_BLOCKS * LANES; i++)
        coef_file[i] = 24'hffffff;
      for (int i = 0; i < MAX_REQUESTS; i++)
        request_file[i] = 32'h0;
      flags_file[0] = 12'hfff;

      $readmemh({base, ".ref.hex"}, ref_file);
      $readmemh({base, ".mon.hex"}, mon_file);
      $readmemh({base, ".coef.hex"}, coef_file);
      $readmemh({base, ".req.hex"}, request_file);
      $readmemh({base, ".flags.hex"}, flags_file);

      for (int i = 0; i < WORDS; i++) begin
        case_ref[id][i] = ref_file[i];
        case_mon[id][i] = mon_file[i];
      end

      count = 0;
      while (count < MAX_BLOCKS * LANES && coef_file[count] != 24'hffffff) begin
        case_coef[id][count] = coef_file[count][19:0];
        count++;
      end
      if (count < 2 * LANES || count % LANES != 0)
        fail($sformatf("%s.coef.hex holds %0d values, expected a multiple of %0d", case_name[id], count, LANES));
      case_iterations[id] = count / LANES - 1;

      // a zero word ends the list, but only where a header may stand
      count = 0;
      while (count < MAX_REQUESTS && request_file[count] != 32'h0) begin
        if (request_file[count][31] && request_file[count][27:24] == OP_WRITE) begin
          for (int lane = 0; lane <= LANES; lane++)
            case_requests[id][count + lane] = request_file[count + lane];
          count += LANES + 1;
        end else begin
          case_requests[id][count] = request_file[count];
          count++;
        end
      end
      case_request_count[id] = count;

      if (flags_file[0] > 12'h7)
        fail($sformatf("%s.flags.hex holds 0x%0h, expected 0 to 7", case_name[id], flags_file[0]));
      case_flags[id] = flags_file[0][2:0];
      case_present[id] = 1'b1;
      $display("case %s: %0d iterations, flags %03b, %0d request words", case_name[id], case_iterations[id],
               case_flags[id], case_request_count[id]);
    endtask

    static function automatic logic [19:0] expected_coefficient(int id, int block, int lane);
      return case_coef[id][block * LANES + lane];
    endfunction

    // STREAM CONTROL
    // Returns the time of the edge that samples the first streamed word.
    static task automatic stream_begin(int id, int position, bit ref_on, bit mon_on, output realtime first_edge);
      @(negedge clk);
      stream_case = id;
      stream_next = position;
      stream_ref_on = ref_on;
      stream_mon_on = mon_on;
      stream_from = 0.0;
      stream_words_left = -1;
      first_edge = $realtime + clk_low_ns + clk_period_ns;
    endtask

    // Streams both valids from a later time, for a given number of words.
    static task automatic stream_window(int id, realtime from, int words);
      @(negedge clk);
      stream_case = id;
      stream_next = $urandom_range(WORDS - 1);
      stream_ref_on = 1'b1;
      stream_mon_on = 1'b1;
      stream_from = from;
      stream_words_left = words;
    endtask

    static task automatic stream_switch(int id, int position);
      @(negedge clk);
      stream_case = id;
      stream_next = position;
    endtask

    static task automatic stream_set_valids(bit ref_on, bit mon_on);
      @(negedge clk);
      stream_ref_on = ref_on;
      stream_mon_on = mon_on;
      stream_from = 0.0;
      stream_words_left = -1;
    endtask

    static task automatic stream_gap(bit on_ref, bit on_mon);
      @(negedge clk);
      if (on_ref)
        ref_gaps_pending = 1;
      if (on_mon)
        mon_gaps_pending = 1;
      repeat (2) @(negedge clk);
    endtask

    // REQUESTS AND RESPONSES
    static function automatic logic [31:0] header(logic [3:0] opcode, logic [7:0] address, logic [15:0] data);
      logic [2:0] reserved;

      reserved = header_noise ? 3'($urandom) : 3'b000;
      return {1'b1, reserved, opcode, address, data};
    endfunction

    static function automatic logic [31:0] data_word(logic [19:0] value);
      logic [10:0] unused;

      unused = header_noise ? 11'($urandom) : 11'h0;
      return {1'b0, unused, value};
    endfunction

    static task automatic send(logic [31:0] word);
      request_queue.push_back(word);
    endtask

    static task automatic wait_sent();
      int waited;

      waited = 0;
      while (request_queue.size() != 0) begin
        @(posedge mgmt_clk);
        waited++;
        if (waited == REQUEST_TIMEOUT) begin
          fail($sformatf("%0d request words not accepted after %0d mgmt_clk cycles", request_queue.size(), waited));
          return;
        end
      end
    endtask

    static task automatic receive_word(output logic [31:0] word, output bit ok);
      int waited;

      waited = 0;
      while (response_queue.size() == 0 && waited < RESPONSE_TIMEOUT) begin
        @(posedge mgmt_clk);
        waited++;
      end
      ok = response_queue.size() != 0;
      word = ok ? response_queue.pop_front() : 32'h0;
    endtask

    static task automatic receive_packet(logic [3:0] opcode, logic [7:0] address, int count, string what,
                                         output bit ok);
      logic [31:0] word;
      logic [31:0] expected;

      expected = {1'b1, 3'b000, opcode, address, 16'(count)};
      receive_word(word, ok);
      if (!ok) begin
        fail($sformatf("%s: no response header (expected 0x%08h)", what, expected));
        return;
      end
      if (word != expected) begin
        fail($sformatf("%s: response header expected 0x%08h, got 0x%08h", what, expected, word));
        ok = 1'b0;
        return;
      end
      for (int i = 0; i < count; i++) begin
        receive_word(word, ok);
        if (!ok) begin
          fail($sformatf("%s: response word %0d of %0d missing", what, i + 1, count));
          return;
        end
        if (word[31]) begin
          fail($sformatf("%s: response word %0d has bit 31 set (0x%08h)", what, i + 1, word));
          ok = 1'b0;
          return;
        end
        response_words[i] = word;
      end
    endtask

    static task automatic status_read(output logic [31:0] status, output logic [31:0] timing);
      logic [7:0] address;
      bit ok;

      address = 8'($urandom);
      send(header(OP_STATUS, address, header_noise ? 16'($urandom) : 16'h0));
      receive_packet(OP_STATUS, address, 2, "STATUS", ok);
      status = ok ? response_words[0] : 32'h0;
      timing = ok ? response_words[1] : 32'h0;
      if (ok)
        absorb_status(status, timing);
    endtask

    static function automatic void absorb_status(logic [31:0] status, logic [31:0] timing);
      if (status[11] || status[15:14] != 0 || status[31:28] != 0)
        fail($sformatf("status word 0x%08h has reserved bits set", status));
      if (timing[31:24] != 0)
        fail($sformatf("timing word 0x%08h has bits 31:24 set", timing));
      status_seen |= status;
      gaps_reported += status[27:24];
      run_flags |= status[ST_ZERO:ST_SATURATION];
      last_status = status;
      last_timing = timing;
    endfunction

    static task automatic status_check(output logic [31:0] status);
      logic [31:0] timing;

      status_read(status, timing);
    endtask

    static task automatic read_coefficients(string what);
      logic [7:0] address;
      bit ok;

      address = 8'($urandom);
      send(header(OP_READ, address, header_noise ? 16'($urandom) : 16'h0));
      receive_packet(OP_READ, address, LANES, what, ok);
      for (int lane = 0; lane < LANES; lane++) begin
        read_values[lane] = ok ? response_words[lane][19:0] : 20'hx;
        if (ok && response_words[lane][31:20] != 0)
          fail($sformatf("%s: READ word %0d is 0x%08h, bits 31:20 must be zero", what, lane, response_words[lane]));
      end
    endtask

    static task automatic write_coefficients(logic [19:0] values [LANES]);
      send(header(OP_WRITE, 8'h00, 16'h0));
      for (int lane = 0; lane < LANES; lane++)
        send(data_word(values[lane]));
    endtask

    static task automatic control(bit run, bit step);
      logic [13:0] unused;

      unused = header_noise ? 14'($urandom) : 14'h0;
      send(header(OP_CONTROL, 8'h00, {unused, step, run}));
    endtask

    static task automatic setup_write(logic [7:0] address, logic [15:0] data);
      send(header(OP_SETUP, address, data));
    endtask

    // SETUP IMAGE
    // The bench keeps its own copy of the shadow and active setup.
    static function automatic void setup_reset_values();
      for (int i = 0; i < SETUP_REGISTERS; i++) begin
        shadow_setup[i] = 16'h0;
        active_setup[i] = 16'h0;
      end
      shadow_setup[8'h11] = 16'd10;
      active_setup[8'h11] = 16'd10;
      capture_set = 0;
    endfunction

    static function automatic int active_iterations();
      return active_setup[8'h11][7:0];
    endfunction

    static function automatic int active_tag();
      return active_setup[8'h12][1:0];
    endfunction

    // Writes every setup register, so that traffic from an earlier test leaves
    // nothing behind, then applies the case's own SETUP words.
    static task automatic load_setup(int id, int iterations);
      logic [15:0] image [SETUP_REGISTERS];
      logic [31:0] word;

      for (int i = 0; i < SETUP_REGISTERS; i++)
        image[i] = 16'h0;
      image[8'h11] = 16'd10;
      for (int i = 0; i < case_request_count[id]; i++) begin
        word = case_requests[id][i];
        if (word[31] && word[27:24] == OP_SETUP && word[23:16] < SETUP_REGISTERS)
          image[word[23:16]] = word[15:0];
      end
      if (iterations >= 0)
        image[8'h11] = 16'(iterations);
      for (int address = 0; address < SETUP_REGISTERS; address++)
        if (address < LANES || address >= 8'h10) begin
          setup_write(8'(address), image[address]);
          shadow_setup[address] = image[address];
        end
    endtask

    // Writes the starting coefficients: the case's own WRITE packet where it
    // has one, else block 0 of its coefficient file.
    static task automatic load_start_coefficients(int id);
      logic [19:0] values [LANES];
      string what;
      bit found;
      logic [31:0] word;

      found = 1'b0;
      for (int i = 0; i < case_request_count[id]; i++) begin
        word = case_requests[id][i];
        if (word[31] && word[27:24] == OP_WRITE) begin
          for (int lane = 0; lane <= LANES; lane++)
            send(case_requests[id][i + lane]);
          found = 1'b1;
        end
      end
      if (!found) begin
        for (int lane = 0; lane < LANES; lane++)
          values[lane] = expected_coefficient(id, 0, lane);
        write_coefficients(values);
      end
      what = {case_name[id], " starting coefficients after WRITE"};
      check_coefficients(id, 0, what);
    endtask

    // COEFFICIENT CHECKS
    static task automatic check_coefficients(int id, int block, string what);
      int wrong;

      read_coefficients(what);
      wrong = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (read_values[lane] !== expected_coefficient(id, block, lane)) begin
          wrong++;
          fail($sformatf("%s: %s block %0d lane %0d expected 0x%05h, got 0x%05h", what, case_name[id], block, lane,
                         expected_coefficient(id, block, lane), read_values[lane]));
        end
      if (wrong == 0)
        $display("check %s: %s block %0d, %0d lanes bit-exact", what, case_name[id], block, LANES);
    endtask

    // Matches the last READ against every block of a case. Returns -1 when no
    // block matches in full.
    static function automatic int matching_block(int id);
      bit same;

      for (int block = case_iterations[id]; block >= 0; block--) begin
        same = 1'b1;
        for (int lane = 0; lane < LANES; lane++)
          if (read_values[lane] !== expected_coefficient(id, block, lane))
            same = 1'b0;
        if (same)
          return block;
      end
      return -1;
    endfunction

    // RUN CONTROL
    static task automatic wait_capture_complete(int set, string what);
      logic [31:0] status;
      int polls;

      polls = 0;
      do begin
        status_check(status);
        if (status[ST_SET0 + set])
          break;
        repeat (64) @(posedge mgmt_clk);
        polls++;
      end while (polls < 200);
      if (!status[ST_SET0 + set])
        fail($sformatf("%s: capture set %0d not complete (status 0x%08h)", what, set, status));
    endtask

    // Sends START and reads STATUS after it. Refusal shows as the sticky flag.
    static task automatic start_run(string what, output bit accepted);
      logic [31:0] status;
      logic [31:0] prior;

      status_check(prior);
      run_flags = 3'b000;
      send(header(OP_START, 8'h00, header_noise ? 16'($urandom) : 16'h0));
      status_check(status);
      accepted = !status[ST_START_REFUSED];
      if (accepted) begin
        note_start();
        check_bit({what, ": busy after an accepted START"}, status, ST_BUSY, 1'b1);
        check_value({what, ": capture set after an accepted START"}, capture_set, status[ST_CAPTURE_SET]);
        check_value({what, ": tributary tag after START"}, active_tag(), status[13:12]);
        check_bit({what, ": new capture set not complete"}, status, ST_SET0 + capture_set, 1'b0);
      end
    endtask

    static task automatic start_expect(string what, bit expected_accept);
      bit accepted;

      start_run(what, accepted);
      if (accepted != expected_accept)
        fail($sformatf("%s: START expected %s, was %s", what,
                       expected_accept ? string'("accepted") : string'("refused"),
                       accepted ? string'("accepted") : string'("refused")));
    endtask

    static task automatic wait_run_end(string what, int poll_ns, int limit_us);
      logic [31:0] status;
      realtime began;

      began = $realtime;
      forever begin
        status_check(status);
        if (!status[ST_BUSY])
          break;
        if ($realtime - began > limit_us * 1000.0) begin
          fail($sformatf("%s: run still busy after %0d us (status 0x%08h)", what, limit_us, status));
          return;
        end
        #(poll_ns);
      end
    endtask

    // Checks the state after a run: count, timing word, coefficients and flags.
    static task automatic finish_run_check(int id, int block, bit flags_exact, string what);
      check_value({what, ": iterations completed"}, active_iterations(), last_status[23:16]);
      check_value({what, ": tributary tag"}, active_tag(), last_status[13:12]);
      if (last_timing[15:0] > ITERATION_LIMIT)
        fail($sformatf("%s: longest iteration %0d cycles, limit %0d", what, last_timing[15:0], ITERATION_LIMIT));
      if (active_iterations() > 0 && last_timing[15:0] == 0)
        fail({what, ": timing word reports no iteration"});
      if (active_iterations() >= 2)
        check_value({what, ": longest iteration in enabled cycles"}, ITERATION_CYCLES, last_timing[15:0]);
      if (last_timing[23:16] > FORWARD_LATENCY_LIMIT || last_timing[23:16] == 0)
        fail($sformatf("%s: forward latency %0d cycles, limit %0d", what, last_timing[23:16], FORWARD_LATENCY_LIMIT));
      check_coefficients(id, block, what);
      if (flags_exact)
        check_value({what, ": engine flags (saturation, range, zero divisor)"}, case_flags[id], run_flags);
      else if ((run_flags & ~case_flags[id]) != 0)
        fail($sformatf("%s: engine flags %03b set that the full case (%03b) never sets", what, run_flags,
                       case_flags[id]));
    endtask

    // Prepares a case on the complete capture set and starts it.
    static task automatic launch_case(int id, int iterations, string what);
      load_setup(id, iterations);
      load_start_coefficients(id);
      start_expect(what, 1'b1);
    endtask

    // RESET PINS
    // With a waiting STATUS, the request is queued once the link must be closed
    // and has dropped pkt_in_ready, so it stands at the port through the reset
    // and is taken in the first cycle the link accepts again. Its reply must be
    // the first response word after the reset. The entry time matters when the
    // link is still closed from an earlier reset: it may open again before the
    // new reset reaches it, and a word taken then is lost with the reset.
    static task automatic reset_pins(bit core, bit mgmt, real length_ns, bit waiting_status, string what);
      realtime began;
      logic [7:0] address;
      bit ok;

      began = $realtime;
      if (core)
        rst_n = 1'b0;
      if (mgmt)
        mgmt_rst_n = 1'b0;
      address = 8'($urandom);
      if (waiting_status) begin
        while (pkt_in_ready || !((!rst_n && core_low_mgmt_cycles > CORE_ENTRY_MGMT_CYCLES)
                                 || (!mgmt_rst_n && mgmt_low_mgmt_cycles > MGMT_ENTRY_MGMT_CYCLES)))
          @(posedge mgmt_clk);
        send(header(OP_STATUS, address, 16'h0));
      end
      if (began + length_ns > $realtime)
        #(began + length_ns - $realtime);
      if (core)
        rst_n = 1'b1;
      if (mgmt)
        mgmt_rst_n = 1'b1;
      reset_end_time = $realtime;
      link_exit_limit = $realtime + (core ? LINK_EXIT_CORE_NS : LINK_EXIT_MGMT_NS) + MGMT_PERIOD_NS;
      response_queue.delete();
      response_hold = 1'b0;
      if (core) begin
        setup_reset_values();
        run_flags = 3'b000;
      end
      if (waiting_status) begin
        what = {what, ": STATUS waiting through the reset"};
        receive_packet(OP_STATUS, address, 2, what, ok);
        if (ok)
          absorb_status(response_words[0], response_words[1]);
      end
    endtask

    // Waits until the link takes requests again and the capture monitor is
    // back in step.
    static task automatic wait_link_up();
      while (!pkt_in_ready && $realtime < link_exit_limit)
        @(posedge mgmt_clk);
      if (!pkt_in_ready)
        fail($sformatf("pkt_in_ready still low %0.1f ns after the reset ended", $realtime - reset_end_time));
      repeat (CORE_EXIT_CLK_CYCLES + 2) @(posedge clk);
    endtask

    static task automatic power_on_reset();
      rst_n = 1'b0;
      mgmt_rst_n = 1'b0;
      #(2.0 * RESET_MIN_NS + $urandom_range(1000) / 100.0);
      if ($urandom_range(1)) begin
        rst_n = 1'b1;
        #($urandom_range(1000) / 100.0);
        mgmt_rst_n = 1'b1;
      end else begin
        mgmt_rst_n = 1'b1;
        #($urandom_range(1000) / 100.0);
        rst_n = 1'b1;
      end

      // Drop words taken at power-up. The outputs are undefined until the reset has been
      // held for three edges, and a random start can show a valid response word before that.
      response_queue.delete();
      setup_reset_values();
      reset_end_time = $realtime;
      link_exit_limit = $realtime + LINK_EXIT_CORE_NS + MGMT_PERIOD_NS;
      wait_link_up();
    endtask

    // Checks the state of a core that has just left reset, from the last
    // status and timing words.
    static function automatic void check_reset_status(string what);
      check_bit({what, ": busy"}, last_status, ST_BUSY, 1'b0);
      check_bit({what, ": run bit"}, last_status, ST_RUN, 1'b1);
      check_bit({what, ": set 0 complete"}, last_status, ST_SET0, 1'b0);
      check_value({what, ": capture set"}, 0, last_status[ST_CAPTURE_SET]);
      check_value({what, ": iterations"}, 0, last_status[23:16]);
      check_value({what, ": tag"}, 0, last_status[13:12]);
      check_value({what, ": timing word"}, 0, last_timing);
    endfunction

    // TRAFFIC
    // Requests without a response, for resets in mid-traffic. SETUP goes to
    // addresses that the decoder ignores.
    static task automatic traffic_loop();
      logic [7:0] address;

      forever begin
        @(posedge mgmt_clk);
        if (traffic_on && request_queue.size() < 3) begin
          if ($urandom_range(1)) begin
            address = 8'($urandom_range(8'hff, 8'h13));
            send(header(OP_SETUP, address, 16'($urandom)));
          end else begin
            send(header(OP_CONTROL, 8'($urandom), {14'($urandom), 2'b01}));
          end
        end
      end
    endtask

    // TIMED REQUESTS
    // Presents one word so that its handshake falls on the first mgmt_clk edge
    // at or after the target time. The request queue must be empty.
    static task automatic send_word_at(logic [31:0] word, realtime target, output realtime accepted_at);
      longint count;

      while ($realtime + 2.0 * MGMT_PERIOD_NS < target)
        @(negedge mgmt_clk);
      count = requests_accepted;
      send(word);
      wait (requests_accepted != count);
      accepted_at = request_accept_time;
    endtask

    // WORKLOAD
    static task automatic test_workload();
      realtime first_edge;
      logic [31:0] status;
      logic [31:0] timing;
      int iterations_seen;
      longint change_cycle [0:31];
      longint previous_poll;
      longint poll_gap_max;
      longint measured;
      longint measured_max;
      longint measured_min;
      real mean;
      int figure;

      begin_step("capture train");
      power_on_reset();
      stream_begin(CASE_TRAIN, $urandom_range(WORDS - 1), 1'b1, 1'b1, first_edge);
      wait_capture_complete(0, "train capture");

      // The coefficients are left at their reset value, which must be zero.
      begin_step("setup and START");
      load_setup(CASE_TRAIN, -1);
      stream_switch(CASE_WARM, $urandom_range(WORDS - 1));
      start_expect("train START", 1'b1);

      begin_step("ten iterations");
      iterations_seen = 0;
      change_cycle[0] = clk_cycles;
      previous_poll = clk_cycles;
      poll_gap_max = 0;
      forever begin
        status_read(status, timing);
        if (clk_cycles - previous_poll > poll_gap_max)
          poll_gap_max = clk_cycles - previous_poll;
        previous_poll = clk_cycles;
        if (status[23:16] != iterations_seen) begin
          if (status[23:16] != iterations_seen + 1)
            fail($sformatf("iteration count jumped from %0d to %0d", iterations_seen, status[23:16]));
          iterations_seen = status[23:16];
          if (iterations_seen < 32)
            change_cycle[iterations_seen] = clk_cycles;
        end
        if (!status[ST_BUSY])
          break;
        if (clk_cycles > 200000) begin
          fail("workload run did not finish");
          break;
        end
      end

      begin_step("results");
      check_value("iterations completed", case_iterations[CASE_TRAIN], iterations_seen);
      finish_run_check(CASE_TRAIN, case_iterations[CASE_TRAIN], 1'b1, "train after the run");

      figure = last_timing[15:0];
      $display("FIGURE iteration_cycles %0d", figure);
      $display("forward latency %0d cycles (limit %0d)", last_timing[23:16], FORWARD_LATENCY_LIMIT);
      if (figure > ITERATION_LIMIT)
        fail($sformatf("longest iteration %0d cycles, limit %0d", figure, ITERATION_LIMIT));

      // Iteration 1 begins after the initialisation, which the poll cannot see,
      // so the measured figures start at iteration 2. Each change is seen up
      // to one poll interval late.
      measured_max = 0;
      measured_min = 1 << 30;
      for (int i = 2; i <= iterations_seen && i < 32; i++) begin
        measured = change_cycle[i] - change_cycle[i - 1];
        if (measured > measured_max)
          measured_max = measured;
        if (measured < measured_min)
          measured_min = measured;
      end
      $display("initialisation and iteration 1: %0d cycles from START", change_cycle[1] - change_cycle[0]);
      if (iterations_seen >= 2) begin
        mean = real'(change_cycle[iterations_seen] - change_cycle[1]) / (iterations_seen - 1);
        $display("iteration cycles: timing word %0d, polled %0d to %0d, mean %0.1f (poll interval up to %0d cycles)",
                 figure, measured_min, measured_max, mean, poll_gap_max);
        if (mean > figure + 2.0 * poll_gap_max / (iterations_seen - 1) + 1.0)
          fail($sformatf("polled mean iteration %0.1f cycles exceeds the timing word %0d", mean, figure));
        if (figure > measured_max + poll_gap_max)
          fail($sformatf("timing word %0d cycles exceeds every polled iteration (longest %0d)", figure, measured_max));
      end

      begin_step("next tributary captured");
      status_check(status);
      check_value("capture set after the run", 1, status[ST_CAPTURE_SET]);
      check_bit("next tributary capture complete", status, ST_SET1, 1'b1);
      check_value("capture gaps", 0, gaps_reported);
    endtask

    // ROTATION
    static function automatic void note_start();
      for (int i = 0; i < SETUP_REGISTERS; i++)
        active_setup[i] = shadow_setup[i];
      capture_set = 1 - capture_set;
    endfunction

    // STARTs the case held in the capture set and measures the latency from
    // the START handshake to the rise of ref_ready.
    static task automatic launch_measured(int id, int iterations, string what);
      realtime accepted_at;
      realtime rise_before;
      logic [31:0] status;

      load_setup(id, iterations);
      load_start_coefficients(id);
      status_check(status);
      run_flags = 3'b000;
      rise_before = ref_ready_rise_time;
      send_word_at(header(OP_START, 8'h00, 16'h0), $realtime + 10.0, accepted_at);
      status_check(status);
      if (status[ST_START_REFUSED]) begin
        fail({what, ": START refused"});
        return;
      end
      note_start();
      if (ref_ready_rise_time == rise_before)
        fail({what, ": ref_ready did not rise after START"});
      else begin
        start_latency_ns = ref_ready_rise_time - accepted_at;
        $display("START handshake to ref_ready: %0.3f ns", start_latency_ns);
      end
    endtask

    // Aims one START at capture word 0 and another at word 255 plus an offset
    // in cycles. The START handshakes can only fall on mgmt_clk edges, so the
    // handshake edge of the second START is fixed first and the capture is
    // placed against it, which gives a resolution of one clk cycle. The
    // streamed words stop after word 255.
    static task automatic timed_starts(int id, int offset, output bit accepted);
      realtime handshake;
      realtime from;
      realtime accepted_at;
      realtime target;
      logic [31:0] status;
      int prior;

      wait_sent();
      status_check(status);
      check_bit("capture set armed before the timed START", status, ST_SET0 + capture_set, 1'b0);
      prior = captures_completed;
      @(posedge mgmt_clk);
      handshake = mgmt_edge_time + 100 * MGMT_PERIOD_NS;
      from = handshake + start_latency_ns - (WORDS - 1 + offset) * clk_period_ns - 1.5 * clk_period_ns;
      stream_window(id, from, WORDS);

      target = from + 1.5 * clk_period_ns - start_latency_ns;
      send_word_at(header(OP_START, 8'h00, 16'h0), target, accepted_at);
      status_check(status);
      check_bit("START at capture word 0 refused", status, ST_START_REFUSED, 1'b1);
      check_bit("START at capture word 0 leaves the engine idle", status, ST_BUSY, 1'b0);
      check_value("capture set after START at word 0", capture_set, status[ST_CAPTURE_SET]);

      if (capture_first_edge < from)
        fail("capture monitor saw no capture start");
      if (handshake < $realtime + 2.0 * MGMT_PERIOD_NS)
        fail("START at word 255 came too late to aim");
      run_flags = 3'b000;
      send_word_at(header(OP_START, 8'h00, 16'h0), handshake, accepted_at);
      status_check(status);
      accepted = !status[ST_START_REFUSED];
      $display("START aimed at capture word 255 %0.1f cycles after it: %s",
               (accepted_at + start_latency_ns - clk_period_ns - capture_first_edge) / clk_period_ns - (WORDS - 1),
               accepted ? string'("accepted") : string'("refused"));
      if (accepted) begin
        check_bit("START near word 255 accepted, busy", status, ST_BUSY, 1'b1);
        note_start();
      end else begin
        check_bit("START near word 255 refused, idle", status, ST_BUSY, 1'b0);
        wait_capture_complete(capture_set, "capture after the refused START");
        start_expect("START after the capture completed", 1'b1);
      end
      if (captures_completed == prior)
        fail("capture monitor saw no complete capture");
    endtask

    static task automatic test_rotation();
      realtime first_edge;
      string what;
      logic [31:0] status;
      bit accepted;
      int offset;
      logic [19:0] first_result [LANES];
      int first_phase;
      int id;

      power_on_reset();

      begin_step("trib0 capture and START");
      stream_begin(CASE_TRIB0, $urandom_range(WORDS - 1), 1'b1, 1'b1, first_edge);
      wait_capture_complete(0, "trib0 capture");
      stream_switch(CASE_TRIB1, $urandom_range(WORDS - 1));
      launch_measured(CASE_TRIB0, -1, "trib0");

      begin_step("START in mid-pass");
      wait_capture_complete(1, "trib1 capture during the trib0 run");
      #(1500.0);
      start_expect("START in mid-pass", 1'b0);
      status_check(status);
      check_bit("run goes on after the refused START", status, ST_BUSY, 1'b1);
      check_value("capture set after the refused START", 1, status[ST_CAPTURE_SET]);
      check_bit("next capture still complete", status, ST_SET1, 1'b1);

      begin_step("SETUP of trib1 during the trib0 run");
      load_setup(CASE_TRIB1, -1);
      status_check(status);
      check_value("tag during the run after SETUP of the next tributary", active_tag(), status[13:12]);
      wait_run_end("trib0", 1000, 100);
      finish_run_check(CASE_TRIB0, case_iterations[CASE_TRIB0], 1'b1, "trib0");

      begin_step("trib1 with the next capture held off");
      stream_set_valids(1'b0, 1'b0);
      launch_case(CASE_TRIB1, -1, "trib1");
      wait_run_end("trib1", 1000, 100);
      finish_run_check(CASE_TRIB1, case_iterations[CASE_TRIB1], 1'b1, "trib1");

      begin_step("trib2 with START at word 0 and word 255");
      load_setup(CASE_TRIB2, -1);
      load_start_coefficients(CASE_TRIB2);
      timed_starts(CASE_TRIB2, 2, accepted);
      first_phase = capture_first_position;

      // trib3 is captured during the trib2 run, the monitor words first, with
      // a gap on each valid
      begin_step("trib3 capture with staggered valids and gaps");
      gaps_reported = 0;
      stream_begin(CASE_TRIB3, $urandom_range(WORDS - 1), 1'b0, 1'b1, first_edge);
      repeat (37) @(posedge clk);
      stream_set_valids(1'b1, 1'b1);
      repeat (100) @(posedge clk);
      stream_gap(1'b1, 1'b0);
      repeat (60) @(posedge clk);
      stream_gap(1'b0, 1'b1);
      wait_run_end("trib2", 1000, 100);
      finish_run_check(CASE_TRIB2, case_iterations[CASE_TRIB2], 1'b1, "trib2");
      for (int lane = 0; lane < LANES; lane++)
        first_result[lane] = read_values[lane];
      check_value("capture gaps reported", 2, gaps_reported);

      // trib2 again, captured at another phase with the reference words first
      begin_step("trib3, then trib2 at another phase");
      stream_begin(CASE_TRIB2, (first_phase + 77) % WORDS, 1'b1, 1'b0, first_edge);
      launch_case(CASE_TRIB3, -1, "trib3");
      repeat (53) @(posedge clk);
      stream_set_valids(1'b1, 1'b1);
      wait_run_end("trib3", 1000, 100);
      finish_run_check(CASE_TRIB3, case_iterations[CASE_TRIB3], 1'b1, "trib3");
      $display("trib2 captured from pattern word %0d, then from word %0d", first_phase, capture_first_position);
      if (capture_first_position == first_phase)
        fail("trib2 captured twice at the same phase");
      stream_set_valids(1'b0, 1'b0);
      launch_case(CASE_TRIB2, -1, "trib2 again");
      wait_run_end("trib2 again", 1000, 100);
      finish_run_check(CASE_TRIB2, case_iterations[CASE_TRIB2], 1'b1, "trib2 again");
      for (int lane = 0; lane < LANES; lane++)
        if (read_values[lane] !== first_result[lane])
          fail($sformatf("trib2 at two START phases, lane %0d: 0x%05h then 0x%05h", lane, first_result[lane],
                         read_values[lane]));

      // The aim follows the outcome, so that the attempts straddle the cycle
      // in which the capture completes.
      begin_step("START around capture word 255");
      offset = 0;
      for (int attempt = 0; attempt < 6; attempt++) begin
        id = CASE_TRIB0 + attempt % 4;
        load_setup(id, 1);
        load_start_coefficients(id);
        timed_starts(id, offset, accepted);
        wait_run_end("one iteration", 1000, 100);
        what = $sformatf("%s, one iteration", case_name[id]);
        finish_run_check(id, 1, 1'b0, what);
        offset = accepted ? offset - 1 : offset + 1;
      end

      begin_step("gap count saturates");
      status_check(status);
      stream_begin(CASE_TRIB1, 0, 1'b1, 1'b1, first_edge);
      for (int i = 0; i < 17; i++) begin
        repeat (3) @(negedge clk);
        stream_set_valids(1'b0, 1'b1);
        stream_set_valids(1'b1, 1'b1);
      end
      status_check(status);
      check_value("gap count after 17 gaps", 15, status[27:24]);
      wait_capture_complete(capture_set, "capture after the gaps");
      status_check(status);
      check_value("gap count after STATUS", 0, status[27:24]);
    endtask

    // SINGLE STEP
    static task automatic step_engine(int count);
      for (int i = 0; i < count; i++)
        control(1'b0, 1'b1);
      steps_done += count;
    endtask

    // Steps in batches until the iteration count reaches the target. Returns
    // the step count at which the count was seen.
    static task automatic step_until(int target, int batch, int limit, output int seen_at);
      logic [31:0] status;

      seen_at = -1;
      while (steps_done < limit) begin
        step_engine(batch);
        status_check(status);
        if (status[ST_RUN])
          fail("run bit set while single-stepping");
        if (status[23:16] >= target) begin
          seen_at = steps_done;
          return;
        end
      end
      fail($sformatf("iteration %0d not reached after %0d steps", target, steps_done));
    endtask

    static task automatic check_frozen(string what, int wait_cycles);
      logic [31:0] status;
      logic [31:0] timing;
      logic [31:0] status_after;
      logic [31:0] timing_after;

      status_read(status, timing);
      repeat (wait_cycles) @(posedge clk);
      status_read(status_after, timing_after);
      check_value({what, ": iterations while frozen"}, status[23:16], status_after[23:16]);
      check_value({what, ": timing word while frozen"}, timing, timing_after);
      check_bit({what, ": busy while frozen"}, status_after, ST_BUSY, 1'b1);
    endtask

    static task automatic test_single_step();
      realtime first_edge;
      logic [31:0] status;
      logic [31:0] timing;
      int first_count;
      int second_count;
      int iteration_length;
      int block;
      logic [19:0] values [LANES];

      begin_step("capture train");
      power_on_reset();
      stream_begin(CASE_TRAIN, $urandom_range(WORDS - 1), 1'b1, 1'b1, first_edge);
      wait_capture_complete(0, "train capture");

      begin_step("START with the run bit low");
      control(1'b0, 1'b0);
      status_check(status);
      check_bit("run bit after CONTROL run 0", status, ST_RUN, 1'b0);
      stream_switch(CASE_TRIB1, $urandom_range(WORDS - 1));
      launch_case(CASE_TRAIN, 3, "train, single step");
      check_frozen("START pending with the run bit low", 6000);
      status_read(status, timing);
      check_value("forward latency before the first step", 0, timing[23:16]);

      begin_step("step through the initialisation");
      steps_done = 0;
      step_engine(1000 + $urandom_range(63));
      read_coefficients("READ while single-stepping the initialisation");
      block = matching_block(CASE_TRAIN);
      check_value("READ during single step, block", 0, block);
      check_frozen("READ during single step", 6000);
      status_read(status, timing);
      check_value("forward latency after 1000 steps, still in the first forward pass", 0, timing[23:16]);
      step_until(1, 64, 20000, first_count);
      $display("iteration 1 seen after %0d steps", first_count);
      status_read(status, timing);
      iteration_length = timing[15:0];
      check_coefficients(CASE_TRAIN, 1, "READ single-stepped after iteration 1");

      begin_step("step through iteration 2");
      step_engine(iteration_length / 2 - 64);
      check_coefficients(CASE_TRAIN, 1, "READ single-stepped in mid-iteration");
      check_frozen("READ in mid-iteration", 6000);

      // A WRITE while frozen in mid-pass must be refused like any WRITE
      // during a run.
      for (int lane = 0; lane < LANES; lane++)
        values[lane] = 20'($urandom);
      write_coefficients(values);
      status_check(status);
      check_bit("WRITE while frozen in mid-pass", status, ST_WRITE_REFUSED, 1'b1);
      check_coefficients(CASE_TRAIN, 1, "READ after a WRITE while frozen");
      while (steps_done - first_count < iteration_length - 80)
        step_engine(64);
      step_until(2, 1, first_count + iteration_length + 80, second_count);
      status_read(status, timing);
      $display("iteration 2 took %0d to %0d steps, timing word %0d cycles", second_count - first_count,
               second_count - first_count + 64, timing[15:0]);
      if (second_count - first_count > timing[15:0] || second_count - first_count + 64 < timing[15:0])
        fail($sformatf("iteration 2 took %0d (+64) steps, timing word says %0d enabled cycles",
                       second_count - first_count, timing[15:0]));
      check_coefficients(CASE_TRAIN, 2, "READ single-stepped after iteration 2");

      // The run bit is toggled at random so that freezes of random length land
      // on every slot of both passes.
      begin_step("iteration 3 with random freezes");
      for (int i = 0; i < 160; i++) begin
        control(1'b1, 1'b0);
        wait_sent();
        repeat ($urandom_range(40, 1)) @(posedge clk);
        control(1'b0, 1'b0);
        wait_sent();
        repeat ($urandom_range(20, 1)) @(posedge clk);
      end
      control(1'b1, 1'b0);
      wait_run_end("train, single step", 500, 100);
      finish_run_check(CASE_TRAIN, 3, 1'b0, "train after single step and freezes");
    endtask

    // PACKETS
    static task automatic expect_dropped(string what);
      logic [31:0] status;

      status_check(status);
      check_bit({what, ": dropped flag"}, status, ST_DROPPED, 1'b1);
      status_check(status);
      check_bit({what, ": dropped flag cleared by STATUS"}, status, ST_DROPPED, 1'b0);
    endtask

    // Five STATUS replies fill the response buffer and the output register to two words short of
    // a sixth, so the sixth request waits and the requests behind it fill the request buffer.
    // Each round first moves both buffer pointers on by its number of plain STATUS requests.
    static task automatic held_responses(int round, logic [19:0] coefficients [LANES]);
      localparam int COUNT = 20;
      logic [7:0] address [COUNT];
      bit is_read [COUNT];
      logic [31:0] status;
      longint accepted_before;
      bit ok;
      string what;

      for (int i = 0; i < round; i++)
        status_check(status);
      wait_sent();
      accepted_before = requests_accepted;
      response_hold = 1'b1;
      for (int i = 0; i < COUNT; i++) begin
        address[i] = 8'(64 * round + 3 * i + 1);
        is_read[i] = i >= 5 && i % 3 == 1;
        send(header(is_read[i] ? OP_READ : OP_STATUS, address[i], header_noise ? 16'($urandom) : 16'h0));
      end
      repeat (300) @(posedge mgmt_clk);
      if (request_queue.size() == 0)
        fail($sformatf("round %0d: all %0d requests taken while every response was held", round, COUNT));
      $display("round %0d: %0d of %0d requests taken while the responses were held", round,
               requests_accepted - accepted_before, COUNT);
      response_hold = 1'b0;

      for (int i = 0; i < COUNT; i++) begin
        what = $sformatf("held response %0d of round %0d", i, round);
        receive_packet(is_read[i] ? OP_READ : OP_STATUS, address[i], is_read[i] ? LANES : 2, what, ok);
        if (!ok)
          return;
        if (is_read[i]) begin
          for (int lane = 0; lane < LANES; lane++)
            if (response_words[lane] != {12'h0, coefficients[lane]})
              fail($sformatf("%s: READ word %0d is 0x%08h, expected 0x%05h", what, lane, response_words[lane],
                             coefficients[lane]));
        end else begin
          absorb_status(response_words[0], response_words[1]);
        end
      end
    endtask

    // Each READ during a run freezes the engine for LANES + 1 cycles, which the timing word does
    // not count. An iteration with READs in it is timed in clk cycles between the STATUS polls
    // that see the count change, so each end is seen up to one poll interval late.
    static task automatic read_freeze(int reads);
      logic [31:0] status;
      logic [31:0] timing;
      int percent;
      int gap;
      int count;
      longint previous_poll;
      longint poll_gap_max;
      longint began;
      longint length;
      longint frozen;
      longint expected;

      percent = response_ready_percent;
      gap = request_gap_percent;
      response_ready_percent = 100;
      request_gap_percent = 0;
      wait_sent();
      poll_gap_max = 0;
      status_check(status);
      count = status[23:16];
      previous_poll = clk_cycles;
      while (status[23:16] == count) begin
        status_check(status);
        if (clk_cycles - previous_poll > poll_gap_max)
          poll_gap_max = clk_cycles - previous_poll;
        previous_poll = clk_cycles;
      end
      began = clk_cycles;
      count = status[23:16];

      for (int read = 0; read < reads; read++) begin
        read_coefficients("READ in a timed iteration");
        if (matching_block(CASE_TRAIN) != count)
          fail($sformatf("READ in a timed iteration matches block %0d, expected %0d", matching_block(CASE_TRAIN),
                         count));
      end
      status_read(status, timing);
      if (status[23:16] != count)
        fail("the READs outlasted the timed iteration");
      previous_poll = clk_cycles;
      while (status[23:16] == count) begin
        status_read(status, timing);
        if (clk_cycles - previous_poll > poll_gap_max)
          poll_gap_max = clk_cycles - previous_poll;
        previous_poll = clk_cycles;
      end
      length = clk_cycles - began;
      response_ready_percent = percent;
      request_gap_percent = gap;

      frozen = length - timing[15:0];
      expected = reads * (LANES + 1);
      $display("iteration of %0d enabled cycles took %0d cycles with %0d READs: %0d frozen, expected %0d (poll interval up to %0d)",
               timing[15:0], length, reads, frozen, expected, poll_gap_max);
      if (frozen > expected + poll_gap_max || frozen < expected - poll_gap_max)
        fail($sformatf("%0d READs froze the engine for %0d cycles, expected %0d within %0d", reads, frozen, expected,
                       poll_gap_max));
    endtask

    static task automatic test_packets();
      realtime first_edge;
      string what;
      logic [31:0] status;
      logic [31:0] timing;
      logic [19:0] values [LANES];
      logic [19:0] previous [LANES];
      logic [3:0] opcode;
      int iterations_before;
      int iterations_after;
      int block;
      int reads_done;

      power_on_reset();
      request_gap_percent = 30;
      response_ready_percent = 50;
      header_noise = 1'b1;

      begin_step("STATUS after reset");
      status_read(status, timing);
      check_value("busy, run bit and flags after reset", 32'h10, status & 32'h0fff_fff9);
      check_value("timing word after reset", 0, timing);

      begin_step("unknown opcodes and stray data");
      foreach (opcode_list[i]) begin
        opcode = opcode_list[i];
        send(header(opcode, 8'($urandom), 16'($urandom)));
        what = $sformatf("opcode %0d", opcode);
        expect_dropped(what);
      end
      send(data_word(20'($urandom)));
      expect_dropped("data word with no packet");
      control(1'b1, 1'b0);
      send(data_word(20'($urandom)));
      expect_dropped("data word after CONTROL");

      begin_step("WRITE and READ while idle");
      for (int lane = 0; lane < LANES; lane++)
        values[lane] = 20'($urandom);
      write_coefficients(values);
      read_coefficients("READ after WRITE");
      for (int lane = 0; lane < LANES; lane++)
        check_value($sformatf("lane %0d after WRITE", lane), values[lane], read_values[lane]);
      for (int lane = 0; lane < LANES; lane++)
        previous[lane] = values[lane];

      send(header(OP_WRITE, 8'h00, 16'h0));
      for (int lane = 0; lane < 5; lane++) begin
        values[lane] = 20'($urandom);
        send(data_word(values[lane]));
      end
      read_coefficients("READ after a short WRITE");
      for (int lane = 0; lane < LANES; lane++)
        check_value($sformatf("lane %0d after a WRITE of five lanes", lane), lane < 5 ? values[lane] : previous[lane],
                    read_values[lane]);
      status_check(status);
      check_bit("a short WRITE is not a dropped packet", status, ST_DROPPED, 1'b0);

      write_coefficients(values);
      send(data_word(20'h12345));
      expect_dropped("thirteenth WRITE data word");

      begin_step("responses held by the host");
      for (int round = 0; round < 3; round++)
        held_responses(round, values);

      begin_step("CONTROL");
      control(1'b0, 1'b0);
      status_check(status);
      check_bit("run bit after CONTROL 0", status, ST_RUN, 1'b0);
      control(1'b1, 1'b0);
      status_check(status);
      check_bit("run bit after CONTROL 1", status, ST_RUN, 1'b1);

      begin_step("START refused without a complete capture");
      start_expect("START with no capture", 1'b0);

      begin_step("train run with packets");
      stream_begin(CASE_TRAIN, $urandom_range(WORDS - 1), 1'b1, 1'b1, first_edge);
      wait_capture_complete(0, "train capture");
      stream_switch(CASE_TWOLANE, $urandom_range(WORDS - 1));
      launch_case(CASE_TRAIN, -1, "train, packets");

      begin_step("WRITE refused during the run");
      for (int lane = 0; lane < LANES; lane++)
        values[lane] = 20'($urandom);
      write_coefficients(values);
      read_coefficients("READ after a refused WRITE");
      if (matching_block(CASE_TRAIN) < 0)
        fail("coefficients after a WRITE during the run match no iteration of the train case");
      status_check(status);
      check_bit("WRITE during a run", status, ST_WRITE_REFUSED, 1'b1);
      check_bit("no packet dropped by a refused WRITE", status, ST_DROPPED, 1'b0);

      // The two-lane setup differs from the train setup, so the run would go
      // wrong if it took effect before the next START.
      begin_step("SETUP of the next tributary during the run");
      load_setup(CASE_TWOLANE, -1);
      shadow_setup[8'h12] = 16'd2;
      setup_write(8'h12, 16'd2);

      // addresses that must be ignored, including aliases of the lanes
      for (int address = LANES; address < 8'h10; address++)
        setup_write(8'(address), 16'($urandom));
      for (int address = 8'h13; address < 8'h20; address++)
        setup_write(8'(address), 16'($urandom));
      for (int address = 8'h80; address < 8'h80 + LANES; address++)
        setup_write(8'(address), 16'($urandom));
      setup_write(8'h90, 16'($urandom));
      setup_write(8'h91, 16'($urandom));
      status_check(status);
      check_value("tag during the run after SETUP", active_tag(), status[13:12]);

      begin_step("READs freeze the engine");
      read_freeze(30);

      // A READ right after an iteration ends meets no update window, so it must
      // return that iteration's coefficients even when the host stalls.
      begin_step("READ in mid-pass with back-pressure");
      for (int round = 0; round < 2; round++) begin
        status_check(status);
        iterations_before = status[23:16];
        while (status[23:16] == iterations_before) begin
          status_check(status);
        end
        iterations_before = status[23:16];
        response_hold = 1'b1;
        send(header(OP_READ, 8'h5a, 16'h0));
        repeat (5000) @(posedge clk);
        response_hold = 1'b0;
        receive_packet(OP_READ, 8'h5a, LANES, "READ held by back-pressure", ok_flag);
        for (int lane = 0; lane < LANES; lane++)
          read_values[lane] = response_words[lane][19:0];
        check_value("READ held by back-pressure, block", iterations_before, matching_block(CASE_TRAIN));
        status_check(status);
        if (status[23:16] <= iterations_before)
          fail($sformatf("engine made no progress while a READ response was held (iterations %0d, then %0d)",
                         iterations_before, status[23:16]));
      end

      // READs at random times may land in the update window, and then return
      // the following iteration's coefficients, never a mix of the two.
      begin_step("READ at random times");
      reads_done = 0;
      while (reads_done < 40) begin
        status_check(status);
        if (!status[ST_BUSY])
          break;
        iterations_before = status[23:16];
        repeat ($urandom_range(300)) @(posedge clk);
        read_coefficients("READ at a random time");
        block = matching_block(CASE_TRAIN);
        status_check(status);
        iterations_after = status[23:16];
        if (block < iterations_before || block > iterations_after + 1)
          fail($sformatf("READ during the run matches block %0d, iterations before %0d and after %0d", block,
                         iterations_before, iterations_after));
        reads_done++;
      end
      $display("%0d READs at random times during the run", reads_done);

      wait_run_end("train, packets", 1000, 200);
      finish_run_check(CASE_TRAIN, case_iterations[CASE_TRAIN], 1'b1, "train after packets");

      begin_step("next tributary starts with the new setup");
      load_start_coefficients(CASE_TWOLANE);
      start_expect("twolane after SETUP during the train run", 1'b1);
      wait_run_end("twolane, packets", 1000, 100);
      finish_run_check(CASE_TWOLANE, case_iterations[CASE_TWOLANE], 1'b1, "twolane with setup written during a run");
    endtask

    // RESETS
    static task automatic complete_run(int id, int block, string what);
      wait_run_end(what, 1000, 100);
      finish_run_check(id, block, 1'b0, what);
    endtask

    // A WRITE cut by a reset. The tail words carry START and WRITE in the
    // opcode field, which a decoder that lost its place would obey. Without a
    // tail, a STATUS request is the next word after the reset.
    static task automatic reset_in_write(bit core, bit send_tail);
      logic [19:0] prior [LANES];
      string note;
      logic [19:0] values [LANES];
      logic [31:0] status;
      string what;

      what = $sformatf("%s reset in mid-WRITE%s", core ? string'("core") : string'("management"),
                       send_tail ? string'(", tail sent") : string'(""));
      begin_step(what);
      note = {what, ": READ before"};
      read_coefficients(note);
      for (int lane = 0; lane < LANES; lane++) begin
        prior[lane] = read_values[lane];
        values[lane] = 20'($urandom);
      end
      send(header(OP_WRITE, 8'h00, 16'h0));
      for (int lane = 0; lane < 5; lane++)
        send(data_word(values[lane]));
      wait_sent();
      repeat (40) @(posedge mgmt_clk);
      reset_pins(core, !core, RESET_MIN_NS, !send_tail, what);
      wait_link_up();
      if (send_tail)
        for (int lane = 5; lane < LANES; lane++)
          send({1'b0, 3'b000, lane % 2 == 1 ? OP_START : OP_WRITE, 4'h0, values[lane]});
      status_check(status);
      check_bit({what, ": dropped flag"}, status, ST_DROPPED, send_tail);
      check_bit({what, ": no START from the tail"}, status, ST_BUSY, 1'b0);
      check_bit({what, ": no START refused from the tail"}, status, ST_START_REFUSED, 1'b0);
      note = {what, ": READ after"};
      read_coefficients(note);
      for (int lane = 0; lane < LANES; lane++)
        check_value($sformatf("%s: lane %0d", what, lane), core ? 0 : lane < 5 ? values[lane] : prior[lane],
                    read_values[lane]);
    endtask

    // A STATUS request crosses the link while a reset hits a chosen number of
    // core cycles after its handshake. Its reply, if any came, is dropped with
    // the reset.
    static task automatic reset_in_transfer(bit core, bit mgmt, int cycles);
      longint count;
      string what;

      what = $sformatf("reset (core %0d, management %0d) %0d cycles after a STATUS handshake", core, mgmt, cycles);
      count = requests_accepted;
      send(header(OP_STATUS, 8'h00, 16'h0));
      wait (requests_accepted != count);
      #(cycles * clk_period_ns + 0.001);
      reset_pins(core, mgmt, RESET_MIN_NS, 1'b1, what);
      if (core)
        check_reset_status(what);
      wait_link_up();
      if (response_queue.size() != 0)
        fail($sformatf("%s: %0d stray response words", what, response_queue.size()));
    endtask

    // A second reset, of either domain, while the link is still leaving the first one. The port
    // must stay closed through it, and the STATUS that waits at the port must get the first reply.
    static task automatic reset_on_reopen(bit first_core, bit second_core, real delay_ns);
      string what;

      what = $sformatf("%s reset %0.1f ns after a %s reset ended", second_core ? string'("core") : string'("management"),
                       delay_ns, first_core ? string'("core") : string'("management"));
      reset_pins(first_core, !first_core, RESET_MIN_NS, 1'b0, what);
      #(delay_ns);
      reset_pins(second_core, !second_core, RESET_MIN_NS, 1'b1, what);
      if (first_core || second_core)
        check_reset_status(what);
      wait_link_up();
      if (response_queue.size() != 0)
        fail($sformatf("%s: %0d stray response words", what, response_queue.size()));
    endtask

    static task automatic traffic_reset(bit core, bit mgmt, real length_ns, string what);
      traffic_on = 1'b1;
      repeat ($urandom_range(3000, 300)) @(posedge clk);
      #($urandom_range(999) / 1000.0);
      reset_pins(core, mgmt, length_ns, 1'b1, what);
      traffic_on = 1'b0;
      wait_link_up();
      wait_sent();
      repeat (50) @(posedge mgmt_clk);
      if (response_queue.size() != 0)
        fail($sformatf("%s: %0d stray response words", what, response_queue.size()));
    endtask

    static task automatic test_resets();
      realtime first_edge;
      string what;
      logic [31:0] status;
      bit core;
      bit mgmt;

      fork
        traffic_loop();
      join_none
      power_on_reset();

      // Capture valids stay high through every core reset, so each new capture
      // starts in the first cycle after the reset ends.
      begin_step("core reset in mid-traffic during a run");
      stream_begin(CASE_TRIB0, $urandom_range(WORDS - 1), 1'b1, 1'b1, first_edge);
      wait_capture_complete(0, "trib0 capture");
      launch_case(CASE_TRIB0, 1, "trib0");
      response_hold = 1'b1;
      send(header(OP_READ, 8'h00, 16'h0));
      traffic_reset(1'b1, 1'b0, RESET_MIN_NS, "core reset in mid-traffic");
      check_reset_status("after the core reset in mid-traffic");
      wait_capture_complete(0, "capture started as the core reset ended");
      launch_case(CASE_TRIB0, 1, "trib0 after the core reset");
      complete_run(CASE_TRIB0, 1, "trib0 after the core reset");

      begin_step("management reset in mid-traffic during a run");
      wait_capture_complete(capture_set, "trib0 capture");
      stream_switch(CASE_TRIB2, $urandom_range(WORDS - 1));
      launch_case(CASE_TRIB0, 1, "trib0 again");
      response_hold = 1'b1;
      send(header(OP_READ, 8'h00, 16'h0));
      traffic_reset(1'b0, 1'b1, RESET_MIN_NS, "management reset in mid-traffic");
      check_bit("run goes on through a management reset", last_status, ST_BUSY, 1'b1);
      complete_run(CASE_TRIB0, 1, "trib0 across a management reset");

      begin_step("resets in mid-packet");
      reset_in_write(1'b0, 1'b1);
      reset_in_write(1'b0, 1'b0);
      reset_in_write(1'b1, 1'b1);
      reset_in_write(1'b1, 1'b0);

      begin_step("resets in each cycle of a link transfer");
      for (int cycles = 0; cycles < 32; cycles++) begin
        reset_in_transfer(1'b1, 1'b0, cycles);
        reset_in_transfer(1'b0, 1'b1, cycles);
      end

      begin_step("second reset while the link reopens");
      for (int step = 0; step <= 20; step++) begin
        reset_on_reopen(1'b1, 1'b1, 0.4 * step);
        reset_on_reopen(1'b0, 1'b1, 0.4 * step);
      end
      for (int step = 0; step <= 10; step++) begin
        reset_on_reopen(1'b1, 1'b0, 1.6 * step);
        reset_on_reopen(1'b0, 1'b0, 1.6 * step);
      end

      begin_step("both resets together at the minimum length");
      reset_pins(1'b1, 1'b1, RESET_MIN_NS, 1'b1, "both resets");
      check_reset_status("after both resets");
      wait_link_up();
      wait_capture_complete(0, "trib2 capture after both resets");
      stream_switch(CASE_TRIB3, $urandom_range(WORDS - 1));
      launch_case(CASE_TRIB2, 1, "trib2 after both resets");

      begin_step("core reset while frozen");
      #(2000.0);
      control(1'b0, 1'b0);
      status_check(status);
      check_bit("frozen by the run bit", status, ST_RUN, 1'b0);
      check_frozen("frozen before the reset", 2000);
      reset_pins(1'b1, 1'b0, RESET_MIN_NS, 1'b1, "core reset while frozen");
      check_reset_status("after a core reset while frozen");
      wait_link_up();
      wait_capture_complete(0, "trib3 capture after the reset");
      launch_case(CASE_TRIB3, 1, "trib3 after a reset while frozen");
      complete_run(CASE_TRIB3, 1, "trib3 after a reset while frozen");

      begin_step("resets at random times");
      for (int round = 0; round < 6; round++) begin
        core = $urandom_range(1);
        mgmt = !core || $urandom_range(1);
        what = $sformatf("random reset %0d (core %0d, management %0d)", round, core, mgmt);
        traffic_reset(core, mgmt, RESET_MIN_NS + $urandom_range(4000) / 100.0, what);
        if (core)
          check_reset_status(what);
      end

      begin_step("run after the random resets");
      wait_capture_complete(capture_set, "trib3 capture");
      launch_case(CASE_TRIB3, -1, "trib3 after the resets");
      complete_run(CASE_TRIB3, case_iterations[CASE_TRIB3], "trib3 after the resets");
    endtask

    // CASES
    static task automatic test_cases();
      realtime first_edge;
      string what;
      int list [12];
      int count;
      int id;

      count = 0;
      list[count++] = CASE_WARM;
      list[count++] = CASE_FULLSCALE;
      list[count++] = CASE_RANGE;
      list[count++] = CASE_RANGE_DIRECTION;
      list[count++] = CASE_ZERO;
      list[count++] = CASE_TWOLANE;
      list[count++] = CASE_MIXED;
      list[count++] = CASE_CLIP;
      list[count++] = CASE_OUTLIER;
      list[count++] = CASE_LEVEL;
      list[count++] = CASE_SMALL;
      list[count++] = CASE_STICKY;

      begin_step("first capture");
      power_on_reset();
      stream_begin(list[0], $urandom_range(WORDS - 1), 1'b1, 1'b1, first_edge);
      wait_capture_complete(0, "first capture");
      for (int i = 0; i < count; i++) begin
        id = list[i];
        what = case_name[id];
        begin_step(what);
        if (i + 1 < count)
          stream_switch(list[i + 1], $urandom_range(WORDS - 1));
        else
          stream_set_valids(1'b0, 1'b0);
        launch_case(id, -1, what);
        wait_run_end(what, 1000, 200);
        finish_run_check(id, case_iterations[id], 1'b1, what);
        if (i + 1 < count) begin
          what = {case_name[list[i + 1]], " capture"};
          wait_capture_complete(capture_set, what);
        end
      end
    endtask

  endclass

  // MAIN
  initial begin
    int seed;
    real period;
    real mgmt_phase;
    int limit_us;

    error_count = 0;
    finished = 1'b0;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 5;
    // The random sequence is set by Verilator's own +verilator+seed+N.
    if (!$value$plusargs("verilator+seed+%d", seed))
      seed = 0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    clk_period_ns = period;
    clk_high_ns = $floor(period * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period - clk_high_ns;
    mgmt_phase = $urandom_range(3199) / 1000.0;
    step_name = "setup";
    $display("test %s, seed %0d, clk %0.3f ns, mgmt_clk %0.1f ns", test_name, seed, clk_period_ns, MGMT_PERIOD_NS);

    // pins and bench state
    clk = 1'b0;
    mgmt_clk = 1'b0;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    ref_valid = 1'b0;
    mon_valid = 1'b0;
    ref_data = '0;
    mon_data = '0;
    pkt_in_valid = 1'b0;
    pkt_in_data = '0;
    pkt_out_ready = 1'b0;
    clk_cycles = 0;
    stream_case = 0;
    stream_next = 0;
    port_position = 0;
    stream_ref_on = 1'b0;
    stream_mon_on = 1'b0;
    stream_from = 0.0;
    stream_words_left = -1;
    ref_gaps_pending = 0;
    mon_gaps_pending = 0;
    core_reset_cycles = 0;
    core_up_cycles = 0;
    capture_beats = 0;
    captures_completed = 0;
    capture_gaps_seen = 0;
    capture_first_edge = 0.0;
    capture_last_edge = 0.0;
    capture_first_position = 0;
    ref_ready_rise_time = 0.0;
    ref_ready_previous = 1'b0;
    capture_in_step = 1'b0;
    ready_overrun = 0;
    both_valid_previous = 1'b0;
    valid_before_rise = 1'b0;
    late_captures = 0;
    request_queue.delete();
    response_queue.delete();
    request_gap_percent = 0;
    requests_accepted = 0;
    request_accept_time = 0.0;
    mgmt_edge_time = 0.0;
    response_ready_percent = 100;
    response_hold = 1'b0;
    out_waiting = 1'b0;
    out_waiting_data = '0;
    both_resets_high_previous = 1'b0;
    core_low_mgmt_cycles = 0;
    mgmt_low_mgmt_cycles = 0;
    header_noise = 1'b0;
    status_seen = '0;
    gaps_reported = 0;
    run_flags = '0;
    traffic_on = 1'b0;
    steps_done = 0;
    start_latency_ns = 0.0;
    ok_flag = 1'b0;
    procedures::setup_reset_values();

    case_name = '{"train", "warm", "trib0", "trib1", "trib2", "trib3", "fullscale", "range", "zero", "twolane", "mixed", "clip", "outlier",
                  "range_direction", "level", "small", "sticky"};
    for (int id = 0; id < CASES; id++) begin
      procedures::load_case(id);
      if (!case_present[id])
        fail($sformatf("vectors of case %s missing in tests/cases", case_name[id]));
    end

    case (test_name)
      "workload": limit_us = 200;
      "rotation": limit_us = 400;
      "single_step": limit_us = 300;
      "packets": limit_us = 300;
      "resets": limit_us = 300;
      "cases": limit_us = 400;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    // clocks and watchdog
    fork
      forever begin
        #(clk_low_ns);
        clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
      begin
        #(mgmt_phase);
        forever begin
          #(MGMT_PERIOD_NS / 2.0);
          mgmt_clk = 1'b1;
          #(MGMT_PERIOD_NS / 2.0);
          mgmt_clk = 1'b0;
        end
      end
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test still running after %0d us", limit_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": procedures::test_workload();
      "rotation": procedures::test_rotation();
      "single_step": procedures::test_single_step();
      "packets": procedures::test_packets();
      "resets": procedures::test_resets();
      "cases": procedures::test_cases();
      default: ;
    endcase

    step_name = "end";
    finish_run();
  end

endmodule
