// Basis generator: monitor word unpack, odd powers, delay line and lane tap select.
module dpd_basis
  import dpd_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic [95:0]         mon_rdata,
  input  logic                mon_word_valid,
  input  logic                mon_word_history,
  input  logic                setup_clk,    // free-running, the basis clock may be gated at START
  input  logic                setup_load,   // START accepted in the previous cycle
  input  logic [2*LANES-1:0]  setup_order,
  input  logic [4*LANES-1:0]  setup_delay,
  output logic [16*LANES-1:0] phi,
  output logic                phi_valid
);

  localparam int DEPTH = 16;
  localparam int UNITS = 4;
  localparam int ROWS = 9;
  localparam int WIDTH = 30;
  localparam int DIGITS = 7;

  localparam int P2_UNIT = 0;
  localparam int P3_UNIT = 1;
  localparam int P4_UNIT = 2;
  localparam int P5_UNIT = 3;

  // Sign bits of the Booth rows are inverted, and this constant restores them.
  function automatic logic [WIDTH-1:0] booth_correction(int round_shift);
    logic [WIDTH-1:0] total;
    total = WIDTH'(1) << (round_shift - 1);
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (WIDTH'(1) << (16 + 2 * j));
    end
    return total;
  endfunction

  // Tests sum + carry for zero in the low bits without waiting for the carry chain
  function automatic logic sum_is_zero(logic [WIDTH-1:0] sum, logic [WIDTH-1:0] carry, int bits);
    logic [WIDTH-1:0] mismatch;
    mismatch = (sum ^ carry) ^ ((sum | carry) << 1);
    return (mismatch & ((WIDTH'(1) << bits) - 1)) == '0;
  endfunction

  localparam logic [WIDTH-1:0] ODD_CORRECTION = booth_correction(12);

  // WORD HOLD AND UNPACK
  logic [95:0] word;
  logic [3:0]  samples_left;
  logic        history;
  logic        present_0;
  logic        live_0;
  logic [11:0] code_0;

  always_ff @(posedge clk) begin
    if (mon_word_valid) begin
      word <= mon_rdata;
    end else begin
      word <= word >> 12;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      samples_left <= '0;
      history <= 1'b0;
    end else if (mon_word_valid) begin
      samples_left <= 4'd8;
      history <= mon_word_history;
    end else if (samples_left != '0) begin
      samples_left <= samples_left - 4'd1;
    end
  end

  assign present_0 = samples_left != '0;
  assign live_0 = present_0 & ~history;
  assign code_0 = word[11:0];

  // SAMPLE VALID PIPELINE
  logic [4:1] present;
  logic [4:1] live;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      present <= '0;
      live <= '0;
      phi_valid <= 1'b0;
    end else begin
      present <= {present[3:1], present_0};
      live <= {live[3:1], live_0};
      phi_valid <= live[4];
    end
  end

  // PARTIAL PRODUCTS
  logic [UNITS-1:0][ROWS-1:0][WIDTH-1:0] rows;
  logic [UNITS-1:0][1:0][WIDTH-1:0]      reduced;

  logic [11:0] code_1;
  logic [11:0] code_2;
  logic [11:0] code_3;
  logic [14:0] p2_1;
  logic [14:0] p4_2;
  logic [15:0] p3_3;
  logic [27:0] p3_sum_2;
  logic [27:0] p3_carry_2;
  logic [27:0] p5_sum_3;
  logic [27:0] p5_carry_3;

  // X is 8(2c + 1), so X^2 / 2^15 equals (a^2 + a + 1/4) / 2^7 with a = |2c + 1| >> 1.
  // The quarter never reaches a rounding boundary, so P2 needs no tie logic.
  logic [10:0] half_magnitude;

  assign half_magnitude = code_0[10:0] ^ {11{code_0[11]}};

  // Rows i and i + 6 of the folded square do not overlap and share one row
  for (genvar r = 0; r < 6; r++) begin : g_p2_row
    logic [WIDTH-1:0] low_term;
    logic [WIDTH-1:0] high_term;

    assign low_term = (WIDTH'(half_magnitude[r]) << (2 * r)) | ((WIDTH'(half_magnitude >> (r + 1)) & {WIDTH{half_magnitude[r]}}) << (2 * r + 2));

    if (r + 6 < 11) begin : g_high
      assign high_term = (WIDTH'(half_magnitude[r + 6]) << (2 * r + 12)) | ((WIDTH'(half_magnitude >> (r + 7)) & {WIDTH{half_magnitude[r + 6]}}) << (2 * r + 14));
    end else begin : g_none
      assign high_term = '0;
    end

    assign rows[P2_UNIT][r] = low_term | high_term;
  end

  assign rows[P2_UNIT][6] = WIDTH'(half_magnitude);
  assign rows[P2_UNIT][7] = WIDTH'(64);
  assign rows[P2_UNIT][8] = '0;

  // P4 squarer, rows i and i + 8 of the folded square do not overlap
  for (genvar r = 0; r < 8; r++) begin : g_p4_row
    logic [WIDTH-1:0] low_term;
    logic [WIDTH-1:0] high_term;

    assign low_term = (WIDTH'(p2_1[r]) << (2 * r)) | ((WIDTH'(p2_1 >> (r + 1)) & {WIDTH{p2_1[r]}}) << (2 * r + 2));

    if (r + 8 < 15) begin : g_high
      assign high_term = (WIDTH'(p2_1[r + 8]) << (2 * r + 16)) | ((WIDTH'(p2_1 >> (r + 9)) & {WIDTH{p2_1[r + 8]}}) << (2 * r + 18));
    end else begin : g_none
      assign high_term = '0;
    end

    assign rows[P4_UNIT][r] = low_term | high_term;
  end

  assign rows[P4_UNIT][8] = WIDTH'(1) << 14;

  // P3 and P5 as Booth radix-4 on m = 2c + 1, since P2 X / 2^15 = P2 m / 2^12
  for (genvar u = 0; u < 2; u++) begin : g_odd
    logic [14:0]      multiplicand;
    logic [14:0]      recode;
    logic [WIDTH-1:0] negatives;

    if (u == 0) begin : g_p3
      assign multiplicand = p2_1;
      assign recode = {code_1[11], code_1, 2'b10};
    end else begin : g_p5
      assign multiplicand = p4_2;
      assign recode = {code_2[11], code_2, 2'b10};
    end

    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [2:0]  bits;
      logic        one;
      logic        two;
      logic [16:0] magnitude;
      logic [16:0] term;

      assign bits = recode[2 * j +: 3];
      assign one = bits[0] ^ bits[1];
      assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      assign magnitude = ({17{one}} & {2'b00, multiplicand}) | ({17{two}} & {1'b0, multiplicand, 1'b0});
      assign term = magnitude ^ {17{bits[2]}};
      assign negatives[2 * j] = bits[2];
      assign negatives[2 * j + 1] = 1'b0;
      assign rows[P3_UNIT + 2 * u][j] = WIDTH'({~term[16], term[15:0]}) << (2 * j);
    end

    assign negatives[WIDTH-1:2 * DIGITS] = '0;
    assign rows[P3_UNIT + 2 * u][DIGITS] = ODD_CORRECTION | negatives;
    assign rows[P3_UNIT + 2 * u][DIGITS + 1] = '0;
  end

  // CARRY-SAVE REDUCTION
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    dpd_carry_save #(
      .WIDTH (WIDTH),
      .ROWS  (ROWS)
    ) u_reduce ();

    assign u_reduce.rows = rows[u];
    assign reduced[u][0] = u_reduce.sum;
    assign reduced[u][1] = u_reduce.carry;
  end

  // POWER STAGES
  logic [21:0]      p2_total;
  logic [WIDTH-1:0] p4_total;
  logic             p4_tie;
  logic [27:0]      p3_total;
  logic [27:0]      p5_total;
  logic [15:0]      p5_rounded;

  assign p2_total = 22'(fast_add(ADDER_BITS'(reduced[P2_UNIT][0]), ADDER_BITS'(reduced[P2_UNIT][1])));

  assign p4_total = WIDTH'(fast_add(ADDER_BITS'(reduced[P4_UNIT][0]), ADDER_BITS'(reduced[P4_UNIT][1])));
  assign p4_tie = sum_is_zero(reduced[P4_UNIT][0], reduced[P4_UNIT][1], 15);

  // No monitor code gives a tie in P3 or P5 (checked over all 4,096 codes), so both
  // round half up. P4 has ties and clears the result's last bit on them.
  assign p3_total = p3_sum_2 + p3_carry_2;
  assign p5_total = p5_sum_3 + p5_carry_3;
  assign p5_rounded = p5_total[27:12];

  always_ff @(posedge clk) begin
    code_1 <= code_0;
    p2_1 <= p2_total[21:7];

    code_2 <= code_1;
    p3_sum_2 <= reduced[P3_UNIT][0][27:0];
    p3_carry_2 <= reduced[P3_UNIT][1][27:0];
    p4_2 <= {p4_total[29:16], p4_total[15] & ~p4_tie};

    code_3 <= code_2;
    p3_3 <= p3_total[27:12];
    p5_sum_3 <= reduced[P5_UNIT][0][27:0];
    p5_carry_3 <= reduced[P5_UNIT][1][27:0];
  end

  // DELAY LINE
  // Entry 0 is the last power stage and runs every cycle. The deeper entries shift only
  // on a present sample, so gaps between words leave the history intact.
  logic [DEPTH-1:0][11:0] code_line;
  logic [DEPTH-1:0][15:0] p3_line;
  logic [DEPTH-1:0][15:0] p5_line;

  always_ff @(posedge clk) begin
    code_line[0] <= code_3;
    p3_line[0] <= p3_3;
    p5_line[0] <= p5_rounded;
  end

  always_ff @(posedge clk) begin
    if (present[4]) begin
      code_line[DEPTH-1:1] <= code_line[DEPTH-2:0];
      p3_line[DEPTH-1:1] <= p3_line[DEPTH-2:0];
      p5_line[DEPTH-1:1] <= p5_line[DEPTH-2:0];
    end
  end

  // TAP SELECT
  logic [16*LANES-1:0] terms;

  for (genvar k = 0; k < LANES; k++) begin : g_tap
    logic [1:0]  order;
    logic [3:0]  delay;
    logic [15:0] term;
    logic [DEPTH-1:0] pick_x;
    logic [DEPTH-1:0] pick_p3;
    logic [DEPTH-1:0] pick_p5;

    // Active copy of the shadow setup, loaded on the free-running clock after a START is
    // accepted. The engine reads no monitor word for several cycles after a START, so the
    // one-cycle later load is never seen.
    always_ff @(posedge setup_clk) begin
      if (core_rst) begin
        order <= '0;
        delay <= '0;
      end else if (setup_load) begin
        order <= setup_order[2 * k +: 2];
        delay <= setup_delay[4 * k +: 4];
      end
    end

    assign pick_x = (order == 2'd1) ? DEPTH'(1) << delay : '0;
    assign pick_p3 = (order == 2'd2) ? DEPTH'(1) << delay : '0;
    assign pick_p5 = (order == 2'd3) ? DEPTH'(1) << delay : '0;

    // One-hot AND-OR select, which maps far smaller than nested multiplexers
    always_comb begin
      term = '0;
      for (int d = 0; d < DEPTH; d++) begin
        term = term | ({16{pick_x[d]}} & {code_line[d], 4'b1000});
        term = term | ({16{pick_p3[d]}} & p3_line[d]);
        term = term | ({16{pick_p5[d]}} & p5_line[d]);
      end
    end

    assign terms[16 * k +: 16] = term;
  end

  always_ff @(posedge clk) begin
    phi <= terms;
  end

endmodule
