diff -ruN a/tb/wacke_dpd_tb.sv b/tb/wacke_dpd_tb.sv
--- a/tb/wacke_dpd_tb.sv	2026-12-24 15:24:12.000000000 +0000
+++ b/tb/wacke_dpd_tb.sv	2026-12-24 17:01:08.035243483 +0000
@@ -77,6 +77,8 @@
   logic [2:0] case_flags [CASES];
   logic [31:0] case_requests [CASES][MAX_REQUESTS];
   int case_request_count [CASES];
+  logic [15:0] case_convergence [CASES][MAX_BLOCKS];
+  string case_folder;
 
   // file images for $readmemh
   logic [127:0] ref_file [WORDS];
@@ -84,6 +86,7 @@
   logic [23:0] coef_file [MAX_BLOCKS * LANES];
   logic [31:0] request_file [MAX_REQUESTS];
   logic [11:0] flags_file [1];
+  logic [15:0] convergence_file [MAX_BLOCKS];
 
   // CLOCKS AND PINS
   logic clk;
@@ -406,6 +409,7 @@
   logic [31:0] response_words [LANES];
   logic [31:0] last_status;
   logic [31:0] last_timing;
+  logic [31:0] last_convergence;
   logic [31:0] status_seen;    // OR of every status word since the last clear
   int gaps_reported;           // sum of the gap counts read
   logic [19:0] read_values [LANES];
@@ -418,6 +422,12 @@
   bit traffic_on;
   realtime start_latency_ns;   // START handshake to the rise of ref_ready
   int steps_done;
+  int shadow_case;             // case loaded into the shadow setup, -1 after a core reset
+  int active_case;             // case of the run in progress or the last run
+  int figure_iteration;        // iteration of the last figure since START or core reset, -1 for none
+  bit [255:0] gammas_seen;     // iterations whose figure a STATUS returned since START
+  int polls_ahead;             // STATUS replies whose convergence word names the next iteration
+  bit start_unresolved;        // START sent and the STATUS behind it not yet judged
 
   // PROCEDURES
   // The procedures are static methods of a class because Verilator inlines a
@@ -433,12 +443,29 @@
     endtask
 
     // CASE FILES
