// Multiply lane with its own clock gate and adjoint accumulator.
module dpd_lane (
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

  function automatic int rows_after(int rows, int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_for(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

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

  // Kogge-Stone carry tree, written out to keep the carry path logarithmic
  function automatic logic [WIDTH-1:0] fast_add(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b);
    logic [WIDTH-1:0] carry_generate;
    logic [WIDTH-1:0] carry_propagate;
    logic [WIDTH-1:0] next_generate;
    logic [WIDTH-1:0] next_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= span) begin
          next_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
          next_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
        end else begin
          next_generate[i] = carry_generate[i];
          next_propagate[i] = carry_propagate[i];
        end
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    return a ^ b ^ {carry_generate[WIDTH-2:0], 1'b0};
  endfunction

  localparam int LEVELS = levels_for(ROWS);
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
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(ROWS, l);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] in_row [COUNT];
    logic [WIDTH-1:0] out_row [COUNT - GROUPS];

    for (genvar r = 0; r < COUNT; r++) begin : g_take
      if (l == 0) begin : g_first
        assign in_row[r] = rows[r];
      end else begin : g_next
        assign in_row[r] = g_level[l - 1].out_row[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = in_row[3 * g];
      assign b = in_row[3 * g + 1];
      assign c = in_row[3 * g + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign out_row[2 * g] = a ^ b ^ c;
      assign out_row[2 * g + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign out_row[r - GROUPS] = in_row[r];
    end
  end

  // MULTIPLY STAGE
  logic [WIDTH-1:0] sum_1;
  logic [WIDTH-1:0] carry_1;
  logic             accumulate_1;

  always_ff @(posedge lane_clk) begin
    sum_1 <= g_level[LEVELS-1].out_row[0];
    carry_1 <= g_level[LEVELS-1].out_row[1];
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
