diff -ruN a/rtl/dpd_packet.sv b/rtl/dpd_packet.sv
--- a/rtl/dpd_packet.sv	2026-12-25 12:17:00.188184624 +0000
+++ b/rtl/dpd_packet.sv	2026-12-25 12:17:00.198417788 +0000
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
diff -ruN a/rtl/dpd_round_select.sv b/rtl/dpd_round_select.sv
--- a/rtl/dpd_round_select.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/dpd_round_select.sv	2026-12-25 14:06:42.199745152 +0000
@@ -0,0 +1,11 @@
+// Select between the nearest and the odd rounding of the forward value.
+module dpd_round_select (
+  input  logic        select,
+  input  logic [24:0] odd,
+  input  logic [24:0] nearest,
+  output logic [24:0] value
+);
+
+  assign value = select ? odd : nearest;
+
+endmodule
diff -ruN a/rtl/dpd_scalar.sv b/rtl/dpd_scalar.sv
--- a/rtl/dpd_scalar.sv	2026-12-25 12:17:00.188579894 +0000
+++ b/rtl/dpd_scalar.sv	2026-12-25 14:06:42.367171589 +0000
@@ -28,6 +28,7 @@
   input  logic [ACC_BITS*LANES-1:0] acc,
 
   // VECTOR UNIT
+  input  logic                      reference_odd,
   input  logic [39:0]               square,
   input  logic                      square_valid,
   input  logic [40:0]               direction,
@@ -44,11 +45,15 @@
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
@@ -68,7 +73,12 @@
   endfunction
 
   // FORWARD ROUNDING
-  // Q = rne(V, QSH) in an iteration, and rne(V, 16) for b - A x0 at initialisation.
+  // Q = rne(V, QSH) in an iteration. At initialisation Q = rne(V, 16), except that a tie goes to
+  // the neighbour with the parity of B, so that B - Q in the pack stage is rne(B 2^16 - V, 16).
+  // B arrives in the second stage, so the first stage hands the tie over in bit 24, which is a
+  // copy of the sign at initialisation because |V| < 2^39 there. The parity of B comes late from
+  // the reference macro, so it only selects the result, in a module of its own that synthesis
+  // keeps apart from the rounding adder.
   logic [4:0]                 qsh;
   logic [4:0]                 forward_shift;
   logic signed [ACC_BITS-1:0] forward_value;
@@ -79,18 +89,33 @@
   logic [24:0]                forward_shifted;
   logic                       forward_up;
   logic                       forward_valid;
+  logic                       forward_tie;
+  logic [24:0]                forward_base;
+  logic                       forward_odd_tie;
+  logic [24:0]                forward_rounded;
 
   assign forward_value = fwd_sum;
   assign forward_shifted_next = 25'(forward_value >>> forward_shift);
   assign forward_mask = (ACC_BITS'(1) << forward_shift) - ACC_BITS'(1);
   assign forward_half = (forward_shift != '0) & ((fwd_sum & ~(forward_mask >> 1) & forward_mask) != '0);
   assign forward_sticky = (fwd_sum & (forward_mask >> 1)) != '0;
+  assign forward_tie = fwd_sum[15] & (fwd_sum[14:0] == '0);
+
+  assign forward_base = forward_init ? {forward_shifted[23], forward_shifted[23:0]} : forward_shifted;
+  assign forward_odd_tie = forward_init & forward_shifted[24] & reference_odd;
+
+  dpd_round_select u_round_select (
+    .select  (forward_odd_tie),
+    .odd     (forward_base | 25'd1),
+    .nearest (forward_base + 25'(forward_up)),
+    .value   (forward_rounded)
+  );
 
   always_ff @(posedge clk) begin
     forward_shift <= forward_init ? 5'd16 : qsh;
-    forward_shifted <= forward_shifted_next;
+    forward_shifted <= {forward_init ? forward_tie : forward_shifted_next[24], forward_shifted_next[23:0]};
     forward_up <= forward_half & (forward_sticky | forward_shifted_next[0]);
-    rounded <= forward_shifted + 25'(forward_up);
+    rounded <= forward_rounded;
   end
 
   always_ff @(posedge clk) begin
@@ -151,10 +176,44 @@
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
--- a/rtl/dpd_sequencer.sv	2026-12-25 12:17:00.188651187 +0000
+++ b/rtl/dpd_sequencer.sv	2026-12-25 12:17:00.199757045 +0000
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
diff -ruN a/rtl/dpd_vector.sv b/rtl/dpd_vector.sv
--- a/rtl/dpd_vector.sv	2026-12-25 12:17:00.189181610 +0000
+++ b/rtl/dpd_vector.sv	2026-12-25 12:17:13.157230413 +0000
@@ -31,6 +31,7 @@
   output logic [127:0]                 write_data,
 
   // SCALAR UNIT
+  output logic                         reference_odd,
   input  logic [24:0]                  rounded,
   input  logic                         rounded_valid,
   input  logic                         forward_init,
@@ -105,6 +106,9 @@
 
   assign residual_live = residual_left != '0;
 
+  // Parity of the sample that meets the next rounded value
+  assign reference_odd = ref_load ? ref_rdata[0] : ref_hold[16];
+
   // RESIDUAL UPDATE
   // R' = sat16(R - rne(A_m Q, SR)). The residual word is read three cycles after the product
   // word, so that its sample reaches the bottom of the hold in the subtract stage. The shifted
@@ -169,7 +173,8 @@
   end
 
   // FORWARD RESULT
-  // At initialisation R0 = sat16(B - rne(V, 16)), otherwise Q passes as it is.
+  // At initialisation R0 = sat16(B - Q), where the rounding stage has broken a tie of V / 2^16
+  // towards the parity of B. In an iteration Q passes as it is.
   logic [25:0]            initial_difference;
   logic                   initial_clip;
   logic [SAMPLE_BITS-1:0] initial_residual;
diff -ruN a/rtl/wacke_dpd.sv b/rtl/wacke_dpd.sv
--- a/rtl/wacke_dpd.sv	2026-12-25 12:17:00.189352450 +0000
+++ b/rtl/wacke_dpd.sv	2026-12-25 12:17:15.488840138 +0000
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
@@ -463,6 +470,7 @@
   // SCALAR UNIT
   logic [24:0]            rounded;
   logic                   rounded_valid;
+  logic                   reference_odd;
   logic [VECTOR_BITS-1:0] step;
   logic [SHIFT_BITS-1:0]  shift_r;
   logic [SHIFT_BITS-1:0]  shift_x;
@@ -497,6 +505,7 @@
     .fwd_sum                 (fwd_sum),
     .fwd_valid               (fwd_valid),
     .acc                     (acc),
+    .reference_odd           (reference_odd),
     .square                  (square),
     .square_valid            (square_valid),
     .direction               (direction),
@@ -512,7 +521,9 @@
     .shift_s                 (shift_s),
     .shift_p                 (shift_p),
     .flag_range              (range_pulse),
-    .flag_zero               (zero_pulse)
+    .flag_zero               (zero_pulse),
+    .gamma_held              (gamma_held),
+    .gamma_log2              (gamma_log2)
   );
 
   // VECTOR UNIT
@@ -538,6 +549,7 @@
     .product_rdata           (product_rdata),
     .product_load            (product_load),
     .write_data              (write_data),
+    .reference_odd           (reference_odd),
     .rounded                 (rounded),
     .rounded_valid           (rounded_valid),
     .forward_init            (forward_init),
