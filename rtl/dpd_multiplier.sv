// Signed multiplier in two registered halves: carry-save tree, then carry-propagate add.
module dpd_multiplier
  import dpd_pkg::*;
#(
  parameter int A_WIDTH = 20,
  parameter int B_WIDTH = 20
) (
  input  logic                         clk,
  input  logic [A_WIDTH-1:0]           a,
  input  logic [B_WIDTH-1:0]           b,
  output logic [A_WIDTH+B_WIDTH-1:0]   product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int LEAVES = B_WIDTH + 1;

  // Baugh-Wooley sign correction
  localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (WIDTH - 1)) + (WIDTH'(1) << (A_WIDTH - 1)) + (WIDTH'(1) << (B_WIDTH - 1));

  // PARTIAL PRODUCTS
  logic [ADDER_ROWS-1:0][ADDER_BITS-1:0] rows;
  logic [1:0][ADDER_BITS-1:0]            reduced;

  for (genvar i = 0; i < B_WIDTH; i++) begin : partial
    logic [A_WIDTH-1:0] bits;
    for (genvar j = 0; j < A_WIDTH; j++) begin : product_bit
      if ((i == B_WIDTH - 1) != (j == A_WIDTH - 1)) begin : negative
        assign bits[j] = ~(a[j] & b[i]);
      end else begin : positive
        assign bits[j] = a[j] & b[i];
      end
    end
    assign rows[i] = ADDER_BITS'(WIDTH'({{B_WIDTH{1'b0}}, bits} << i));
  end

  assign rows[B_WIDTH] = ADDER_BITS'(CORRECTION);

  for (genvar i = LEAVES; i < ADDER_ROWS; i++) begin : unused
    assign rows[i] = '0;
  end

  // CARRY-SAVE TREE
  assign reduced = compress(rows, LEAVES);

  // PIPELINE
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q <= reduced[0][WIDTH-1:0];
    carry_q <= reduced[1][WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    product <= sum_q + carry_q;
  end

endmodule
