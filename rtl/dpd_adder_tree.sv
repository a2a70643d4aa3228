// Carry-save sum of the lane products with one carry-propagate adder at the root.
module dpd_adder_tree #(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic [36*LANES-1:0] product,
  output logic [47:0]         sum
);

  localparam int WIDTH = 36 + $clog2(LANES);
  localparam int ROWS = LANES + 1;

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

  // Each row enters with its sign bit inverted and this constant restores the signs,
  // which keeps the sign extension out of the tree. WIDTH holds any sum of LANES products.
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(0) - WIDTH'(LANES) * (WIDTH'(1) << 35);

  // LANE ROWS
  logic [ROWS-1:0][WIDTH-1:0] rows;

  for (genvar k = 0; k < LANES; k++) begin : g_input
    logic [35:0] lane_product;

    assign lane_product = product[36 * k +: 36];
    assign rows[k] = WIDTH'({~lane_product[35], lane_product[34:0]});
  end

  assign rows[LANES] = CORRECTION;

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

  // COMPRESS STAGE
  logic [WIDTH-1:0] sum_1;
  logic [WIDTH-1:0] carry_1;

  always_ff @(posedge clk) begin
    sum_1 <= g_level[LEVELS-1].out_row[0];
    carry_1 <= g_level[LEVELS-1].out_row[1];
  end

  // ROOT ADDER
  logic [WIDTH-1:0] root;

  always_ff @(posedge clk) begin
    root <= fast_add(sum_1, carry_1);
  end

  assign sum = {{(48 - WIDTH){root[WIDTH-1]}}, root};

endmodule
