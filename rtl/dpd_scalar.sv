// Dot products, block exponents, shift clamps and the divider.
module dpd_scalar
  import dpd_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                      clk,
  input  logic                      core_rst,

  // SEQUENCER
  input  logic                      run_clear,
  input  logic                      forward_init,
  input  logic                      qq_clear,
  input  logic                      alpha_start,
  input  logic                      beta_start,
  input  logic                      gamma_clear,
  input  logic                      gamma_commit,
  input  logic                      acc_normalise,
  input  logic                      direction_init,
  input  logic                      direction_clear,
  input  logic                      direction_normalise,
  input  logic                      written_clear,
  input  logic                      qsh_compute,

  // ARRAY
  input  logic [ACC_BITS-1:0]       fwd_sum,
  input  logic                      fwd_valid,
  input  logic [ACC_BITS*LANES-1:0] acc,

  // VECTOR UNIT
  input  logic [39:0]               square,
  input  logic                      square_valid,
  input  logic [40:0]               direction,
  input  logic                      direction_valid,
  input  logic [19:0]               direction_written,
  input  logic                      direction_written_valid,

  output logic [24:0]               rounded,
  output logic                      rounded_valid,
  output logic [19:0]               step,
  output logic [SHIFT_BITS-1:0]     shift_r,
  output logic [SHIFT_BITS-1:0]     shift_x,
  output logic [SHIFT_BITS-1:0]     shift_b,
  output logic [SHIFT_BITS-1:0]     shift_s,
  output logic [SHIFT_BITS-1:0]     shift_p,
  output logic                      flag_range,
  output logic                      flag_zero
);

  localparam int WIDE = EXP_BITS + 2;

  function automatic logic [SHIFT_BITS-1:0] bit_length(input logic [ACC_BITS-1:0] value);
    logic [63:0] rest;
    logic [5:0]  position;
    rest = 64'(value);
    position = '0;
    for (int level = 5; level >= 0; level--) begin
      if ((rest >> (1 << level)) != '0) begin
        position[level] = 1'b1;
        rest = rest >> (1 << level);
      end
    end
    return (rest == '0) ? '0 : SHIFT_BITS'(position) + SHIFT_BITS'(1);
  endfunction

  function automatic logic [SHIFT_BITS-1:0] excess(input logic [SHIFT_BITS-1:0] length);
    return (length > SHIFT_BITS'(19)) ? length - SHIFT_BITS'(19) : '0;
  endfunction

  // FORWARD ROUNDING
  // Q = rne(V, QSH) in an iteration, and rne(V, 16) for b - A x0 at initialisation.
  logic [4:0]                 qsh;
  logic [4:0]                 forward_shift;
  logic signed [ACC_BITS-1:0] forward_value;
  logic [24:0]                forward_shifted_next;
  logic [ACC_BITS-1:0]        forward_mask;
  logic                       forward_half;
  logic                       forward_sticky;
  logic [24:0]                forward_shifted;
  logic                       forward_up;
  logic                       forward_valid;

  assign forward_value = fwd_sum;
  assign forward_shifted_next = 25'(forward_value >>> forward_shift);
  assign forward_mask = (ACC_BITS'(1) << forward_shift) - ACC_BITS'(1);
  assign forward_half = (forward_shift != '0) & ((fwd_sum & ~(forward_mask >> 1) & forward_mask) != '0);
  assign forward_sticky = (fwd_sum & (forward_mask >> 1)) != '0;

  always_ff @(posedge clk) begin
    forward_shift <= forward_init ? 5'd16 : qsh;
    forward_shifted <= forward_shifted_next;
    forward_up <= forward_half & (forward_sticky | forward_shifted_next[0]);
    rounded <= forward_shifted + 25'(forward_up);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      forward_valid <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      forward_valid <= fwd_valid;
      rounded_valid <= forward_valid;
    end
  end

  // PRODUCT NORM
  logic [31:0] q_square;
  logic [1:0]  q_square_valid;
  logic [ACC_BITS-1:0] qq;

  dpd_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_squarer (
    .clk     (clk),
    .a       (rounded[15:0]),
    .b       (rounded[15:0]),
    .product (q_square)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      q_square_valid <= '0;
    end else begin
      q_square_valid <= {q_square_valid[0], rounded_valid & ~forward_init};
    end
  end

  always_ff @(posedge clk) begin
    if (qq_clear) begin
      qq <= '0;
    end else if (q_square_valid[1]) begin
      qq <= qq + ACC_BITS'(q_square);
    end
  end

  // GAMMA
  logic [ACC_BITS-1:0] gamma;
  logic [ACC_BITS-1:0] gamma_new;
  logic [EXP_BITS-1:0] exp_s;
  logic [EXP_BITS-1:0] exp_s_new;

  always_ff @(posedge clk) begin
    if (gamma_clear) begin
      gamma_new <= '0;
    end else if (square_valid) begin
      gamma_new <= gamma_new + ACC_BITS'(square);
    end
  end

  always_ff @(posedge clk) begin
    if (gamma_commit | beta_start) begin
      gamma <= gamma_new;
      exp_s <= exp_s_new;
    end
  end

  // S NORMALISATION
  logic [ACC_BITS-1:0] acc_mask;
  logic [ACC_BITS-1:0] acc_or;
  logic                acc_or_valid;

  always_comb begin
    acc_mask = '0;
    for (int k = 0; k < LANES; k++) begin
      acc_mask = acc_mask | (acc[ACC_BITS*k +: ACC_BITS] ^ {ACC_BITS{acc[ACC_BITS*k + ACC_BITS - 1]}});
    end
  end

  always_ff @(posedge clk) begin
    acc_or <= acc_mask;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      acc_or_valid <= 1'b0;
    end else begin
      acc_or_valid <= acc_normalise;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_or_valid) begin
      shift_s <= excess(bit_length(acc_or));
      exp_s_new <= EXP_BITS'(excess(bit_length(acc_or))) - EXP_BITS'(30);
    end
  end

  // P NORMALISATION
  logic [40:0]         direction_or;
  logic [EXP_BITS-1:0] exp_p;
  logic                direction_exponent;

  always_ff @(posedge clk) begin
    if (direction_clear) begin
      direction_or <= '0;
    end else if (direction_valid) begin
      direction_or <= direction_or | (direction ^ {41{direction[40]}});
    end
  end

  always_ff @(posedge clk) begin
    if (direction_init) begin
      shift_p <= '0;
    end else if (direction_normalise) begin
      shift_p <= excess(bit_length(ACC_BITS'(direction_or)));
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      direction_exponent <= 1'b0;
    end else begin
      direction_exponent <= direction_normalise;
    end
  end

  always_ff @(posedge clk) begin
    if (direction_init) begin
      exp_p <= exp_s_new;
    end else if (direction_exponent) begin
      exp_p <= exp_s - EXP_BITS'(8) + EXP_BITS'(shift_p);
    end
  end

  // PRODUCT SHIFT
  // The sum of |P_k| is kept in carry-save form and resolved in the cycle before QSH is taken.
  logic [23:0]         written_sum;
  logic [23:0]         written_carry;
  logic [23:0]         written_term;
  logic [23:0]         written_total;
  logic [EXP_BITS-1:0] exp_q;
  logic                written_sign;
  logic                qsh_pending;

  assign written_sign = direction_written[19];
  assign written_term = 24'(direction_written ^ {20{written_sign}});

  // The magnitude is the inverted value plus the sign, which enters through the free carry bit.
  always_ff @(posedge clk) begin
    if (written_clear) begin
      written_sum <= '0;
      written_carry <= '0;
    end else if (direction_written_valid) begin
      written_sum <= written_sum ^ written_carry ^ written_term;
      written_carry <= {(written_sum[22:0] & written_carry[22:0]) | (written_sum[22:0] & written_term[22:0]) | (written_carry[22:0] & written_term[22:0]), written_sign};
    end
  end

  always_ff @(posedge clk) begin
    written_total <= written_sum + written_carry;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      qsh_pending <= 1'b0;
    end else begin
      qsh_pending <= qsh_compute;
    end
  end

  always_ff @(posedge clk) begin
    if (qsh_pending) begin
      qsh <= 5'(bit_length(ACC_BITS'(written_total)));
      exp_q <= exp_p - EXP_BITS'(15) + EXP_BITS'(bit_length(ACC_BITS'(written_total)));
    end
  end

  // DIVIDER
  logic                divide_beta;
  logic [ACC_BITS-1:0] numerator;
  logic [ACC_BITS-1:0] denominator;
  logic [EXP_BITS-1:0] exp_numerator;
  logic [EXP_BITS-1:0] exp_denominator;
  logic [EXP_BITS-1:0] exponent;
  logic                exponent_valid;
  logic                nonzero;

  assign numerator = beta_start ? gamma_new : gamma;
  assign denominator = beta_start ? gamma : qq;
  assign exp_numerator = beta_start ? {exp_s_new[EXP_BITS-2:0], 1'b0} : {exp_s[EXP_BITS-2:0], 1'b0};
  assign exp_denominator = beta_start ? {exp_s[EXP_BITS-2:0], 1'b0} : {exp_q[EXP_BITS-2:0], 1'b0};

  dpd_divider u_divider (
    .clk             (clk),
    .core_rst        (core_rst),
    .clear           (run_clear),
    .start           (alpha_start | beta_start),
    .numerator       (numerator),
    .denominator     (denominator),
    .exp_numerator   (exp_numerator),
    .exp_denominator (exp_denominator),
    .exponent        (exponent),
    .exponent_valid  (exponent_valid),
    .nonzero         (nonzero),
    .zero_divisor    (flag_zero),
    .quotient        (step)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      divide_beta <= 1'b0;
    end else if (alpha_start | beta_start) begin
      divide_beta <= beta_start;
    end
  end

  // SHIFT CLAMPS
  // A negative shift is clamped to 0 and flagged, and one above 47 is clamped to 47.
  function automatic logic [SHIFT_BITS-1:0] clamp(input logic [WIDE-1:0] shift);
    if (shift[WIDE-1]) begin
      return '0;
    end else if (shift > WIDE'(47)) begin
      return SHIFT_BITS'(47);
    end else begin
      return shift[SHIFT_BITS-1:0];
    end
  endfunction

  logic [WIDE-1:0] scalar_exp;
  logic [WIDE-1:0] residual_shift;
  logic [WIDE-1:0] coefficient_shift;
  logic [WIDE-1:0] direction_shift;

  assign scalar_exp = WIDE'(signed'(exponent));
  assign residual_shift = WIDE'(0) - scalar_exp - WIDE'(signed'(exp_q)) - WIDE'(15);
  assign coefficient_shift = WIDE'(0) - scalar_exp - WIDE'(signed'(exp_p)) - WIDE'(16);
  assign direction_shift = WIDE'(0) - scalar_exp - WIDE'(signed'(exp_p)) + WIDE'(signed'(exp_s)) - WIDE'(8);

  always_ff @(posedge clk) begin
    if (core_rst | run_clear) begin
      shift_r <= '0;
      shift_x <= '0;
      shift_b <= '0;
    end else if (exponent_valid & ~divide_beta) begin
      shift_r <= clamp(residual_shift);
      shift_x <= clamp(coefficient_shift);
    end else if (exponent_valid & divide_beta) begin
      shift_b <= clamp(direction_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      flag_range <= 1'b0;
    end else if (exponent_valid & nonzero) begin
      flag_range <= divide_beta ? direction_shift[WIDE-1] : residual_shift[WIDE-1] | coefficient_shift[WIDE-1];
    end else begin
      flag_range <= 1'b0;
    end
  end

endmodule