+    // The cases are read beside the bench's own source, so that a patched copy
+    // of the project, run from the project root, reads its own cases.
+    static function automatic string bench_case_folder();
+      string source;
+      int slashes;
+
+      source = `__FILE__;
+      slashes = 0;
+      for (int i = source.len() - 1; i >= 0; i--)
+        if (source[i] == "/") begin
+          slashes++;
+          if (slashes == 2)
+            return {source.substr(0, i), "tests/cases/"};
+        end
+      return "tests/cases/";
+    endfunction
+
     static task automatic load_case(int id);
       string base;
       int fd;
       int count;
 
-      base = {"tests/cases/", case_name[id]};
+      base = {case_folder, case_name[id]};
       case_present[id] = 1'b0;
       fd = $fopen({base, ".coef.hex"}, "r");
       if (fd == 0)
@@ -492,6 +519,27 @@
       if (flags_file[0] > 12'h7)
         fail($sformatf("%s.flags.hex holds 0x%0h, expected 0 to 7", case_name[id], flags_file[0]));
       case_flags[id] = flags_file[0][2:0];
+
+      // bits 15:0 of the convergence word for gamma0, then for each iteration
+      fd = $fopen({base, ".conv.hex"}, "r");
+      if (fd == 0) begin
+        fail($sformatf("%s.conv.hex missing", case_name[id]));
+        return;
+      end
+      $fclose(fd);
+      for (int i = 0; i < MAX_BLOCKS; i++)
+        convergence_file[i] = 16'hffff;
+      $readmemh({base, ".conv.hex"}, convergence_file);
+      count = 0;
+      while (count < MAX_BLOCKS && convergence_file[count] != 16'hffff) begin
+        if (convergence_file[count][15:8] != count)
+          fail($sformatf("%s.conv.hex line %0d names iteration %0d", case_name[id], count + 1,
+                         convergence_file[count][15:8]));
+        case_convergence[id][count] = convergence_file[count];
+        count++;
+      end
+      if (count != case_iterations[id] + 1)
+        fail($sformatf("%s.conv.hex holds %0d words, expected %0d", case_name[id], count, case_iterations[id] + 1));
       case_present[id] = 1'b1;
       $display("case %s: %0d iterations, flags %03b, %0d request words", case_name[id], case_iterations[id],
                case_flags[id], case_request_count[id]);
@@ -630,23 +678,85 @@
 
       address = 8'($urandom);
       send(header(OP_STATUS, address, header_noise ? 16'($urandom) : 16'h0));
-      receive_packet(OP_STATUS, address, 2, "STATUS", ok);
+      receive_packet(OP_STATUS, address, 3, "STATUS", ok);
       status = ok ? response_words[0] : 32'h0;
       timing = ok ? response_words[1] : 32'h0;
       if (ok)
-        absorb_status(status, timing);
+        absorb_status(status, timing, response_words[2]);
     endtask
 
-    static function automatic void absorb_status(logic [31:0] status, logic [31:0] timing);
+    static function automatic void absorb_status(logic [31:0] status, logic [31:0] timing, logic [31:0] convergence);
       if (status[11] || status[15:14] != 0 || status[31:28] != 0)
         fail($sformatf("status word 0x%08h has reserved bits set", status));
       if (timing[31:24] != 0)
         fail($sformatf("timing word 0x%08h has bits 31:24 set", timing));
+      if (convergence[31:16] != 0)
+        fail($sformatf("convergence word 0x%08h has bits 31:16 set", convergence));
       status_seen |= status;
       gaps_reported += status[27:24];
       run_flags |= status[ST_ZERO:ST_SATURATION];
       last_status = status;
       last_timing = timing;
+      last_convergence = convergence;
+      if (!start_unresolved)
+        check_convergence(status, convergence);
+    endfunction
+
+    // CONVERGENCE WORD
+    // A figure must be the model's for the gamma of the iteration that the word
+    // names. The word is taken two cycles after the status word, so it may name
+    // the iteration after the count.
+    static function automatic void check_convergence(logic [31:0] status, logic [31:0] convergence);
+      int iteration;
+      logic [7:0] expected;
+
+      iteration = convergence[15:8];
+      if (convergence[7:0] == 8'h7f) begin
+        if (figure_iteration >= 0)
+          fail($sformatf("convergence word 0x%08h has no value after the figure of iteration %0d", convergence,
+                         figure_iteration));
+        return;
+      end
+      if (active_case < 0) begin
+        fail($sformatf("convergence word 0x%08h holds a figure with no START since the core reset", convergence));
+        return;
+      end
+      if (iteration != status[23:16] && iteration != status[23:16] + 1)
+        fail($sformatf("convergence word 0x%08h names iteration %0d with %0d iterations completed", convergence,
+                       iteration, status[23:16]));
+      if (iteration < figure_iteration)
+        fail($sformatf("convergence word 0x%08h names iteration %0d after iteration %0d", convergence, iteration,
+                       figure_iteration));
+      if (iteration > active_iterations() || iteration > case_iterations[active_case]) begin
+        fail($sformatf("convergence word 0x%08h names iteration %0d of a run of %0d", convergence, iteration,
+                       active_iterations()));
+        return;
+      end
+      expected = case_convergence[active_case][iteration][7:0];
+      if (convergence[7:0] != expected)
+        fail($sformatf("convergence figure of %s iteration %0d expected 0x%02h, got 0x%02h (word 0x%08h)",
+                       case_name[active_case], iteration, expected, convergence[7:0], convergence));
+      if (iteration == status[23:16] + 1)
+        polls_ahead++;
+      figure_iteration = iteration;
+      gammas_seen[iteration] = 1'b1;
+    endfunction
+
+    // The STATUS behind a START is judged once the bench knows whether the START
+    // was taken. An accepted START clears the figure, and bits 15:8 keep the last
+    // run's count until the engine takes the start, at once when the run bit is 1.
+    static function automatic void start_resolved(string what, bit accepted, logic [31:0] prior);
+      start_unresolved = 1'b0;
+      if (accepted)
+        check_value({what, ": convergence word after START"}, {16'h0, prior[ST_RUN] ? 8'h0 : prior[23:16], 8'h7f},
+                    last_convergence);
+      check_convergence(last_status, last_convergence);
+    endfunction
+
+    static function automatic void check_gammas_seen(string what);
+      for (int iteration = 0; iteration <= active_iterations(); iteration++)
+        if (!gammas_seen[iteration])
+          fail($sformatf("%s: no STATUS returned the convergence figure of iteration %0d", what, iteration));
     endfunction
 
     static task automatic status_check(output logic [31:0] status);
@@ -696,6 +806,10 @@
       shadow_setup[8'h11] = 16'd10;
       active_setup[8'h11] = 16'd10;
       capture_set = 0;
+      shadow_case = -1;
+      active_case = -1;
+      figure_iteration = -1;
+      gammas_seen = '0;
     endfunction
 
     static function automatic int active_iterations();
@@ -727,6 +841,7 @@
           setup_write(8'(address), image[address]);
           shadow_setup[address] = image[address];
         end
+      shadow_case = id;
     endtask
 
     // Writes the starting coefficients: the case's own WRITE packet where it
@@ -811,11 +926,14 @@
 
       status_check(prior);
       run_flags = 3'b000;
+      start_unresolved = 1'b1;
       send(header(OP_START, 8'h00, header_noise ? 16'($urandom) : 16'h0));
       status_check(status);
       accepted = !status[ST_START_REFUSED];
-      if (accepted) begin
+      if (accepted)
         note_start();
+      start_resolved(what, accepted, prior);
+      if (accepted) begin
         check_bit({what, ": busy after an accepted START"}, status, ST_BUSY, 1'b1);
         check_value({what, ": capture set after an accepted START"}, capture_set, status[ST_CAPTURE_SET]);
         check_value({what, ": tributary tag after START"}, active_tag(), status[13:12]);
@@ -862,6 +980,7 @@
         check_value({what, ": longest iteration in enabled cycles"}, ITERATION_CYCLES, last_timing[15:0]);
       if (last_timing[23:16] > FORWARD_LATENCY_LIMIT || last_timing[23:16] == 0)
         fail($sformatf("%s: forward latency %0d cycles, limit %0d", what, last_timing[23:16], FORWARD_LATENCY_LIMIT));
+      check_value({what, ": convergence word after the run"}, {16'h0, case_convergence[id][block]}, last_convergence);
       check_coefficients(id, block, what);
       if (flags_exact)
         check_value({what, ": engine flags (saturation, range, zero divisor)"}, case_flags[id], run_flags);
@@ -917,9 +1036,9 @@
       end
       if (waiting_status) begin
         what = {what, ": STATUS waiting through the reset"};
-        receive_packet(OP_STATUS, address, 2, what, ok);
+        receive_packet(OP_STATUS, address, 3, what, ok);
         if (ok)
-          absorb_status(response_words[0], response_words[1]);
+          absorb_status(response_words[0], response_words[1], response_words[2]);
       end
     endtask
 
@@ -966,6 +1085,7 @@
       check_value({what, ": iterations"}, 0, last_status[23:16]);
       check_value({what, ": tag"}, 0, last_status[13:12]);
       check_value({what, ": timing word"}, 0, last_timing);
+      check_value({what, ": convergence word"}, 32'h7f, last_convergence);
     endfunction
 
     // TRAFFIC
@@ -1055,6 +1175,8 @@
       begin_step("results");
       check_value("iterations completed", case_iterations[CASE_TRAIN], iterations_seen);
       finish_run_check(CASE_TRAIN, case_iterations[CASE_TRAIN], 1'b1, "train after the run");
+      check_gammas_seen("train after the run");
+      $display("%0d STATUS replies named the iteration after the count", polls_ahead);
 
       figure = last_timing[15:0];
       $display("FIGURE iteration_cycles %0d", figure);
@@ -1097,6 +1219,9 @@
       for (int i = 0; i < SETUP_REGISTERS; i++)
         active_setup[i] = shadow_setup[i];
       capture_set = 1 - capture_set;
+      active_case = shadow_case;
+      figure_iteration = -1;
+      gammas_seen = '0;
     endfunction
 
     // STARTs the case held in the capture set and measures the latency from
@@ -1105,19 +1230,23 @@
       realtime accepted_at;
       realtime rise_before;
       logic [31:0] status;
+      logic [31:0] prior;
 
       load_setup(id, iterations);
       load_start_coefficients(id);
-      status_check(status);
+      status_check(prior);
       run_flags = 3'b000;
       rise_before = ref_ready_rise_time;
+      start_unresolved = 1'b1;
       send_word_at(header(OP_START, 8'h00, 16'h0), $realtime + 10.0, accepted_at);
       status_check(status);
       if (status[ST_START_REFUSED]) begin
+        start_resolved(what, 1'b0, prior);
         fail({what, ": START refused"});
         return;
       end
       note_start();
+      start_resolved(what, 1'b1, prior);
       if (ref_ready_rise_time == rise_before)
         fail({what, ": ref_ready did not rise after START"});
       else begin
@@ -1137,6 +1266,7 @@
       realtime accepted_at;
       realtime target;
       logic [31:0] status;
+      logic [31:0] before_start;
       int prior;
 
       wait_sent();
@@ -1149,8 +1279,10 @@
       stream_window(id, from, WORDS);
 
       target = from + 1.5 * clk_period_ns - start_latency_ns;
+      start_unresolved = 1'b1;
       send_word_at(header(OP_START, 8'h00, 16'h0), target, accepted_at);
       status_check(status);
+      start_resolved("START at capture word 0", 1'b0, status);
       check_bit("START at capture word 0 refused", status, ST_START_REFUSED, 1'b1);
       check_bit("START at capture word 0 leaves the engine idle", status, ST_BUSY, 1'b0);
       check_value("capture set after START at word 0", capture_set, status[ST_CAPTURE_SET]);
@@ -1160,6 +1292,8 @@
       if (handshake < $realtime + 2.0 * MGMT_PERIOD_NS)
         fail("START at word 255 came too late to aim");
       run_flags = 3'b000;
+      before_start = status;
+      start_unresolved = 1'b1;
       send_word_at(header(OP_START, 8'h00, 16'h0), handshake, accepted_at);
       status_check(status);
       accepted = !status[ST_START_REFUSED];
@@ -1169,7 +1303,9 @@
       if (accepted) begin
         check_bit("START near word 255 accepted, busy", status, ST_BUSY, 1'b1);
         note_start();
+        start_resolved("START near word 255", 1'b1, before_start);
       end else begin
+        start_resolved("START near word 255", 1'b0, before_start);
         check_bit("START near word 255 refused, idle", status, ST_BUSY, 1'b0);
         wait_capture_complete(capture_set, "capture after the refused START");
         start_expect("START after the capture completed", 1'b1);
@@ -1322,12 +1458,15 @@
       logic [31:0] timing;
       logic [31:0] status_after;
       logic [31:0] timing_after;
+      logic [31:0] convergence;
 
       status_read(status, timing);
+      convergence = last_convergence;
       repeat (wait_cycles) @(posedge clk);
       status_read(status_after, timing_after);
       check_value({what, ": iterations while frozen"}, status[23:16], status_after[23:16]);
       check_value({what, ": timing word while frozen"}, timing, timing_after);
+      check_value({what, ": convergence word while frozen"}, convergence, last_convergence);
       check_bit({what, ": busy while frozen"}, status_after, ST_BUSY, 1'b1);
     endtask
 
@@ -1384,9 +1523,15 @@
       status_check(status);
       check_bit("WRITE while frozen in mid-pass", status, ST_WRITE_REFUSED, 1'b1);
       check_coefficients(CASE_TRAIN, 1, "READ after a WRITE while frozen");
-      while (steps_done - first_count < iteration_length - 80)
+      // The single steps start before iteration 2 commits its gamma, so that
+      // every frozen state in which the word names iteration 2 is read once.
+      while (steps_done - first_count < iteration_length - 140)
         step_engine(64);
+      status_check(status);
+      check_value("iteration in the convergence word before the single steps", 1, last_convergence[15:8]);
+      polls_ahead = 0;
       step_until(2, 1, first_count + iteration_length + 80, second_count);
+      check_value("single steps whose convergence word names iteration 2 ahead of the count", 12, polls_ahead);
       status_read(status, timing);
       $display("iteration 2 took %0d to %0d steps, timing word %0d cycles", second_count - first_count,
                second_count - first_count + 64, timing[15:0]);
@@ -1409,6 +1554,17 @@
       control(1'b1, 1'b0);
       wait_run_end("train, single step", 500, 100);
       finish_run_check(CASE_TRAIN, 3, 1'b0, "train after single step and freezes");
+
+      begin_step("START pending after a run");
+      wait_capture_complete(capture_set, "trib1 capture");
+      control(1'b0, 1'b0);
+      launch_case(CASE_TRIB1, 1, "trib1 with the run bit low");
+      step_engine(1);
+      status_check(status);
+      check_value("convergence word once the engine takes the start", 32'h7f, last_convergence);
+      control(1'b1, 1'b0);
+      wait_run_end("trib1 after a pending START", 500, 100);
+      finish_run_check(CASE_TRIB1, 1, 1'b0, "trib1 after a pending START");
     endtask
 
     // PACKETS
@@ -1421,8 +1577,8 @@
       check_bit({what, ": dropped flag cleared by STATUS"}, status, ST_DROPPED, 1'b0);
     endtask
 
-    // Five STATUS replies fill the response buffer and the output register to two words short of
-    // a sixth, so the sixth request waits and the requests behind it fill the request buffer.
+    // Four STATUS replies fill the response buffer and the output register but for one word, so
+    // the fifth request waits and the requests behind it fill the request buffer.
     // Each round first moves both buffer pointers on by its number of plain STATUS requests.
     static task automatic held_responses(int round, logic [19:0] coefficients [LANES]);
       localparam int COUNT = 20;
@@ -1452,7 +1608,7 @@
 
       for (int i = 0; i < COUNT; i++) begin
         what = $sformatf("held response %0d of round %0d", i, round);
-        receive_packet(is_read[i] ? OP_READ : OP_STATUS, address[i], is_read[i] ? LANES : 2, what, ok);
+        receive_packet(is_read[i] ? OP_READ : OP_STATUS, address[i], is_read[i] ? LANES : 3, what, ok);
         if (!ok)
           return;
         if (is_read[i]) begin
@@ -1461,7 +1617,7 @@
               fail($sformatf("%s: READ word %0d is 0x%08h, expected 0x%05h", what, lane, response_words[lane],
                              coefficients[lane]));
         end else begin
-          absorb_status(response_words[0], response_words[1]);
+          absorb_status(response_words[0], response_words[1], response_words[2]);
         end
       end
     endtask
@@ -1551,6 +1707,7 @@
       status_read(status, timing);
       check_value("busy, run bit and flags after reset", 32'h10, status & 32'h0fff_fff9);
       check_value("timing word after reset", 0, timing);
+      check_value("convergence word after reset", 32'h7f, last_convergence);
 
       begin_step("unknown opcodes and stray data");
       foreach (opcode_list[i]) begin
@@ -1928,6 +2085,7 @@
         launch_case(id, -1, what);
         wait_run_end(what, 1000, 200);
         finish_run_check(id, case_iterations[id], 1'b1, what);
+        check_gammas_seen(what);
         if (i + 1 < count) begin
           what = {case_name[list[i + 1]], " capture"};
           wait_capture_complete(capture_set, what);
@@ -2014,6 +2172,9 @@
     mgmt_low_mgmt_cycles = 0;
     header_noise = 1'b0;
     status_seen = '0;
+    last_convergence = '0;
+    polls_ahead = 0;
+    start_unresolved = 1'b0;
     gaps_reported = 0;
     run_flags = '0;
     traffic_on = 1'b0;
@@ -2024,10 +2185,11 @@
 
     case_name = '{"train", "warm", "trib0", "trib1", "trib2", "trib3", "fullscale", "range", "zero", "twolane", "mixed", "clip", "outlier",
                   "range_direction", "level", "small", "sticky"};
+    case_folder = procedures::bench_case_folder();
     for (int id = 0; id < CASES; id++) begin
       procedures::load_case(id);
       if (!case_present[id])
-        fail($sformatf("vectors of case %s missing in tests/cases", case_name[id]));
+        fail($sformatf("vectors of case %s missing in %s", case_name[id], case_folder));
     end
 
     case (test_name)
