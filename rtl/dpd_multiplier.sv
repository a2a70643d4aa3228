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
  dpd_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (LEAVES)
  ) u_reduce ();

  for (genvar i = 0; i < B_WIDTH; i++) begin : partial
    logic [A_WIDTH-1:0] bits;
    for (genvar j = 0; j < A_WIDTH; j++) begin : product_bit
      if ((i == B_WIDTH - 1) != (j == A_WIDTH - 1)) begin : negative
        assign bits[j] = ~(a[j] & b[i]);
      end else begin : positive
        assign bits[j] = a[j] & b[i];
      end
    end
    assign u_reduce.rows[i] = WIDTH'({{B_WIDTH{1'b0}}, bits} << i);
  end

  assign u_reduce.rows[B_WIDTH] = CORRECTION;

  // PIPELINE
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q <= u_reduce.sum;
    carry_q <= u_reduce.carry;
  end

  always_ff @(posedge clk) begin
    product <= sum_q + carry_q;
  end

endmodule
