// Radix-2 restoring divider for the step and direction scalars.
module dpd_divider
  import dpd_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                clear,
  input  logic                start,
  input  logic [ACC_BITS-1:0] numerator,
  input  logic [ACC_BITS-1:0] denominator,
  input  logic [EXP_BITS-1:0] exp_numerator,
  input  logic [EXP_BITS-1:0] exp_denominator,
  output logic [EXP_BITS-1:0] exponent,       // valid two cycles after start
  output logic                exponent_valid,
  output logic                nonzero,
  output logic                zero_divisor,
  output logic [19:0]         quotient
);

  localparam int QUOTIENT_BITS = 20;
  localparam int LENGTH_BITS = $clog2(ACC_BITS + 1);

  function automatic logic [LENGTH_BITS-1:0] bit_length(input logic [ACC_BITS-1:0] value);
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
    return (rest == '0) ? '0 : LENGTH_BITS'(position) + LENGTH_BITS'(1);
  endfunction

  // NORMALISE
  // The bit lengths are taken in the start cycle and the operands are shifted in the next.
  logic [ACC_BITS-1:0]    numerator_q;
  logic [ACC_BITS-1:0]    denominator_q;
  logic [LENGTH_BITS-1:0] numerator_length;
  logic [LENGTH_BITS-1:0] denominator_length;
  logic [EXP_BITS-1:0]    exponent_base;
  logic                   normalising;

  always_ff @(posedge clk) begin
    if (start) begin
      numerator_q <= numerator;
      denominator_q <= denominator;
      numerator_length <= bit_length(numerator);
      denominator_length <= bit_length(denominator);
      exponent_base <= exp_numerator - exp_denominator - EXP_BITS'(18);
    end
  end

  // ITERATION
  logic [ACC_BITS:0]          remainder;
  logic [ACC_BITS-1:0]        divisor;
  logic [QUOTIENT_BITS-1:0]   bits;
  logic [4:0]                 count;
  logic                       active;
  logic                       rounding;
  logic [ACC_BITS+1:0]        difference;
  logic                       take;

  assign difference = {1'b0, remainder} - {2'b00, divisor};
  assign take = ~difference[ACC_BITS+1];

  always_ff @(posedge clk) begin
    if (normalising) begin
      remainder <= {1'b0, numerator_q << (LENGTH_BITS'(ACC_BITS) - numerator_length)};
      divisor <= denominator_q << (LENGTH_BITS'(ACC_BITS) - denominator_length);
    end else if (take) begin
      remainder <= {difference[ACC_BITS-1:0], 1'b0};
    end else begin
      remainder <= {remainder[ACC_BITS-1:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    bits <= {bits[QUOTIENT_BITS-2:0], take};
  end

  always_ff @(posedge clk) begin
    if (core_rst | clear) begin
      normalising <= 1'b0;
      active <= 1'b0;
      rounding <= 1'b0;
      count <= '0;
    end else if (start) begin
      normalising <= 1'b1;
    end else if (normalising) begin
      normalising <= 1'b0;
      active <= 1'b1;
      rounding <= 1'b0;
      count <= 5'(QUOTIENT_BITS - 1);
    end else if (active) begin
      count <= count - 5'd1;
      if (count == '0) begin
        active <= 1'b0;
        rounding <= 1'b1;
      end
    end else begin
      rounding <= 1'b0;
    end
  end

  // ROUND
  // The last remainder was shifted once more, which keeps it nonzero exactly when the
  // sticky bit is set.
  logic [18:0] truncated;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [19:0] rounded;

  assign truncated = bits[QUOTIENT_BITS-1:1];
  assign round_bit = bits[0];
  assign sticky = remainder != '0;
  assign round_up = round_bit & (sticky | truncated[0]);
  assign rounded = {1'b0, truncated} + 20'(round_up);

  always_ff @(posedge clk) begin
    if (core_rst | clear) begin
      quotient <= '0;
    end else if (rounding) begin
      if (~nonzero) begin
        quotient <= '0;
      end else if (rounded[19]) begin
        quotient <= 20'h7ffff;
      end else begin
        quotient <= rounded;
      end
    end
  end

  // EXPONENT AND SPECIAL CASES
  always_ff @(posedge clk) begin
    if (normalising) begin
      exponent <= EXP_BITS'(numerator_length) - EXP_BITS'(denominator_length) + exponent_base;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst | clear) begin
      exponent_valid <= 1'b0;
      nonzero <= 1'b0;
      zero_divisor <= 1'b0;
    end else begin
      exponent_valid <= normalising;
      if (normalising) begin
        nonzero <= (numerator_length != '0) & (denominator_length != '0);
      end
      zero_divisor <= normalising & (denominator_length == '0);
    end
  end

endmodule
