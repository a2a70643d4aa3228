diff -ruN a/tb/wacke_dpd_tb.sv b/tb/wacke_dpd_tb.sv
--- a/tb/wacke_dpd_tb.sv	2026-12-25 12:18:32.267168224 +0000
+++ b/tb/wacke_dpd_tb.sv	2026-12-25 12:19:23.760782973 +0000
@@ -66,7 +66,8 @@
   localparam int CASE_LEVEL = 14;
   localparam int CASE_SMALL = 15;
   localparam int CASE_STICKY = 16;
-  localparam int CASES = 17;
+  localparam int CASE_TIE = 17;
+  localparam int CASES = 18;
 
   string case_name [CASES];
   bit case_present [CASES];
@@ -77,6 +78,8 @@
   logic [2:0] case_flags [CASES];
   logic [31:0] case_requests [CASES][MAX_REQUESTS];
   int case_request_count [CASES];
+  logic [15:0] case_convergence [CASES][MAX_BLOCKS];
+  string case_folder;
 
   // file images for $readmemh
   logic [127:0] ref_file [WORDS];
@@ -84,6 +87,7 @@
   logic [23:0] coef_file [MAX_BLOCKS * LANES];
   logic [31:0] request_file [MAX_REQUESTS];
   logic [11:0] flags_file [1];
+  logic [15:0] convergence_file [MAX_BLOCKS];
 
   // CLOCKS AND PINS
   logic clk;
@@ -406,6 +410,7 @@
   logic [31:0] response_words [LANES];
   logic [31:0] last_status;
   logic [31:0] last_timing;
+  logic [31:0] last_convergence;
   logic [31:0] status_seen;    // OR of every status word since the last clear
   int gaps_reported;           // sum of the gap counts read
   logic [19:0] read_values [LANES];
