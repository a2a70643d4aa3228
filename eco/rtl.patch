diff -ruN a/rtl/dpd_packet.sv b/rtl/dpd_packet.sv
--- a/rtl/dpd_packet.sv	2026-12-24 16:26:17.059262617 +0000
+++ b/rtl/dpd_packet.sv	2026-12-24 18:42:56.646305028 +0000
@@ -31,6 +31,9 @@
   input  logic [7:0]                 iterations_done,
   input  logic [15:0]                iteration_cycles_max,
   input  logic [7:0]                 forward_latency,
+  input  logic                       gamma_ahead,
+  input  logic                       gamma_held,
+  input  logic [7:0]                 gamma_log2,
   input  logic                       flag_saturation,
   input  logic                       flag_range,
   input  logic                       flag_zero,
@@ -60,7 +63,9 @@
   localparam logic [3:0] OP_CONTROL = 4'd6;
 
   localparam logic [SPACE_WIDTH-1:0] READ_WORDS   = SPACE_WIDTH'(LANES + 1);
-  localparam logic [SPACE_WIDTH-1:0] STATUS_WORDS = SPACE_WIDTH'(3);
+  localparam logic [SPACE_WIDTH-1:0] STATUS_WORDS = SPACE_WIDTH'(4);
+
+  localparam logic [7:0] GAMMA_NONE = 8'h7f;   // no gamma since core reset or START
 
   typedef enum logic [2:0] {
     PARSE_IDLE,
@@ -76,7 +81,7 @@
   parse_state_t state_q;
   logic [31:0]  word_q;
   logic         word_valid_q;
-  logic [3:0]   lane_q;           // write or copy position
+  logic [3:0]   lane_q;           // write, copy or timing word position
   logic         write_accept_q;
   logic         respond_read_q;   // response waiting is a READ
   logic [7:0]   respond_address_q;
@@ -123,6 +128,9 @@
   logic [19:0] lane_value;
   logic [31:0] status_word;
   logic [31:0] timing_word;
+  logic [7:0]  gamma_iteration;
+  logic [7:0]  gamma_figure;
+  logic [31:0] convergence_word;
   logic [31:0] header_word;
 
   assign is_header = word_q[31];
@@ -223,6 +231,11 @@
         PARSE_STATUS: begin
           state_q <= PARSE_TIMING;
         end
+        PARSE_TIMING: begin
+          lane_q <= lane_q + 4'd1;
+          if (lane_q[0])
+            state_q <= PARSE_IDLE;
+        end
         default: begin
           state_q <= PARSE_IDLE;
         end
@@ -239,11 +252,16 @@
     end
   end
 
-  assign header_word = {1'b1, 3'b000, respond_read_q ? OP_READ : OP_STATUS, respond_address_q, respond_read_q ? 16'(LANES) : 16'd2};
+  assign header_word = {1'b1, 3'b000, respond_read_q ? OP_READ : OP_STATUS, respond_address_q, respond_read_q ? 16'(LANES) : 16'd3};
   assign status_word = {4'd0, gap_count_q, iterations_done, 2'b00, cfg_tag, 1'b0, zero_q, range_q, saturation_q,
                         dropped_q, write_refused_q, start_refused_q, run_q, capture_set, set_complete, busy};
   assign timing_word = {8'd0, forward_latency, iteration_cycles_max};
 
+  // The figure and its iteration are taken in one cycle, so they always belong together.
+  assign gamma_iteration = iterations_done + 8'(gamma_ahead);
+  assign gamma_figure = (gamma_held & ~start_pending) ? gamma_log2 : GAMMA_NONE;
+  assign convergence_word = {16'd0, gamma_iteration, gamma_figure};
+
   always_ff @(posedge clk) begin
     if (link_rst | core_rst)
       rsp_push <= 1'b0;
@@ -251,13 +269,18 @@
       rsp_push <= respond_go | (state_q == PARSE_COPY) | (state_q == PARSE_STATUS) | (state_q == PARSE_TIMING);
   end
 
+  // The convergence word is selected last, since its figure arrives late from the scalar unit.
   always_ff @(posedge clk) begin
-    case (state_q)
-      PARSE_COPY:   rsp_word <= {12'd0, lane_value};
-      PARSE_STATUS: rsp_word <= status_word;
-      PARSE_TIMING: rsp_word <= timing_word;
-      default:      rsp_word <= header_word;
-    endcase
+    if ((state_q == PARSE_TIMING) & lane_q[0]) begin
+      rsp_word <= convergence_word;
+    end else begin
+      case (state_q)
+        PARSE_COPY:   rsp_word <= {12'd0, lane_value};
+        PARSE_STATUS: rsp_word <= status_word;
+        PARSE_TIMING: rsp_word <= timing_word;
+        default:      rsp_word <= header_word;
+      endcase
+    end
   end
 
   // COEFFICIENT WRITES
diff -ruN a/rtl/dpd_scalar.sv b/rtl/dpd_scalar.sv
--- a/rtl/dpd_scalar.sv	2026-12-24 16:26:17.059421867 +0000
+++ b/rtl/dpd_scalar.sv	2026-12-24 17:53:53.344132646 +0000
@@ -44,11 +44,15 @@
   output logic [SHIFT_BITS-1:0]     shift_s,
   output logic [SHIFT_BITS-1:0]     shift_p,
   output logic                      flag_range,
-  output logic                      flag_zero
+  output logic                      flag_zero,
+  output logic                      gamma_held,
+  output logic [7:0]                gamma_log2
 );
 
   localparam int WIDE = EXP_BITS + 2;
 
+  localparam logic [7:0] GAMMA_ZERO = 8'h80;   // floor(log2 gamma) of gamma 0
+
   function automatic logic [SHIFT_BITS-1:0] bit_length(input logic [ACC_BITS-1:0] value);
     logic [63:0] rest;
     logic [5:0]  position;
@@ -151,10 +155,44 @@
   always_ff @(posedge clk) begin
     if (gamma_commit | beta_start) begin
       gamma <= gamma_new;
+    end
+  end
+
+  // A committed exp_s lies between -30 and -1, so 0 marks a gamma not yet committed.
+  always_ff @(posedge clk) begin
+    if (core_rst | run_clear) begin
+      exp_s <= '0;
+    end else if (gamma_commit | beta_start) begin
       exp_s <= exp_s_new;
     end
   end
 
+  // CONVERGENCE
+  // The leading one of gamma is found in 8-bit groups, all side by side, so that floor(log2 gamma)
+  // settles in a few gate levels: the response word takes it in the cycle after a commit.
+  logic [5:0] gamma_groups;
+  logic [2:0] gamma_offsets [6];
+  logic [5:0] gamma_position;
+
+  always_comb begin
+    for (int group = 0; group < 6; group++) begin
+      gamma_groups[group] = |gamma[8*group +: 8];
+      gamma_offsets[group] = '0;
+      for (int offset = 0; offset < 8; offset++) begin
+        if (gamma[8*group + offset])
+          gamma_offsets[group] = 3'(offset);
+      end
+    end
+    gamma_position = '0;
+    for (int group = 0; group < 6; group++) begin
+      if (gamma_groups[group])
+        gamma_position = {3'(group), gamma_offsets[group]};
+    end
+  end
+
+  assign gamma_held = (exp_s != '0) & ~run_clear;
+  assign gamma_log2 = (gamma_groups == '0) ? GAMMA_ZERO : 8'(gamma_position) + 8'({exp_s[EXP_BITS-2:0], 1'b0});
+
   // S NORMALISATION
   logic [ACC_BITS-1:0] acc_mask;
   logic [ACC_BITS-1:0] acc_or;
diff -ruN a/rtl/dpd_sequencer.sv b/rtl/dpd_sequencer.sv
--- a/rtl/dpd_sequencer.sv	2026-12-24 16:26:17.059478516 +0000
+++ b/rtl/dpd_sequencer.sv	2026-12-24 17:32:12.597809548 +0000
@@ -13,6 +13,7 @@
   input  logic [7:0]  cfg_iterations,
   output logic        busy,
   output logic [7:0]  iterations_done,
+  output logic        gamma_ahead,
   output logic        coef_window,
   output logic [15:0] iteration_cycles_max,
   output logic [7:0]  forward_latency,
@@ -372,6 +373,9 @@
     end
   end
 
+  // An iteration's gamma is in the scalar unit from tail cycle TAIL_GAMMA + 2, its count from TAIL_X_DONE + 1.
+  assign gamma_ahead = tail_iteration & (tail_cycle >= 7'(TAIL_GAMMA + 2)) & (tail_cycle <= 7'(TAIL_X_DONE));
+
   // ITERATION TIME
   // An iteration is counted from the previous coefficient update, or from the first forward
   // pass, to its own coefficient update.
diff -ruN a/rtl/wacke_dpd.sv b/rtl/wacke_dpd.sv
--- a/rtl/wacke_dpd.sv	2026-12-24 16:26:17.059710309 +0000
+++ b/rtl/wacke_dpd.sv	2026-12-24 17:32:12.599124046 +0000
@@ -92,6 +92,9 @@
   logic [7:0]                 iterations_done;
   logic [15:0]                iteration_cycles_max;
   logic [7:0]                 forward_latency;
+  logic                       gamma_ahead;
+  logic                       gamma_held;
+  logic [7:0]                 gamma_log2;
   logic                       swap;
   logic                       capture_set;
   logic [1:0]                 set_complete;
@@ -129,6 +132,9 @@
     .iterations_done      (iterations_done),
     .iteration_cycles_max (iteration_cycles_max),
     .forward_latency      (forward_latency),
+    .gamma_ahead          (gamma_ahead),
+    .gamma_held           (gamma_held),
+    .gamma_log2           (gamma_log2),
     .flag_saturation      (saturation_pulse & pass_enable_q),
     .flag_range           (range_pulse & pass_enable_q),
     .flag_zero            (zero_pulse & pass_enable_q),
@@ -264,6 +270,7 @@
     .coef_window          (coef_window),
     .iteration_cycles_max (iteration_cycles_max),
     .forward_latency      (forward_latency),
+    .gamma_ahead          (gamma_ahead),
     .ref_ce               (ref_ce),
     .ref_addr             (ref_addr),
     .ref_last             (ref_last),
@@ -512,7 +519,9 @@
     .shift_s                 (shift_s),
     .shift_p                 (shift_p),
     .flag_range              (range_pulse),
-    .flag_zero               (zero_pulse)
+    .flag_zero               (zero_pulse),
+    .gamma_held              (gamma_held),
+    .gamma_log2              (gamma_log2)
   );
 
   // VECTOR UNIT
