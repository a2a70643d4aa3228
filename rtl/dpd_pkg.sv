// Widths, latencies and adders shared by the engine units.
package dpd_pkg;

  // FORMATS
  localparam int SAMPLE_BITS = 16;
  localparam int VECTOR_BITS = 20;
  localparam int ACC_BITS = 48;
  localparam int EXP_BITS = 10;
  localparam int SHIFT_BITS = 6;
  localparam int WORDS = 256;
  localparam int WORD_SAMPLES = 8;
  localparam int HISTORY_WORDS = 2;
  localparam int SCAN_CHAINS = 8;

  // UNIT LATENCIES
  localparam int BASIS_LAT = 6;       // word valid to phi of its first sample
  localparam int ARRAY_FWD_LAT = 4;   // phi to fwd_sum
  localparam int ARRAY_ACC_LAT = 2;   // last adjoint phi to final acc
  localparam int ROUND_LAT = 2;       // fwd_sum to the rounded product
  localparam int MULTIPLY_LAT = 2;    // operands to product
  localparam int DIVIDE_LAT = 23;     // start to quotient

  // FORWARD PATH
  // Word read to its write-back: macro 1, basis, array, round, pack 8.
  localparam int FORWARD_SUM_LAT = 1 + BASIS_LAT + ARRAY_FWD_LAT;
  localparam int FORWARD_WRITE_LAT = FORWARD_SUM_LAT + ROUND_LAT + WORD_SAMPLES;
  localparam int FORWARD_LATENCY_MAX = 24;

  // ADJOINT PATH
  // The product read is placed against the monitor read so that the broadcast residual meets phi.
  localparam int RESIDUAL_LAT = 7;    // product read to broadcast of its first sample
  localparam int ADJOINT_READ_LEAD = RESIDUAL_LAT - 1 - BASIS_LAT;
  localparam int ADJOINT_WRITE_LAT = RESIDUAL_LAT - 1 + WORD_SAMPLES;

  // ADDERS
  localparam int ADDER_BITS = 48;     // widest sum

  // Kogge-Stone carry tree, written out to keep the carry path logarithmic.
  // Narrower operands are zero-extended and only the low bits of the result are used.
  function automatic logic [ADDER_BITS-1:0] fast_add(logic [ADDER_BITS-1:0] a, logic [ADDER_BITS-1:0] b);
    logic [ADDER_BITS-1:0] carry_generate;
    logic [ADDER_BITS-1:0] carry_propagate;
    logic [ADDER_BITS-1:0] next_generate;
    logic [ADDER_BITS-1:0] next_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (int span = 1; span < ADDER_BITS; span = span * 2) begin
      for (int i = 0; i < ADDER_BITS; i++) begin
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
    return a ^ b ^ {carry_generate[ADDER_BITS-2:0], 1'b0};
  endfunction

endpackage

// CARRY-SAVE REDUCTION
// An interface rather than a module, so that the tree is expanded inside the unit that
// uses it and the synthesis hierarchy keeps folding its constant rows. Each level adds
// its rows in groups of three and passes the rest on, down to a sum and a carry row.
interface dpd_carry_save #(
  parameter int WIDTH = 48,
  parameter int ROWS = 3
);

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_for();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for();

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           sum;
  logic [WIDTH-1:0]           carry;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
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

  assign sum = g_level[LEVELS-1].out_row[0];
  assign carry = g_level[LEVELS-1].out_row[1];

endinterface
