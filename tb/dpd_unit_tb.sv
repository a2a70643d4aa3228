`timescale 1ns/1ps

module dpd_unit_tb;

  import dpd_pkg::*;

  localparam int LANES = 12;
  localparam int DIVIDE_CYCLES = 24;        // start to the rounded quotient, with a spare cycle

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  int error_count = 0;
  int checked = 0;
  string directory;

  always #0.5 clk = ~clk;

  // DIVIDER
  logic                divide_start = 1'b0;
  logic [ACC_BITS-1:0] numerator = '0;
  logic [ACC_BITS-1:0] denominator = '0;
  logic [EXP_BITS-1:0] exp_numerator = '0;
  logic [EXP_BITS-1:0] exp_denominator = '0;
  logic [EXP_BITS-1:0] exponent;
  logic                exponent_valid;
  logic                nonzero;
  logic                zero_divisor;
  logic [19:0]         quotient;

  dpd_divider u_divider (
    .clk             (clk),
    .core_rst        (core_rst),
    .clear           (1'b0),
    .start           (divide_start),
    .numerator       (numerator),
    .denominator     (denominator),
    .exp_numerator   (exp_numerator),
    .exp_denominator (exp_denominator),
    .exponent        (exponent),
    .exponent_valid  (exponent_valid),
    .nonzero         (nonzero),
    .zero_divisor    (zero_divisor),
    .quotient        (quotient)
  );

  // SCALAR UNIT
  // Only the S normalisation and the QSH path are driven; every other strobe stays low.
  logic                      acc_normalise = 1'b0;
  logic [ACC_BITS*LANES-1:0] acc = '0;
  logic                      written_clear = 1'b0;
  logic                      qsh_compute = 1'b0;
  logic [19:0]               direction_written = '0;
  logic                      direction_written_valid = 1'b0;
  logic [ACC_BITS-1:0]       fwd_sum = '0;
  logic [24:0]               rounded;
  logic                      rounded_valid;
  logic [19:0]               step;
  logic [SHIFT_BITS-1:0]     shift_r;
  logic [SHIFT_BITS-1:0]     shift_x;
  logic [SHIFT_BITS-1:0]     shift_b;
  logic [SHIFT_BITS-1:0]     shift_s;
  logic [SHIFT_BITS-1:0]     shift_p;
  logic                      flag_range;
  logic                      flag_zero;

  dpd_scalar #(
    .LANES (LANES)
  ) u_scalar (
    .clk                     (clk),
    .core_rst                (core_rst),
    .run_clear               (1'b0),
    .forward_init            (1'b0),
    .qq_clear                (1'b0),
    .alpha_start             (1'b0),
    .beta_start              (1'b0),
    .gamma_clear             (1'b0),
    .gamma_commit            (1'b0),
    .acc_normalise           (acc_normalise),
    .direction_init          (1'b0),
    .direction_clear         (1'b0),
    .direction_normalise     (1'b0),
    .written_clear           (written_clear),
    .qsh_compute             (qsh_compute),
    .fwd_sum                 (fwd_sum),
    .fwd_valid               (1'b0),
    .acc                     (acc),
    .square                  ('0),
    .square_valid            (1'b0),
    .direction               ('0),
    .direction_valid         (1'b0),
    .direction_written       (direction_written),
    .direction_written_valid (direction_written_valid),
    .rounded                 (rounded),
    .rounded_valid           (rounded_valid),
    .step                    (step),
    .shift_r                 (shift_r),
    .shift_x                 (shift_x),
    .shift_b                 (shift_b),
    .shift_s                 (shift_s),
    .shift_p                 (shift_p),
    .flag_range              (flag_range),
    .flag_zero               (flag_zero)
  );

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 10)
      $display("UNIT FAIL %s", message);
  endfunction

  // VECTOR FILES
  // Lines that begin with # are skipped.
  function automatic int open_vectors(string name);
    int fd;

    fd = $fopen({directory, "/", name}, "r");
    if (fd == 0)
      fail({"cannot open ", directory, "/", name});
    return fd;
  endfunction

  function automatic bit next_line(int fd, output string line);
    do begin
      if ($fgets(line, fd) == 0)
        return 1'b0;
    end while (line.len() == 0 || line[0] == "#");
    return 1'b1;
  endfunction

  // DIVIDER VECTORS
  task automatic check_divider();
    int fd;
    string line;
    logic [ACC_BITS-1:0] n;
    logic [ACC_BITS-1:0] d;
    logic [EXP_BITS-1:0] en;
    logic [EXP_BITS-1:0] ed;
    logic [19:0] expected_mantissa;
    logic [EXP_BITS-1:0] expected_exponent;
    logic expected_zero;
    bit zero_seen;
    int count;

    fd = open_vectors("unit_divider.txt");
    if (fd == 0)
      return;
    count = 0;
    while (next_line(fd, line)) begin
      if ($sscanf(line, "%h %h %h %h %h %h %h", n, d, en, ed, expected_mantissa, expected_exponent,
                  expected_zero) != 7) begin
        fail({"unreadable divider line: ", line});
        break;
      end
      @(negedge clk);
      numerator = n;
      denominator = d;
      exp_numerator = en;
      exp_denominator = ed;
      divide_start = 1'b1;
      @(negedge clk);
      divide_start = 1'b0;
      numerator = '1;
      denominator = '1;
      zero_seen = 1'b0;
      for (int cycle = 0; cycle < DIVIDE_CYCLES; cycle++) begin
        @(negedge clk);
        zero_seen |= zero_divisor;
      end
      if (quotient !== expected_mantissa)
        fail($sformatf("divider %0h / %0h: quotient 0x%05h, expected 0x%05h", n, d, quotient, expected_mantissa));
      if (expected_mantissa != 0 && exponent !== expected_exponent)
        fail($sformatf("divider %0h / %0h: exponent %0d, expected %0d", n, d, $signed(exponent),
                       $signed(expected_exponent)));
      if (zero_seen !== expected_zero)
        fail($sformatf("divider %0h / %0h: zero divisor %0b, expected %0b", n, d, zero_seen, expected_zero));
      count++;
    end
    $fclose(fd);
    $display("divider: %0d divisions", count);
    checked += count;
  endtask

  // S NORMALISATION VECTORS
  task automatic check_normalise();
    int fd;
    string line;
    logic [ACC_BITS-1:0] value [LANES];
    logic [SHIFT_BITS-1:0] expected;
    int count;

    fd = open_vectors("unit_normalise.txt");
    if (fd == 0)
      return;
    count = 0;
    while (next_line(fd, line)) begin
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h", value[0], value[1], value[2], value[3], value[4],
                  value[5], value[6], value[7], value[8], value[9], value[10], value[11], expected) != 13) begin
        fail({"unreadable normalise line: ", line});
        break;
      end
      @(negedge clk);
      for (int k = 0; k < LANES; k++)
        acc[ACC_BITS*k +: ACC_BITS] = value[k];
      acc_normalise = 1'b1;
      @(negedge clk);
      acc_normalise = 1'b0;
      acc = '0;
      repeat (2) @(negedge clk);
      if (shift_s !== expected)
        fail($sformatf("normalise line %0d: shift of S %0d, expected %0d", count + 1, shift_s, expected));
      count++;
    end
    $fclose(fd);
    $display("S normalisation: %0d accumulator sets", count);
    checked += count;
  endtask

  // QSH VECTORS
  task automatic check_qsh();
    int fd;
    string line;
    logic [19:0] value [LANES];
    logic [ACC_BITS-1:0] forward;
    logic [SHIFT_BITS-1:0] expected_shift;
    logic [24:0] expected_rounded;
    int count;

    fd = open_vectors("unit_qsh.txt");
    if (fd == 0)
      return;
    count = 0;
    while (next_line(fd, line)) begin
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", value[0], value[1], value[2], value[3],
                  value[4], value[5], value[6], value[7], value[8], value[9], value[10], value[11], forward,
                  expected_shift, expected_rounded) != 15) begin
        fail({"unreadable QSH line: ", line});
        break;
      end
      @(negedge clk);
      written_clear = 1'b1;
      @(negedge clk);
      written_clear = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        direction_written = value[k];
        direction_written_valid = 1'b1;
        @(negedge clk);
      end
      direction_written_valid = 1'b0;
      direction_written = '0;
      qsh_compute = 1'b1;
      @(negedge clk);
      qsh_compute = 1'b0;
      fwd_sum = forward;
      repeat (6) @(negedge clk);
      if (rounded !== expected_rounded)
        fail($sformatf("QSH line %0d: rounded forward sum 0x%07h, expected 0x%07h (QSH %0d)", count + 1, rounded,
                       expected_rounded, expected_shift));
      count++;
    end
    $fclose(fd);
    $display("QSH and forward rounding: %0d direction sets", count);
    checked += count;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory))
      directory = "tests/cases";
    repeat (4) @(negedge clk);
    core_rst = 1'b0;
    check_divider();
    check_normalise();
    check_qsh();
    if (checked == 0)
      fail("no vectors checked");
    if (error_count == 0)
      $display("UNIT PASS: %0d vectors", checked);
    else
      $display("UNIT FAIL: %0d of %0d vectors wrong", error_count, checked);
    $finish;
  end

endmodule
