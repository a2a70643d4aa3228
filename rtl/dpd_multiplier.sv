// Signed multiplier in two registered halves: carry-save tree, then carry-propagate add.
module dpd_multiplier #(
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

  function automatic int rows_at(input int level);
    int count;
    count = LEAVES;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int count;
    int levels;
    count = LEAVES;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  // Baugh-Wooley sign correction
  localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (WIDTH - 1)) + (WIDTH'(1) << (A_WIDTH - 1)) + (WIDTH'(1) << (B_WIDTH - 1));

  // CARRY-SAVE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_at(level);
    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : leaves
      for (genvar i = 0; i < B_WIDTH; i++) begin : partial
        logic [A_WIDTH-1:0] bits;
        for (genvar j = 0; j < A_WIDTH; j++) begin : product_bit
          if ((i == B_WIDTH - 1) != (j == A_WIDTH - 1)) begin : negative
            assign bits[j] = ~(a[j] & b[i]);
          end else begin : positive
            assign bits[j] = a[j] & b[i];
          end
        end
        assign row[i] = WIDTH'({{B_WIDTH{1'b0}}, bits} << i);
      end
      assign row[B_WIDTH] = CORRECTION;
    end else begin : compress
      localparam int ABOVE = rows_at(level - 1);
      for (genvar group = 0; group < ABOVE / 3; group++) begin : adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = tree[level - 1].row[3 * group];
        assign y = tree[level - 1].row[3 * group + 1];
        assign z = tree[level - 1].row[3 * group + 2];
        assign row[2 * group] = x ^ y ^ z;
        assign row[2 * group + 1] = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
      end
      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : pass
        assign row[2 * (ABOVE / 3) + rest] = tree[level - 1].row[3 * (ABOVE / 3) + rest];
      end
    end
  end

  // PIPELINE
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q <= tree[LEVELS].row[0];
    carry_q <= tree[LEVELS].row[1];
  end

  always_ff @(posedge clk) begin
    product <= sum_q + carry_q;
  end

endmodule
