// Coefficient, direction and gradient vectors with the residual and shared multipliers.
module dpd_vector
  import dpd_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                         clk,
  input  logic                         free_clk,
  input  logic                         core_rst,
  input  logic                         vector_enable,
  input  logic                         scan_en,

  // COEFFICIENT PORT
  input  logic                         coef_write,
  input  logic [3:0]                   coef_index,
  input  logic [VECTOR_BITS-1:0]       coef_data,
  output logic [VECTOR_BITS*LANES-1:0] coef_x,

  // ARRAY
  output logic [VECTOR_BITS*LANES-1:0] operand,
  output logic [SAMPLE_BITS-1:0]       resid,
  input  logic [ACC_BITS*LANES-1:0]    acc,

  // MACRO DATA
  input  logic [127:0]                 ref_rdata,
  input  logic                         ref_load,
  input  logic [127:0]                 residual_rdata,
  input  logic                         residual_load,
  input  logic [127:0]                 product_rdata,
  input  logic                         product_load,
  output logic [127:0]                 write_data,

  // SCALAR UNIT
  input  logic [24:0]                  rounded,
  input  logic                         rounded_valid,
  input  logic                         forward_init,
  input  logic [VECTOR_BITS-1:0]       step,
  input  logic [SHIFT_BITS-1:0]        shift_r,
  input  logic [SHIFT_BITS-1:0]        shift_x,
  input  logic [SHIFT_BITS-1:0]        shift_b,
  input  logic [SHIFT_BITS-1:0]        shift_s,
  input  logic [SHIFT_BITS-1:0]        shift_p,
  output logic [39:0]                  square,
  output logic                         square_valid,
  output logic [40:0]                  direction,
  output logic                         direction_valid,
  output logic [VECTOR_BITS-1:0]       direction_written,
  output logic                         direction_written_valid,

  // SEQUENCER
  input  logic                         run_start,
  input  logic                         round_issue,
  input  logic [3:0]                   round_lane,
  input  logic                         round_init,
  input  logic                         update_issue,
  input  logic [1:0]                   update_kind,
  input  logic [3:0]                   update_lane,

  output logic                         flag_saturation
);

  localparam logic [1:0] KIND_SQUARE = 2'd0;
  localparam logic [1:0] KIND_X = 2'd1;
  localparam logic [1:0] KIND_P_FIRST = 2'd2;
  localparam logic [1:0] KIND_P_SECOND = 2'd3;

  localparam logic [VECTOR_BITS-1:0] VECTOR_MAX = {1'b0, {(VECTOR_BITS-1){1'b1}}};
  localparam logic [VECTOR_BITS-1:0] VECTOR_MIN = {1'b1, {(VECTOR_BITS-1){1'b0}}};
  localparam logic [SAMPLE_BITS-1:0] SAMPLE_MAX = {1'b0, {(SAMPLE_BITS-1){1'b1}}};
  localparam logic [SAMPLE_BITS-1:0] SAMPLE_MIN = {1'b1, {(SAMPLE_BITS-1){1'b0}}};

  // VECTORS
  logic [VECTOR_BITS-1:0] x_vector [LANES];
  logic [VECTOR_BITS-1:0] p_vector [LANES];
  logic [VECTOR_BITS-1:0] s_vector [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_view
    assign coef_x[VECTOR_BITS*k +: VECTOR_BITS] = x_vector[k];
    assign operand[VECTOR_BITS*k +: VECTOR_BITS] = p_vector[k];
  end

  // WORD HOLDS
  // Each hold shifts one sample down per cycle, so sample 0 of a word is at the bottom first.
  logic [127:0] ref_hold;
  logic [127:0] residual_hold;
  logic [127:0] product_hold;
  logic [3:0]   residual_left;
  logic         residual_live;

  always_ff @(posedge clk) begin
    ref_hold <= ref_load ? ref_rdata : {16'd0, ref_hold[127:16]};
    residual_hold <= residual_load ? residual_rdata : {16'd0, residual_hold[127:16]};
    product_hold <= product_load ? product_rdata : {16'd0, product_hold[127:16]};
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      residual_left <= '0;
    end else if (residual_load) begin
      residual_left <= 4'd8;
    end else if (residual_left != '0) begin
      residual_left <= residual_left - 4'd1;
    end
  end

  assign residual_live = residual_left != '0;

  // RESIDUAL UPDATE
  // R' = sat16(R - rne(A_m Q, SR)). The residual word is read three cycles after the product
  // word, so that its sample reaches the bottom of the hold in the subtract stage. The shifted
  // product is clamped to 18 bits first, which keeps every saturated result and shortens the
  // subtract.
  logic [35:0]        residual_product;
  logic signed [35:0] residual_signed;
  logic [35:0]        residual_shifted_next;
  logic [35:0]        residual_mask;
  logic               residual_half;
  logic               residual_sticky;
  logic               residual_large;
  logic [17:0]        residual_shifted;
  logic               residual_up;
  logic [18:0]        residual_difference;
  logic               residual_clip;
  logic [SAMPLE_BITS-1:0] residual_new;
  logic [SAMPLE_BITS-1:0] update;

  dpd_multiplier #(
    .A_WIDTH (VECTOR_BITS),
    .B_WIDTH (SAMPLE_BITS)
  ) u_residual_multiplier (
    .clk     (clk),
    .a       (step),
    .b       (product_hold[15:0]),
    .product (residual_product)
  );

  assign residual_signed = residual_product;
  assign residual_shifted_next = residual_signed >>> shift_r;
  assign residual_mask = (36'd1 << shift_r) - 36'd1;
  assign residual_half = (residual_product & ~(residual_mask >> 1) & residual_mask) != '0;
  assign residual_sticky = (residual_product & (residual_mask >> 1)) != '0;
  assign residual_large = residual_shifted_next[35:17] != {19{residual_shifted_next[35]}};

  always_ff @(posedge clk) begin
    if (residual_large) begin
      residual_shifted <= {residual_shifted_next[35], {17{~residual_shifted_next[35]}}};
    end else begin
      residual_shifted <= residual_shifted_next[17:0];
    end
    residual_up <= residual_half & (residual_sticky | residual_shifted_next[0]);
  end

  assign residual_difference = {{3{residual_hold[15]}}, residual_hold[15:0]} + ~{residual_shifted[17], residual_shifted} + {18'd0, ~residual_up};
  assign residual_clip = residual_difference[18:15] != {4{residual_difference[18]}};

  always_comb begin
    if (~residual_clip) begin
      residual_new = residual_difference[15:0];
    end else if (residual_difference[18]) begin
      residual_new = SAMPLE_MIN;
    end else begin
      residual_new = SAMPLE_MAX;
    end
  end

  always_ff @(posedge clk) begin
    update <= residual_new;
    resid <= update;
  end

  // FORWARD RESULT
  // At initialisation R0 = sat16(B - rne(V, 16)), otherwise Q passes as it is.
  logic [25:0]            initial_difference;
  logic                   initial_clip;
  logic [SAMPLE_BITS-1:0] initial_residual;
  logic [SAMPLE_BITS-1:0] forward_value;

  assign initial_difference = {{10{ref_hold[15]}}, ref_hold[15:0]} - {rounded[24], rounded};
  assign initial_clip = initial_difference[25:15] != {11{initial_difference[25]}};

  always_comb begin
    if (~initial_clip) begin
      initial_residual = initial_difference[15:0];
    end else if (initial_difference[25]) begin
      initial_residual = SAMPLE_MIN;
    end else begin
      initial_residual = SAMPLE_MAX;
    end
  end

  assign forward_value = forward_init ? initial_residual : rounded[15:0];

  // WRITE PACK
  always_ff @(posedge clk) begin
    write_data <= {rounded_valid ? forward_value : update, write_data[127:16]};
  end

  // S ROUNDING
  // S_k = sat20(rne(ACC_k, SH_s)), one lane per cycle.
  logic [ACC_BITS-1:0]        round_acc;
  logic [1:0]                 round_valid;
  logic [3:0]                 round_lane_q [2];
  logic [1:0]                 round_init_q;
  logic signed [ACC_BITS-1:0] round_signed;
  logic [VECTOR_BITS-1:0]     round_shifted_next;
  logic [ACC_BITS-1:0]        round_mask;
  logic                       round_half;
  logic                       round_sticky;
  logic [VECTOR_BITS-1:0]     round_shifted;
  logic                       round_up;
  logic [VECTOR_BITS:0]       round_sum;
  logic [VECTOR_BITS-1:0]     s_new;

  always_ff @(posedge clk) begin
    round_acc <= '0;
    for (int k = 0; k < LANES; k++) begin
      if (round_lane == 4'(k)) begin
        round_acc <= acc[ACC_BITS*k +: ACC_BITS];
      end
    end
  end

  assign round_signed = round_acc;
  assign round_shifted_next = VECTOR_BITS'(round_signed >>> shift_s);
  assign round_mask = (ACC_BITS'(1) << shift_s) - ACC_BITS'(1);
  assign round_half = (round_acc & ~(round_mask >> 1) & round_mask) != '0;
  assign round_sticky = (round_acc & (round_mask >> 1)) != '0;

  always_ff @(posedge clk) begin
    round_shifted <= round_shifted_next;
    round_up <= round_half & (round_sticky | round_shifted_next[0]);
    round_lane_q[0] <= round_lane;
    round_lane_q[1] <= round_lane_q[0];
    round_init_q <= {round_init_q[0], round_init};
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      round_valid <= '0;
    end else begin
      round_valid <= {round_valid[0], round_issue};
    end
  end

  // Only a rounding carry into 2^19 can leave the range here.
  assign round_sum = {round_shifted[VECTOR_BITS-1], round_shifted} + (VECTOR_BITS+1)'(round_up);
  assign s_new = (round_sum[VECTOR_BITS] != round_sum[VECTOR_BITS-1]) ? VECTOR_MAX : round_sum[VECTOR_BITS-1:0];

  // SHARED MULTIPLIER
  // Squares of S, then alpha p_k for the coefficients, then beta p_k twice for the direction.
  logic [VECTOR_BITS-1:0] p_selected;
  logic [VECTOR_BITS-1:0] operand_a;
  logic [VECTOR_BITS-1:0] operand_b;
  logic [39:0]            product;
  logic [5:0]             stage_valid;
  logic [1:0]             stage_kind [6];
  logic [3:0]             stage_lane [6];
  logic                   square_load;

  assign square_load = round_valid[1];

  always_comb begin
    p_selected = '0;
    for (int k = 0; k < LANES; k++) begin
      if (update_lane == 4'(k)) begin
        p_selected = p_vector[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= square_load ? s_new : step;
    operand_b <= square_load ? s_new : p_selected;
  end

  dpd_multiplier #(
    .A_WIDTH (VECTOR_BITS),
    .B_WIDTH (VECTOR_BITS)
  ) u_shared_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], square_load | update_issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_kind[0] <= square_load ? KIND_SQUARE : update_kind;
    stage_lane[0] <= update_lane;
    for (int i = 1; i < 6; i++) begin
      stage_kind[i] <= stage_kind[i-1];
      stage_lane[i] <= stage_lane[i-1];
    end
  end

  assign square = product;
  assign square_valid = stage_valid[2] & (stage_kind[2] == KIND_SQUARE);

  // STEP SHIFT
  logic [SHIFT_BITS-1:0]  update_shift;
  logic signed [39:0]     product_signed;
  logic [39:0]            update_shifted_next;
  logic [39:0]            update_mask;
  logic                   update_half;
  logic                   update_sticky;
  logic [VECTOR_BITS-1:0] x_selected;
  logic [VECTOR_BITS-1:0] s_selected;
  logic [39:0]            update_shifted;
  logic                   update_up;
  logic [40:0]            update_addend;

  assign update_shift = (stage_kind[2] == KIND_X) ? shift_x : shift_b;
  assign product_signed = product;
  assign update_shifted_next = product_signed >>> update_shift;
  assign update_mask = (40'd1 << update_shift) - 40'd1;
  assign update_half = (product & ~(update_mask >> 1) & update_mask) != '0;
  assign update_sticky = (product & (update_mask >> 1)) != '0;

  always_comb begin
    x_selected = '0;
    s_selected = '0;
    for (int k = 0; k < LANES; k++) begin
      if (stage_lane[2] == 4'(k)) begin
        x_selected = x_vector[k];
        s_selected = s_vector[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    update_shifted <= update_shifted_next;
    update_up <= update_half & (update_sticky | update_shifted_next[0]);
    update_addend <= (stage_kind[2] == KIND_X) ? {{21{x_selected[VECTOR_BITS-1]}}, x_selected} : {{13{s_selected[VECTOR_BITS-1]}}, s_selected, 8'd0};
  end

  // COEFFICIENT UPDATE AND DIRECTION SUM
  // W_k + rne(A_m P_k, SX), or Y_k = S_k 2^8 + rne(B_m P_k, SB).
  logic [40:0]            update_sum;
  logic                   x_write;
  logic                   x_clip;
  logic [VECTOR_BITS-1:0] x_new;

  assign update_sum = update_addend + {update_shifted[39], update_shifted} + 41'(update_up);
  assign x_write = stage_valid[3] & (stage_kind[3] == KIND_X);
  assign x_clip = update_sum[40:19] != {22{update_sum[40]}};

  always_comb begin
    if (~x_clip) begin
      x_new = update_sum[VECTOR_BITS-1:0];
    end else if (update_sum[40]) begin
      x_new = VECTOR_MIN;
    end else begin
      x_new = VECTOR_MAX;
    end
  end

  always_ff @(posedge clk) begin
    direction <= update_sum;
  end

  assign direction_valid = stage_valid[4] & (stage_kind[4] == KIND_P_FIRST);

  // DIRECTION ROUNDING
  // P_k = sat20(rne(Y_k, SH_p)) in the second pass over the lanes.
  logic signed [40:0]     direction_signed;
  logic [VECTOR_BITS-1:0] direction_shifted_next;
  logic [40:0]            direction_mask;
  logic                   direction_half;
  logic                   direction_sticky;
  logic [VECTOR_BITS-1:0] direction_shifted;
  logic                   direction_up;
  logic [VECTOR_BITS:0]   direction_sum;
  logic [VECTOR_BITS-1:0] p_new;
  logic                   p_write;

  assign direction_signed = direction;
  assign direction_shifted_next = VECTOR_BITS'(direction_signed >>> shift_p);
  assign direction_mask = (41'd1 << shift_p) - 41'd1;
  assign direction_half = (direction & ~(direction_mask >> 1) & direction_mask) != '0;
  assign direction_sticky = (direction & (direction_mask >> 1)) != '0;

  always_ff @(posedge clk) begin
    direction_shifted <= direction_shifted_next;
    direction_up <= direction_half & (direction_sticky | direction_shifted_next[0]);
  end

  assign direction_sum = {direction_shifted[VECTOR_BITS-1], direction_shifted} + (VECTOR_BITS+1)'(direction_up);
  assign p_new = (direction_sum[VECTOR_BITS] != direction_sum[VECTOR_BITS-1]) ? VECTOR_MAX : direction_sum[VECTOR_BITS-1:0];
  assign p_write = stage_valid[5] & (stage_kind[5] == KIND_P_SECOND);

  always_ff @(posedge clk) begin
    direction_written <= square_load ? s_new : p_new;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      direction_written_valid <= 1'b0;
    end else begin
      direction_written_valid <= (square_load & round_init_q[1]) | p_write;
    end
  end

  // VECTOR REGISTERS
  // Each vector has its own gate on the free clock, open only in a cycle that may write it.
  // Every enable is ANDed with vector_enable, so the pass enable still freezes the engine's
  // writes. Writes from the packet port are accepted only while the engine is idle, so no
  // update from the pipelines below can meet one.
  logic                   p_from_round;
  logic [3:0]             p_lane;
  logic [VECTOR_BITS-1:0] p_value;
  logic                   x_enable;
  logic                   p_enable;
  logic                   s_enable;
  logic                   x_clk;
  logic                   p_clk;
  logic                   s_clk;

  assign p_from_round = square_load & round_init_q[1];
  assign p_lane = square_load ? round_lane_q[1] : stage_lane[5];
  assign p_value = square_load ? s_new : p_new;

  // Gate enables
  assign x_enable = vector_enable & (core_rst | coef_write | x_write);
  assign p_enable = vector_enable & (run_start | p_from_round | p_write);
  assign s_enable = vector_enable & square_load;

  dpd_clock_gate u_x_gate (
    .clk         (free_clk),
    .enable      (x_enable),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  dpd_clock_gate u_p_gate (
    .clk         (free_clk),
    .enable      (p_enable),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  dpd_clock_gate u_s_gate (
    .clk         (free_clk),
    .enable      (s_enable),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    always_ff @(posedge x_clk) begin
      if (core_rst) begin
        x_vector[k] <= '0;
      end else if (coef_write & (coef_index == 4'(k))) begin
        x_vector[k] <= coef_data;
      end else if (x_write & (stage_lane[3] == 4'(k))) begin
        x_vector[k] <= x_new;
      end
    end

    always_ff @(posedge p_clk) begin
      if (run_start) begin
        p_vector[k] <= x_vector[k];
      end else if ((p_from_round | p_write) & (p_lane == 4'(k))) begin
        p_vector[k] <= p_value;
      end
    end

    always_ff @(posedge s_clk) begin
      if (square_load & (round_lane_q[1] == 4'(k))) begin
        s_vector[k] <= s_new;
      end
    end
  end

  // SATURATION
  always_ff @(posedge clk) begin
    if (core_rst) begin
      flag_saturation <= 1'b0;
    end else begin
      flag_saturation <= (rounded_valid & forward_init & initial_clip) | (residual_live & residual_clip) | (x_write & x_clip);
    end
  end

endmodule