@@ -418,6 +423,12 @@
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
@@ -433,12 +444,29 @@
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
@@ -492,6 +520,27 @@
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
@@ -630,23 +679,85 @@
 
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
@@ -696,6 +807,10 @@
       shadow_setup[8'h11] = 16'd10;
       active_setup[8'h11] = 16'd10;
       capture_set = 0;
+      shadow_case = -1;
+      active_case = -1;
+      figure_iteration = -1;
+      gammas_seen = '0;
     endfunction
 
     static function automatic int active_iterations();
@@ -727,6 +842,7 @@
           setup_write(8'(address), image[address]);
           shadow_setup[address] = image[address];
         end
+      shadow_case = id;
     endtask
 
     // Writes the starting coefficients: the case's own WRITE packet where it
@@ -811,11 +927,14 @@
 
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
@@ -862,6 +981,7 @@
         check_value({what, ": longest iteration in enabled cycles"}, ITERATION_CYCLES, last_timing[15:0]);
       if (last_timing[23:16] > FORWARD_LATENCY_LIMIT || last_timing[23:16] == 0)
         fail($sformatf("%s: forward latency %0d cycles, limit %0d", what, last_timing[23:16], FORWARD_LATENCY_LIMIT));
+      check_value({what, ": convergence word after the run"}, {16'h0, case_convergence[id][block]}, last_convergence);
       check_coefficients(id, block, what);
       if (flags_exact)
         check_value({what, ": engine flags (saturation, range, zero divisor)"}, case_flags[id], run_flags);
@@ -917,9 +1037,9 @@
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
 
@@ -966,6 +1086,7 @@
       check_value({what, ": iterations"}, 0, last_status[23:16]);
       check_value({what, ": tag"}, 0, last_status[13:12]);
       check_value({what, ": timing word"}, 0, last_timing);
+      check_value({what, ": convergence word"}, 32'h7f, last_convergence);
     endfunction
 
     // TRAFFIC
@@ -1055,6 +1176,8 @@
       begin_step("results");
       check_value("iterations completed", case_iterations[CASE_TRAIN], iterations_seen);
       finish_run_check(CASE_TRAIN, case_iterations[CASE_TRAIN], 1'b1, "train after the run");
+      check_gammas_seen("train after the run");
+      $display("%0d STATUS replies named the iteration after the count", polls_ahead);
 
       figure = last_timing[15:0];
       $display("FIGURE iteration_cycles %0d", figure);
@@ -1097,6 +1220,9 @@
       for (int i = 0; i < SETUP_REGISTERS; i++)
         active_setup[i] = shadow_setup[i];
       capture_set = 1 - capture_set;
+      active_case = shadow_case;
+      figure_iteration = -1;
+      gammas_seen = '0;
     endfunction
 
     // STARTs the case held in the capture set and measures the latency from
@@ -1105,19 +1231,23 @@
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
@@ -1137,6 +1267,7 @@
       realtime accepted_at;
       realtime target;
       logic [31:0] status;
+      logic [31:0] before_start;
       int prior;
 
       wait_sent();
@@ -1149,8 +1280,10 @@
       stream_window(id, from, WORDS);
 
       target = from + 1.5 * clk_period_ns - start_latency_ns;
+      start_unresolved = 1'b1;
       send_word_at(header(OP_START, 8'h00, 16'h0), target, accepted_at);
       status_check(status);
+      start_resolved("START at capture word 0", 1'b0, status);
       check_bit("START at capture word 0 refused", status, ST_START_REFUSED, 1'b1);
       check_bit("START at capture word 0 leaves the engine idle", status, ST_BUSY, 1'b0);
       check_value("capture set after START at word 0", capture_set, status[ST_CAPTURE_SET]);
@@ -1160,6 +1293,8 @@
       if (handshake < $realtime + 2.0 * MGMT_PERIOD_NS)
         fail("START at word 255 came too late to aim");
       run_flags = 3'b000;
+      before_start = status;
+      start_unresolved = 1'b1;
       send_word_at(header(OP_START, 8'h00, 16'h0), handshake, accepted_at);
       status_check(status);
       accepted = !status[ST_START_REFUSED];
@@ -1169,7 +1304,9 @@
       if (accepted) begin
         check_bit("START near word 255 accepted, busy", status, ST_BUSY, 1'b1);
         note_start();
+        start_resolved("START near word 255", 1'b1, before_start);
       end else begin
+        start_resolved("START near word 255", 1'b0, before_start);
         check_bit("START near word 255 refused, idle", status, ST_BUSY, 1'b0);
         wait_capture_complete(capture_set, "capture after the refused START");
         start_expect("START after the capture completed", 1'b1);
@@ -1322,12 +1459,15 @@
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
 
@@ -1384,9 +1524,15 @@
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
@@ -1409,6 +1555,17 @@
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
@@ -1421,8 +1578,8 @@
       check_bit({what, ": dropped flag cleared by STATUS"}, status, ST_DROPPED, 1'b0);
     endtask
 
-    // Five STATUS replies fill the response buffer and the output register to two words short of
-    // a sixth, so the sixth request waits and the requests behind it fill the request buffer.
+    // Four STATUS replies fill the response buffer and the output register but for one word, so
+    // the fifth request waits and the requests behind it fill the request buffer.
     // Each round first moves both buffer pointers on by its number of plain STATUS requests.
     static task automatic held_responses(int round, logic [19:0] coefficients [LANES]);
       localparam int COUNT = 20;
@@ -1452,7 +1609,7 @@
 
       for (int i = 0; i < COUNT; i++) begin
         what = $sformatf("held response %0d of round %0d", i, round);
-        receive_packet(is_read[i] ? OP_READ : OP_STATUS, address[i], is_read[i] ? LANES : 2, what, ok);
+        receive_packet(is_read[i] ? OP_READ : OP_STATUS, address[i], is_read[i] ? LANES : 3, what, ok);
         if (!ok)
           return;
         if (is_read[i]) begin
@@ -1461,7 +1618,7 @@
               fail($sformatf("%s: READ word %0d is 0x%08h, expected 0x%05h", what, lane, response_words[lane],
                              coefficients[lane]));
         end else begin
-          absorb_status(response_words[0], response_words[1]);
+          absorb_status(response_words[0], response_words[1], response_words[2]);
         end
       end
     endtask
@@ -1551,6 +1708,7 @@
       status_read(status, timing);
       check_value("busy, run bit and flags after reset", 32'h10, status & 32'h0fff_fff9);
       check_value("timing word after reset", 0, timing);
+      check_value("convergence word after reset", 32'h7f, last_convergence);
 
       begin_step("unknown opcodes and stray data");
       foreach (opcode_list[i]) begin
@@ -1895,7 +2053,7 @@
     static task automatic test_cases();
       realtime first_edge;
       string what;
-      int list [12];
+      int list [13];
       int count;
       int id;
 
@@ -1912,6 +2070,7 @@
       list[count++] = CASE_LEVEL;
       list[count++] = CASE_SMALL;
       list[count++] = CASE_STICKY;
+      list[count++] = CASE_TIE;
 
       begin_step("first capture");
       power_on_reset();
@@ -1928,6 +2087,7 @@
         launch_case(id, -1, what);
         wait_run_end(what, 1000, 200);
         finish_run_check(id, case_iterations[id], 1'b1, what);
+        check_gammas_seen(what);
         if (i + 1 < count) begin
           what = {case_name[list[i + 1]], " capture"};
           wait_capture_complete(capture_set, what);
@@ -2014,6 +2174,9 @@
     mgmt_low_mgmt_cycles = 0;
     header_noise = 1'b0;
     status_seen = '0;
+    last_convergence = '0;
+    polls_ahead = 0;
+    start_unresolved = 1'b0;
     gaps_reported = 0;
     run_flags = '0;
     traffic_on = 1'b0;
@@ -2023,11 +2186,12 @@
     procedures::setup_reset_values();
 
     case_name = '{"train", "warm", "trib0", "trib1", "trib2", "trib3", "fullscale", "range", "zero", "twolane", "mixed", "clip", "outlier",
-                  "range_direction", "level", "small", "sticky"};
+                  "range_direction", "level", "small", "sticky", "tie"};
+    case_folder = procedures::bench_case_folder();
     for (int id = 0; id < CASES; id++) begin
       procedures::load_case(id);
       if (!case_present[id])
-        fail($sformatf("vectors of case %s missing in tests/cases", case_name[id]));
+        fail($sformatf("vectors of case %s missing in %s", case_name[id], case_folder));
     end
 
     case (test_name)
diff -ruN a/tests/cases/tie.coef.hex b/tests/cases/tie.coef.hex
--- a/tests/cases/tie.coef.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/tie.coef.hex	2026-12-25 12:20:00.489990695 +0000
@@ -0,0 +1,24 @@
+01000
+00000
+00000
+00000
+00000
+00000
+00000
+00000
+00000
+00000
+00000
+00000
+fffb4
+00000
+00000
+00000
+00000
+00000
+00000
+00000
+00000
+00000
+00000
+00000
diff -ruN a/tests/cases/tie.conv.hex b/tests/cases/tie.conv.hex
--- a/tests/cases/tie.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/tie.conv.hex	2026-12-25 12:20:00.490065455 +0000
@@ -0,0 +1,2 @@
+00fe
+01e2
diff -ruN a/tests/cases/tie.flags.hex b/tests/cases/tie.flags.hex
--- a/tests/cases/tie.flags.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/tie.flags.hex	2026-12-25 12:20:00.490116671 +0000
@@ -0,0 +1 @@
+000
diff -ruN a/tests/cases/tie.info.txt b/tests/cases/tie.info.txt
--- a/tests/cases/tie.info.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/tie.info.txt	2026-12-25 12:20:00.490176262 +0000
@@ -0,0 +1,9 @@
+Generated by model/dpd_model.py; do not edit.
+case tie: one x lane on delay 0 from W_0 = 4096, where every sample of the initial residual is a rounding tie
+lanes (order code, delay): [(1, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]
+monitor offset 0 words, 1 iterations, tag 0
+flags: saturation 0, range 0, zero divisor 0
+relative residual, fixed point after the last iteration: 1.00000
+relative residual, floating point CGLS: 1.00049 1.00000
+final coefficients, fixed point: -0.00116 0.00000 0.00000 0.00000 0.00000 0.00000 0.00000 0.00000 0.00000 0.00000 0.00000 0.00000
+final coefficients, floating point: -0.00116 0.00000 0.00000 0.00000 0.00000 0.00000 0.00000 0.00000 0.00000 0.00000 0.00000 0.00000
diff -ruN a/tests/cases/tie.mon.hex b/tests/cases/tie.mon.hex
--- a/tests/cases/tie.mon.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/tie.mon.hex	2026-12-25 12:20:00.490230354 +0000
@@ -0,0 +1,256 @@
+ff7f3f0480ecf1b0dcfe9010
+fe9060092f2ff210020f40a8
+0d0f450d6f9df83f6ff7df63
+0d0f6ff49fa1f35f8ff2700c
+00805c04cf27f63fc5fbdf1b
+fc30f002603a0baf4d0c4f79
+ffb06af8bf2f078f1905cf71
+f6b09c032ff30940120e60f0
+fcff170da038014fb30be0a0
+046f4503200cf6b0a6f7f01c
+09a020fe5054ff1f31030016
+09a0760c804ef93026f9f0a8
+028f1dfd90c207602c02a070
+0f8f43f91f19ff7f3303a04e
+f3bf7b0f60cc0fefaf0faf3f
+fab0be00408efadf21f33fd3
+fd3f5dfc3ffbf4bf3bf950d2
+fd10e2f7ffc7f8bfdff430fe
+f3bf1d03ef0f032fa5f8b050
+08cf8305af2bfdd0940ac062
+0780000d0f4dfc10d00e4f81
+f010de00405c092fddf79fbd
+0600100fc09cfd101cf1ff2b
+0f2f99040f5f012010f3902e
+0320c2f05fabf71f6f00c04e
+00209ef3ffb9f850b4000f71
+08603e020048fa5016f97f9f
+fe5f9f0400e0f19fa1f11f15
+f81f390b4f4301e00e028f51
+f09f3df750caf0b08e006014
+f75f1ff150e00bc01804006a
+0c0fbbf4dfedf71f97fc1f17
+f89f150b8fdff87f8bf33fab
+fe708af33fd3f0b02e0880c6
+ffd0f2f8f0320d2f7df23ffb
+f23f6305008ef41f850baf2f
+fa50e202200cf4df95fa7fd1
+03c0aa0fc00409209e04403a
+064090fd1028fd5f0bfaf0f8
+f5d098fbdf45f650b4fa1f91
+05604cf53f85ffb0b00d6098
+0cc0ba050034f5dfc101efed
+f690b0f39f7f0160bef45088
+0c607a038094f01fa1f85f87
+0d8f4300cf4bf3b0e8f5f02e
+f630a6f2bf39f17f37034f55
+07a02ef89f2d0a6f13094042
+0e6f6705e06afb5fe3fff09e
+016f4dfa1f3df2b070fbbf93
+00e0befdbf6bfb50eaf25fc3
+fd5f0707e048fc9f7d066fdb
+fdff35f0bf7bf81f15f45f9d
+f2f092f9b0c8098042f4fffd
+f41fd1f9f0ccf8f05c0befd1
+002074058f77ff90de0ecfe3
+0a6f87f9507af9df6f030070
+06cf0df79f8900efb3f81f2b
+fb1f210b20a2f2ffbbf2dfab
+05afeff57044f1f040016f37
+ffdf6f0ce04ef81f2ff3b014
+042f51fdff33072fef0aafc1
+f31f77f9fffffef09af450b8
+01cf6dfe5f55f710b00cefb1
+0a6f630d60def5dffd0bc010
+0bc032074f2f0b0060fdff2b
+f7bfc70fcfdbfb9fc700800e
+02602c0880060c4fd3f29f43
+fe30e2f31f4bfdf00407cf3d
+f7bf7bf47ff5028fe9fa3f6d
+05afb90aef2bf37fadf0b0e8
+f3707a064f8d02e060ffbf99
+0c6f13fd3068ff3052f1f0e8
+0c20cc08cfa3036034fad07a
+0f20aef2ff1b06e0dc0820c2
+fc1f23f47f710660cc068ffb
+f59f47fbd0baffff65044fc5
+fc9fc9ff1fdf0cc022febfe9
+0e0032f57014fc1fe9fa90e6
+fa3ffb092f45fcb0540d6f0f
+06605afc70a005c002ff5074
+02af790e4f55f07f17fc30ce
+016feffdbf51f51f93f870d6
+0740d0012f89014fe7fa705a
+05609e052fe900efa10dc0de
+fed066050ff7ff705af2bf65
+008f7ffeb082f97f35ff1092
+f8304602cf7df850ac0e8f6b
+f090b4f2f0cefbb0c403ef01
+0ae04c0360a0f33fb9036018
+f2705cfe503a08e01afcff73
+fb9fbf070f61f070c401ef43
+f1ff5dfbf0780cafed0aaf79
+f47044024f63f4708af5f04a
+f970bcf0df0dff5fb3f3df03
+07a062f6bf7bf970defa7f7f
+fbb0220c40e20900caf83f7b
+fdd03201ef63078fcf07e068
+066fef0a4fab0da0760bc092
+0700540a4f3bf0f07afe7f37
+f4df6df07f3ffaf01afeff01
+fe10fc0bef01f77042fb5080
+072034f2d012f870720baf4f
+0ae034fbd04a05a052f09f03
+03a08e05cfcf0760bc0ac02c
+f9fff7f750c6038f89f2904e
+f59f9b0b00700eafb306cf05
+0d60fcf05f7f0200e8088fb3
+fd10b8ff90b4fb507cf630d8
+fbd048f4dfb3004f6d0da022
+f29000f9ff7ffcbffff37038
+0fe0acfd10f6f79fabf65f9f
+f97fab0e800a03a0760a2f0d
+fd3022f73022f6bf8df3b0f6
+0960880cc0d00d40ac0a00b8
+08efb70f8060f9bf35fa9094
+f89f5b060040f2ffd100407e
+0740fa000002f3ff6ffc1066
+082026f39fd901e0d6f0ff07
+f2b004f270460c0f2f03e03e
+f5b0e6f550ce09600ef4ff83
+0340fe0400f804a0060420b2
+f1701a0540300400fc0a6094
+0e2fdbfbffd700cf1bf39010
+fa5018f470be0d6096f550e8
+0ecf33014fab0def41fa7f69
+0a6042f8508e0d6f3902afc9
+06c0da022fd3fbd0aafd10d0
+01cf47f59f45f7ff9100e03a
+0520fc060f51f17f3f0580f2
+f6ff21f8bf0df23004f0f06c
+fc5fd30d20e6f4f0ba0c0fa9
+0940c20e4f0104005ef71f45
+05ef03fdbfb90b6f910ba080
+0620d209efabf5b04e016fd1
+0d20a6f65076f69f4d02c074
+09cf6f0acf8fff105c05e070
+f1b0d6fb50280b806409a084
+f510e8046fabfd1fe7feb020
+030fef0f8f4f0a6fe70ac044
+fdd0fcf5f006f41f7df4ff89
+0640ecf47016f4b0fc0fcfc3
+fa1fc1fa5f630d6002fdd0c4
+072fa1f6f056ff3ffd098090
+0daf4d0cc00202a02cf130c2
+09ef85008f57f79f53f2f094
+00a046fe1f55fa50740240fa
+f4df13f990a205ef4bf0305a
+020f870e2f0d0040800a2f53
+fdbfb9f9ff4df3906ef45f0b
+f1d0860ce008034ff1f99fa3
+f95f6b0320ac0c403e026feb
+fe101e010f57faff9507cfa5
+fe907c00e03ef4306efbf04c
+05c09effdff700ef55f97f0b
+05a0b80bef1df7df03f3908a
+082f11fcd05604cfa9fabf7f
+006f01f2fff305aff1fd3f49
+0d0f170b4024f63004f4d014
+fcd0680400a4fa50cefef06a
+f3d0f60e0f450a40aef4901a
+fe1fa5f2b00a028f03ff5f3f
+f5bf71f410dcf630fc0180fa
+f5f01afcdf2dfedfd3020fd9
+00200cfd3f9bfe70c2000f9b
+f61f25fcf0fcfbb0e2fdb0e4
+f4d0280baf4302c066f59fc3
+022090020f3f06e0ba0a8f6f
+ff30160c60be034f8bfddf6b
+064fbdf5bf1101608cfcffd9
+0c0f9f00e096f1bf7ff99f89
+09ef97f93fc70c80740980c8
+fbdf8107efc308e088ffdf0d
+fbffe106e006f45f53032f9b
+0c4022fa502affd0c002cfeb
+fb5004f0f0e0ffd002f9ff33
+f9909c05c032fc9fcb012088
+fdf0dc0cef4f05c076064f97
+084020f01f45fab0ca0bcf69
+f5bf07f27092f39f0df1bf45
+f7bf0105a02af71058f25f55
+0c4fabf11032f7b05403c03c
+f91090078fef0a0f73046f2f
+0bc030f73094fc7f17f31f21
+08cfc304204afe3f55fc50c0
+f95feff9f096f2d0acf1ffb7
+03c0d0f87094fe3f2100cffb
+fc1fe7f1bfe7f21fa704cfd1
+fa9094fc706af7df430ba0ce
+058faffc704c0560980a00ec
+012fe70d0fa5f7bf81f2df43
+ff90aef5bfeff43ffd0ac024
+f9d0fc00ef47fd30220c8054
+fef002008f5df23040f5f084
+fe50900a40a00500b8f6df33
+f71fe5066f7ffc3f090120e6
+00cfd5f7b0b8f7d034ff70a4
+074f870b007a03ef3ff9d008
+f23f4705208afcdf89f2ff77
+fbbf91ff90b2f5b0560bc066
+09cf7ff85f49f51f87f23f8f
+fdb07e04c0e60ae0680ca078
+f53012f9d0740baf450f6f63
+f31098f9bfd30180ee014012
+06e092f77f4d068f1b008feb
+0800da0d6fb1fc1f9ff4f08e
+fddf71f89f0d016f01f01074
+f6d0c2038f17fe30eeff9feb
+fe1fbff05f83f6b03af97f7d
+f1ff51f3df63f93fc10c4002
+fc104805ef23f2bf090d202c
+f91f67f25fb1f07fab014fab
+0defdffa307cf21f0dfc9fe3
+0e609600c0ee05af4dff3012
+056f0ffc9f39f75f51f33f35
+f39fbb0a2022f5d01e06cf1b
+f5d06efdff79fb7fadff3090
+fcbfc308a082062fb1018f6b
+f2ffa5fa702e066ffff09f5d
+fbdfbbf05fdffa90d8f9d062
+06e0baf25fa70dcffd040f01
+07cfa90b400ef6ff89fed0a8
+fb9058018fc9f8f0960c0f3b
+0a2ffbff7f83ffdf07f490ae
+fbdf3ffe90e60ea0480d2feb
+086f17f91f6f066f25070f91
+0daf7ff3bfebf9b09af43f71
+f57f39f97044f5d0cefd3040
+0ceff7f4300af730b40e0076
+fe70b2fcb0ea046fa5f0f032
+05a0b2010f29fc1fc7f63f6d
+052fa30aaf230fe0e8fabf8b
+f97f610700dc0c2f11f2ff45
+0b8fb5fa3fed0eef43f8bf77
+018f17fdb042fb1fbd09efa3
+022fb703c05c0f2f7502805c
+0680460c80b0f5900e0ba0c4
+f4df7902001c0f4f45fe30d0
+07e0ecf8106a09202a09200e
+0a0fd90ae01805cf4b0b00f0
+f9f0860220780baf17ffb0aa
+f67072ff10b0fc3082072fdd
+f9df2ffe3052fd9fc5fa30d6
+098f71036fa7068f53f69f87
+fc7fa9fcf05ef0902a094fdd
+0ccf1d07cfa7fe9f03ff5042
+06cf5d07e064fb9084fe1056
+f2f0b4f1b00af2b0500eaf01
+f0b062fe1f35020ff700609e
+fb50560ac0a8f83048090f2f
+f8df9d0d80f40bef990a4056
+ffd016f07f37f890c4f6d066
+f27f33fef064f05f070380d6
+04cf6df29f0df4d0d2020f31
+0620940180d2026f33fb3f93
+0d8f1104c05cfc50e8fc9f7f
+ffdf8dffbf0f024fd50fc0f2
diff -ruN a/tests/cases/tie.ref.hex b/tests/cases/tie.ref.hex
--- a/tests/cases/tie.ref.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/tie.ref.hex	2026-12-25 12:20:00.490289504 +0000
@@ -0,0 +1,256 @@
+01c206e501f50ffce6adf03bea8c0574
+1a4118a2e21dff03fbe4e2110cba1e97
+1e691a7de70a029ff0290e2119560ed2
+f36eec5b073c1279e98709ec07d7177b
+16b71b941094ee12075c0e460a87e22b
+0b54fa91f5cc15db00ec15cc10df11be
+f0df1958e156e74be156042be431e84c
+e44f186212d3ef73ea5afe150b191ed1
+e679175b0e6009da132505fbf67105d6
+1752029a02f0f1e7ef601d9de06bebdd
+eafdfe7d121e151c1f171727f93b0816
+e56de770026af733106709e61601e84a
+e3e70129e193fb47f6f807b21f561c6d
+eb15f8ce0b80089815b8006205d2e9a6
+193aee0b1bd31949effc031cf1a41d32
+eb8b0c941c9aea6df0d9095ee4d408e1
+1cce111cf898e662102b11a4edd80a0d
+f4dee31c08b1e2871a39fb71e87c1193
+1e4dfaa9ecdc11aff0381da901b9e19b
+16a3fe83f9a9ebb80bd01354fbcd0e20
+f89beed70a0e0fbaf89ae42211590a5b
+f47e1f040f110e2be2830518e6391635
+f7cae28dfae81bb20eca0197f747f03b
+1a83e45b14bffa840d0b1c8a11f918aa
+ed99fa6903481a14ff1401cfff39078e
+152a088e1a66136d18b9f7a408b7fc7b
+ebc608990a68e8a218a914c719e0eab3
+e5911668162908dde02b053c0305e246
+185bf7d7f5c31eee015c09c81f43eb9b
+147fee611b73f77e170b08cfe3f8e4f0
+15171ab90fc3eeba05880b67e39a1da3
+ec8af6d3f01d194602911efc1619e7ad
+f07ffa290f450f7fef710db9ebdaf749
+18a2ec36edabf4d51be4fcdb1feae514
+09b3e8f30b20fe8de1721e95f1d80bfa
+f85e1e06ef2ff46feff1fc2aeaeaf7f2
+ec7bec9805e504fe07251fe81d8ffe8d
+158de1060c691a11edde1fc6122f1c17
+f10418c8f11111ee1e330f9b07df1ff8
+e1f701a818d1f90a0b8907820d7e0286
+effc0066e428037102111bf6fbbce835
+0bd5e84f0445005402e4018e07490a29
+ffebf536e1840d4f1d87e05e0e23f6a7
+1996ee810a56e044ebe4efc8fe78135a
+e6e9f5fe1c75f3d21913ecc309a2f4f5
+0ed400f9130e0ca707351fdf1c76e667
+1ccf03acff630d96e76a01b70b2fe4ef
+032a0b73eb0210e2ebff0a8de377ee5e
+1f1ee6290512ecf5f8a8f89b1a27ff1c
+1ee8f3aaf472e157e795fca305a5ed14
+f9ef14defa9ff4be006614e41c151805
+1cc5f5040173fab0092c0305e7dcf699
+e8a00c62f3ee09e50d3ae268eb8e0089
+e820edd41984ff85ecf9151c058fe0ab
+1c74f56ce1780ef1054a09f319b4f07b
+0f1d058e120de8a8ffe8032517ab0ac0
+075efa910b29f784e251fe3eff9408ae
+fd3f0562ec42e5611f6af716132fe1d3
+10c70d92e9eff870fed60e7b16f1f348
+f78a1def0a87ede7f69d02b9f68305a8
+ed30f6f5e94d07e5fdab0decf9e2f897
+1477180ff7fc1cbefa57e879180ce69e
+e643e935e8f2eb4b1a4e1418e1d901bb
+1e5b132eee400c2f118fe7f8f010e61b
+1f6fe2c9f628156f12311380ee3004cc
+1a4afe0c09b6021eee6be0191a3c05cc
+ec430eedfedc1c64f67809e4e822f664
+fa930063fd290384e075f9efeb800e15
+1afc1eb9e150e0aafcf7e8b0117c0023
+150404160cb0e2a6e04800f30bc20529
+1424fa540747f3440a5d043ae49f19dc
+e3ecf5e7e1f414df1c03020b10fa0e66
+011512a40daf17c11968f55a1db11c6f
+1c3d0f051554025c1a800c1e04d9ee2e
+fde306171f1eec86f695f32b03def0c8
+e664e601f211e3111b9fea74fe0ef419
+eb4b1526f3d0e24d07b0ef0bff38e593
+175e0e0208c7fa320a21e0d4e62ef4f6
+0d0001d1f713e1201c700f7ae0bc165c
+01f20918fa97e989ee90ea341c67f44c
+1f421d98fe6be0791e14f391f26a07ae
+0c4ee504fae9fed01195ef44e837ed36
+12dde4ecec840292023ff5b0fa9417a1
+f7d7f48fe4f90d6e1524f891041ce0f2
+e37df03c143c10c515c7f16de71ee325
+f61cf698074cfc5df3a0f238076dfc50
+e5a0ed89fcbd1b8aea9d0a88fe5006ee
+e4a4e6d5e1f41ec3fcf91d85fd35febb
+f407e99a11bd1877ed18ea02160e0233
+1eddede811c91c2e01c1e0880b6cf433
+1900031e0ae9e65fe6beeef6126bf257
+02a304bae32af334059419f5e954fb12
+18cbeb50e0b0e2d3033de414ec6a0bed
+192de277fbb6fb5af6b30b1817a3073b
+ece41a0dedb208eb1168e33308a20f69
+0bee04e4f62c101e0fd6f92108b4fdf6
+ef9904770913fd591264e98d0842fcbd
+05671166195afe23fdc70c1c12961f25
+017e0d64f912eb01067e1bdd1a06e04a
+0a53013af5f9efd402171fff1530ed34
+e4bb1d80002afd17f8330bde196b09e4
+fb6dfdb6e583ea4bfb6af8081a711983
+e7c91d27fd8ae781edcc1e9714cffadd
+f8f7e3a71de10ab0163405bffc35ffe8
+ff90ed2a053218d0f4a9ff07f93af6db
+fc82eda80cf1eaf90d2bfc6e051902db
+0672e243f3880d9b0c0e0f3be96bf456
+f32f09b6e24809eafafffd38e45a1f2d
+fb9107bb0e6b1efc0b98fc0a19c3e4c3
+187919f7ef16f78f15890842ef6dfc17
+1123033ffbde094604e10b1300371077
+f4b91055e518ff210578044904f7f523
+e199feb2063d0580fb63e6dc0484ff6d
+1a18052a10230574044af200e7bef4c8
+fc4ff2130069fd9619ae0f79fe2ae35a
+0810083b0d33ed99f675f331e7891a69
+e7eff49df16dfedc105c0d30fb8210b7
+f61105451337109bf326eb5eef4b19f0
+0838f5b7041cf832f56bfa8a08531f23
+0d3bf6ce12f2ed0e19f30ab91faa0289
+0d3b00230e58051802d7f1b1fd58e452
+e802f877e3c41f3402b81c3201161722
+0bcafee0e25bf1d81237e36e00a3eeac
+eab5124901ec13d0fb79ed2209221436
+1babef7b123a0e391e89f2c11e101272
+0e86e99f14f21ae7082010ba1e1417e5
+125ae2820f550c5a1e631654fb8518b7
+1b0bf95deb3afc5ae8e006861ad00de0
+027b1db2f0a4f03a03f21090025bfb61
+e611f9ccf085fecbff70fefc102c0e41
+e2dbfa200f3df16f131fe235e8350700
+07800aa619af0674fa1be9071d3a001e
+ff23103e17550d40130ae9e5f8bdf5f5
+e126fa9bea8208f7003cf3f80a2bf98d
+066a1e9a02ad11dc05080c1411f6e826
+fda4facfe12a0004ec2ee5b8ffd5ffcd
+f6051fbaec78eea1f61cf95615880193
+134cf7e11b581213e8d5028401150a11
+1d7109edf8a8f42af8f61672f0b3e8c8
+08e6e5a30ee1fa7e19840d7c0970fcd3
+07cd1c7b075feb83e5810bf1e36b031e
+0e4118a5f587e91cf69ae0f4fd3a194e
+fa04edd510c309ab17a6e44fe7cb146f
+e5841872048ee453f2e90b30fe3f14b1
+e028e7fd14c4f4a8eaef12d20684efa6
+f5f00d5de19901cd11c8e998128e0d50
+021607bdf6b91b660ef00f8d0fd01f10
+08f7e4e6fae5140816ce0fd90ae4f666
+e09015f41777ef2ee2cd00ba062ef1f2
+f4071d070b750d91e11bfa48079d0630
+024bfb9f15030cc7ecd4f06513f30681
+197b0c451143feeeff46fcf0e65a1117
+e298140b0b53f3c8f8f91b610d1801c5
+ea75f3c5efaff7c00f5a0f541b7e15f9
+0472e4610d750da4e769e7720fb811b5
+0952e5631728157a0a9514f71684ff16
+088c1a04e048f7f9f7c41849e4691eb9
+ea5901c512f2072cf29be6811ffb0acb
+ed940cbbf3afe329e5960515fa940bbf
+1b64f216fadaf1c5e7d50fe0f42918b0
+f9381a76f25817a5e8551742f3f100be
+e660e842008aec951404e0b4e923f143
+03391a710af5eede1b13ec5bff5d1d1d
+f99f0ccd18941da7ff480d750053e570
+05a0f21ff971e57d15c9e7021bc81c7e
+1113e441f98e1307190ef2d8ff8f1f4a
+e5060ab00164eee5e8c1ecf3f5b9175e
+fb8bf536fb0d0c1aef49f2f41cfbf76a
+193d0ec7f493ecb6ef0a19f7f1c10a99
+ed0be58d07e6e98d1a550a7de377f15d
+f6d30db01c3be36afb5cf796fc3dfda6
+06621701e3ebf80909e00bfd1fa1f35b
+e07ee2f504b711cd181cfa3601a51566
+1e160dfae23be583e70219fef3d8fa66
+ff6bee7ff438ed65ebd2fbe6fe09f694
+f261122be4b11f3dfacd0cc4fe231291
+ea74fa290763f85be34be32d179114a4
+1c910af0fd3af624e452f788f5fd1f51
+15390ee31d3c1ba51b1ff0b2f3c70d8c
+0823ee18173e1ac5eee31d16e9baf06c
+f588048e019ff654e5fded0ff0d7ed19
+1e62f6d7f013e466f718082606c2e963
+ed6ffc32e60401711576eb23043fef45
+1b650fc904751e86f2ce02c0f1b2f77b
+00100e0b1be704961904155e12ac00b5
+e019e80c1ce7fdf61a07f9b8f2c21ed8
+e4cbfc2a16bee0f90f8e051316a8fa4b
+efe7efc803321c8e1276e76ced340307
+19e71322f683091fe7f4ed69f76600a1
+e5aafe2f03af02561cfe03cb10570fa6
+076bf7f51bce0c020631e5bd0a8ff655
+fbc6155efd83fffb1d32ff091e00e4f5
+0fa6e4e112671d4507580758fd5202ce
+1160ed87f0d5ff900501ea0de770e630
+06ac04c8f336f9a51eb1e8860a8314d3
+f0e6e75ee6be1f781b19e7b1e434f487
+f154e935f195fd1cfae5019c094be773
+f51a184c009cf1ff1a4ae22be7a5e6a8
+ff5df60707e7e55a1d4c1bfa030407e8
+17d3e27bfc70e95ae3c214fcff8a00f8
+18b8e0240f70e14ee50a0748f082f1f0
+03bc18b3f1ca1d77fdda1a871eef05b3
+ecc81586027104901ddbfc72f4ef11eb
+0aa5ffe4fe5df547e2e21ad9fb2816cd
+f6461d15fdbfebe2ed4a11d0e6b80270
+0009075f1928e7b10f7bf3741ea9f821
+fe6b0e9c070c0af41f73e01205abf30d
+f92d19960a98e586f967000b0ad40a55
+0f42f120fcddf8aae8461152e14400ab
+089f1e46ef6affc01bc5e0a7e9dc1a94
+09300a8ee20aeb4b140e1e15f68f1ba5
+08500e411c56ea5af722fcc50df40648
+f5800e1ef24cff32fb891a4015b11ea8
+19461343f6211fca156411fbe743f95c
+eb1f05121dbbff65ee5908f201b7e698
+1420f889192f0aa81dc5fa6be92ef6b6
+f31909ef00b8ec4c1a1bfad40fa4ff83
+f8261ec3f95e0ee7055406fd196ae3c8
+1298eeb6f48bee5d1d54fb51161c122d
+0e521017f1180c80fe5806fe0fa8112a
+12d4fb6afe4302b7115114bc0e6f0aef
+0438030c150c0816f667e2cb0fb41de0
+edb1e06c0906f111f4b0e2ad16c3007a
+022a1898e4c212bcf85704c0e80de2df
+fd76f1e1152fe4ed0b460cb2fa33e0cf
+14f4f0daf416e7b3f44c1829ee500b4d
+1089193d10d1e85413b0fe1f0cf3ed42
+fdd31c1812c60f8aecade86110f9fdd7
+1536073eea0fe2ed1887eb67edf91bab
+f2ab14fae136f0b9e6850adbe555e6cc
+1eedfb6de118e48313d2fd6de57611ea
+12c2e657f2030f92060a1ffeff00fc5d
+f5170deee780100be5700b5f125b1012
+06bfe380fb0af27fe1fc08baf479eb22
+05fefa2eecbfedccfdc317adf5591001
+176be120115cf9a7ea2d1545f8b0eb90
+ec690ee011caef95eaf7eb27e613f737
+1480ee60ea9518221ae6f9c8fdaa03a6
+0db615e7ff28e40309f5ea5e0bacf02a
+0f5b10311bcc1a25f536ee31e7891919
+1e09f20ff22beb2203daf8d11410f4c7
+f7bdfbfbfd80fc9110dd18dde9480836
+e5aae841089ae950ed070663f0cc1530
+fc2b14281261e1aef852f6330d8b106a
+e2cef53ff64002841b7ee975f68deb33
+fa60f7b903dce932f659ed8bf33b134e
+f68efdafffad06a20344ef651e570e49
+f0a80fbe17f6ea151fa5f23413ce14ed
+fcce0141fbdafb4002a00754f3d2e109
+17c5e67309910aa8f0b9fd2de76c1294
+e11b077ff055eb241f2fe2b40c06ef74
+0ebffd73f2b9f46b1d7c0fd3f6d40164
+0f34f48d114d01ddf59dffbbed810c3c
+14a5ebfa0eabfd94e9e416c9e3e31817
+ee7a05e2023afe5212de1f5a00bbe449
+fb49f208f1cfe2960ed0152b0559017b
diff -ruN a/tests/cases/tie.req.hex b/tests/cases/tie.req.hex
--- a/tests/cases/tie.req.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/tie.req.hex	2026-12-25 12:20:00.490389472 +0000
@@ -0,0 +1,29 @@
+81000010
+81010000
+81020000
+81030000
+81040000
+81050000
+81060000
+81070000
+81080000
+81090000
+810a0000
+810b0000
+81100000
+81110001
+81120000
+85000000
+00001000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
