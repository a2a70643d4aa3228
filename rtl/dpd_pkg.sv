// Widths and pipeline latencies shared by the engine units.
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
  localparam int ADDER_ROWS = 21;     // rows of a 20 by 20 bit multiplier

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

  // Carry-save reduction of the first count rows to a sum (index 0) and a carry (index 1).
  // Each level adds rows in groups of three and passes the rest on unchanged. The sum
  // and the carry are exact modulo 2^n for any width n the caller keeps.
  function automatic logic [1:0][ADDER_BITS-1:0] compress(logic [ADDER_ROWS-1:0][ADDER_BITS-1:0] rows, int count);
    logic [ADDER_ROWS-1:0][ADDER_BITS-1:0] next;
    logic [ADDER_BITS-1:0]                 majority;
    int                                    groups;
    while (count > 2) begin
      groups = count / 3;
      next = rows;
      for (int g = 0; g < groups; g++) begin
        majority = (rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2]);
        next[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
        next[2 * g + 1] = {majority[ADDER_BITS-2:0], 1'b0};
      end
      for (int r = 3 * groups; r < count; r++) begin
        next[r - groups] = rows[r];
      end
      rows = next;
      count = count - groups;
    end
    return {rows[1], rows[0]};
  endfunction

endpackage
