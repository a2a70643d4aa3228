// Multiply lane with its own clock gate and adjoint accumulator.
module dpd_lane
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        gate_enable,
  input  logic        scan_en,
  input  logic        mode_adjoint,
  input  logic        phi_valid,
  input  logic [15:0] phi,
  input  logic [19:0] operand,
  input  logic [15:0] resid,
  input  logic        acc_clear,
  output logic [35:0] product,
  output logic [47:0] acc
);

  localparam int ROWS = 9;
  localparam int WIDTH = 48;
  localparam int DIGITS = 8;

  // Sign bits of the Booth rows are inverted, and this constant restores them.
  // The sum of the rows is then the product modulo 2^48, ready for the accumulator.
  function automatic logic [WIDTH-1:0] booth_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (WIDTH'(1) << (20 + 2 * j));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = booth_correction();

  // CLOCK GATE
  logic lane_clk;

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // BOOTH PARTIAL PRODUCTS
  logic [19:0]                 multiplicand;
  logic [16:0]                 recode;
  logic [WIDTH-1:0]            negatives;
  logic [ROWS-1:0][WIDTH-1:0]  rows;

  assign multiplicand = mode_adjoint ? {{4{resid[15]}}, resid} : operand;
  assign recode = {phi, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic [20:0] magnitude;
    logic [20:0] term;

    assign bits = recode[2 * j +: 3];
    assign one = bits[0] ^ bits[1];
    assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign magnitude = ({21{one}} & {multiplicand[19], multiplicand}) | ({21{two}} & {multiplicand, 1'b0});
    assign term = magnitude ^ {21{bits[2]}};
    assign negatives[2 * j] = bits[2];
    assign negatives[2 * j + 1] = 1'b0;
    assign rows[j] = WIDTH'({~term[20], term[19:0]}) << (2 * j);
  end

  assign negatives[WIDTH-1:2 * DIGITS] = '0;
  assign rows[DIGITS] = CORRECTION | negatives;

  // CARRY-SAVE REDUCTION
  dpd_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS)
  ) u_reduce ();

  assign u_reduce.rows = rows;

  // MULTIPLY STAGE
  logic [WIDTH-1:0] sum_1;
  logic [WIDTH-1:0] carry_1;
  logic             accumulate_1;

  always_ff @(posedge lane_clk) begin
    sum_1 <= u_reduce.sum;
    carry_1 <= u_reduce.carry;
  end

  always_ff @(posedge lane_clk) begin
    if (core_rst) begin
      accumulate_1 <= 1'b0;
    end else begin
      accumulate_1 <= phi_valid & mode_adjoint;
    end
  end

  // ADD STAGE
  // One adder serves both passes. The accumulator enters only for an adjoint sample,
  // so in the forward pass the adder returns the bare product.
  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] merged_sum;
  logic [WIDTH-1:0] merged_carry;
  logic [WIDTH-1:0] merged_majority;
  logic [WIDTH-1:0] total;

  assign base = acc & {WIDTH{accumulate_1}};
  assign merged_sum = base ^ sum_1 ^ carry_1;
  assign merged_majority = (base & sum_1) | (base & carry_1) | (sum_1 & carry_1);
  assign merged_carry = {merged_majority[WIDTH-2:0], 1'b0};
  assign total = fast_add(merged_sum, merged_carry);

  always_ff @(posedge lane_clk) begin
    product <= total[35:0];
  end

  always_ff @(posedge lane_clk) begin
    if (acc_clear) begin
      acc <= '0;
    end else if (accumulate_1) begin
      acc <= total;
    end
  end

endmodule
