`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int MIN_CHECKED = 256;          // bits compared after the chain has filled

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire ref_ready;
  wire mon_ready;
  wire pkt_in_ready;
  wire pkt_out_valid;
  wire [31:0] pkt_out_data;

  // Both clocks run at the shift period, in phase. Chains never cross between
  // them, so the phase does not matter.
  wacke_dpd dut (
    .clk(clock),
    .mgmt_clk(clock),
    .rst_n(1'b0),
    .mgmt_rst_n(1'b0),
    .ref_data(128'd0),
    .ref_valid(1'b0),
    .ref_ready(ref_ready),
    .mon_data(96'd0),
    .mon_valid(1'b0),
    .mon_ready(mon_ready),
    .pkt_in_data(32'd0),
    .pkt_in_valid(1'b0),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // A 32-bit maximal-length sequence for each chain, with its own seed.
  function automatic logic [31:0] advance(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  int cycles;
  int expected_length [CHAINS];
  int expected_inversion [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0] state [CHAINS];

  // Count of cycles whose output differs from the input delay cycles earlier.
  function automatic int mismatches(input int chain, input int delay, input int inversion, input int limit);
    int count;
    logic [CHAINS-1:0] output_word;
    logic [CHAINS-1:0] input_word;
    count = 0;
    for (int t = delay; t < cycles && count < limit; t++) begin
      output_word = seen[t];
      input_word = sent[t - delay];
      if (output_word[chain] !== (input_word[chain] ^ inversion[0]))
        count++;
    end
    return count;
  endfunction

  // SHIFT
  initial begin
    int failed;
    int value;
    string key;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: FAIL, no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value))
        value = -1;
      expected_length[chain] = value;
      key = $sformatf("inversion%0d=%%d", chain);
      if (!$value$plusargs(key, value))
        value = -1;
      expected_inversion[chain] = value;
      state[chain] = 32'hACE10000 | (chain + 1);
    end
    sent = new[cycles];
    seen = new[cycles];

    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain][31];
        state[chain] = advance(state[chain]);
      end
      sent[t] = scan_in;
      #(PERIOD_NS / 4);
      seen[t] = scan_out;
      #(PERIOD_NS / 4);
      clock = 1'b1;
      #(PERIOD_NS / 2);
      clock = 1'b0;
    end

    // CHECK
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inversion;
      int found;
      string sense;
      length = expected_length[chain];
      inversion = expected_inversion[chain];
      sense = inversion == 1 ? "inverted" : "true";
      if (length >= 0 && inversion >= 0 && cycles - length >= MIN_CHECKED
          && mismatches(chain, length, inversion, 1) == 0) begin
        $display("chain %0d: PASS, %0d flops, %s, %0d bits checked", chain, length, sense, cycles - length);
        continue;
      end
      failed++;
      if (length < 0 || inversion < 0)
        $display("chain %0d: FAIL, the netlist gives no length for this chain", chain);
      else if (cycles - length < MIN_CHECKED)
        $display("chain %0d: FAIL, %0d cycles leave fewer than %0d bits to check after %0d flops", chain,
                 cycles, MIN_CHECKED, length);
      else
        $display("chain %0d: FAIL, %0d of %0d bits differ from the input %0d cycles earlier (%s)", chain,
                 mismatches(chain, length, inversion, cycles), cycles - length, length, sense);

      // The delay at which the pattern does come out, if any, for the diagnosis.
      found = 0;
      for (int delay = 0; delay <= cycles - MIN_CHECKED && !found; delay++) begin
        for (int invert = 0; invert < 2 && !found; invert++) begin
          if (mismatches(chain, delay, invert, 1) == 0) begin
            $display("chain %0d: the pattern comes out %0d cycles later, %s", chain, delay,
                     invert == 1 ? "inverted" : "true");
            found = 1;
          end
        end
      end
      if (!found)
        $display("chain %0d: the pattern does not come out at any delay up to %0d cycles", chain,
                 cycles - MIN_CHECKED);
    end

    if (failed == 0)
      $display("scan_shift_tb: PASS, %0d chains, %0d cycles", CHAINS, cycles);
    else
      $display("scan_shift_tb: FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
