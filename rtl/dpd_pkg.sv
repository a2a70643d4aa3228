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

endpackage
