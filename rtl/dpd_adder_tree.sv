// Carry-save sum of the lane products with one carry-propagate adder at the root.
module dpd_adder_tree
  import dpd_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic [36*LANES-1:0] product,
  output logic [47:0]         sum
);

  localparam int WIDTH = 36 + $clog2(LANES);
  localparam int ROWS = LANES + 1;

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
  dpd_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS)
  ) u_reduce ();

  assign u_reduce.rows = rows;

  // COMPRESS STAGE
  logic [WIDTH-1:0] sum_1;
  logic [WIDTH-1:0] carry_1;

  always_ff @(posedge clk) begin
    sum_1 <= u_reduce.sum;
    carry_1 <= u_reduce.carry;
  end

  // ROOT ADDER
  logic [WIDTH-1:0] root;

  always_ff @(posedge clk) begin
    root <= WIDTH'(fast_add(ADDER_BITS'(sum_1), ADDER_BITS'(carry_1)));
  end

  assign sum = {{(48 - WIDTH){root[WIDTH-1]}}, root};

endmodule
