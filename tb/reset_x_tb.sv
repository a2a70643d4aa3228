`timescale 1ns/1ps

module reset_x_tb;

  localparam real RESET_NS = 40.0;           // the specification's minimum for either pin
  localparam real MGMT_PHASE_NS = 0.37;      // mgmt_clk starts off the clk grid
  localparam int CHECK_MGMT_CYCLES = 300;

  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  wire ref_ready;
  wire mon_ready;
  wire pkt_in_ready;
  wire pkt_out_valid;
  wire [31:0] pkt_out_data;
  wire [7:0] scan_out;

  // Inputs idle: no reference or monitor word, no request, host ready for a
  // response, functional mode.
  wacke_dpd dut (
    .clk(clk),
    .mgmt_clk(mgmt_clk),
    .rst_n(rst_n),
    .mgmt_rst_n(mgmt_rst_n),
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
    .pkt_out_ready(1'b1),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // 941 ps and 3.2 ns, both running from power-up.
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  initial begin
    #MGMT_PHASE_NS;
    forever begin
      #1.6 mgmt_clk = 1'b1;
      #1.6 mgmt_clk = 1'b0;
    end
  end

  // RECORD
  // Outputs are sampled on the falling edge of their own clock, half a cycle
  // after they can change.
  logic released = 1'b0;
  int clk_samples = 0;
  int mgmt_samples = 0;
  int unknown_ref_ready = 0;
  int unknown_mon_ready = 0;
  int unknown_pkt_in_ready = 0;
  int unknown_pkt_out_valid = 0;
  int unknown_scan_out = 0;
  int unknown_idle_data = 0;
  real first_unknown [4];
  real last_unknown_before [4];
  string control_name [4] = '{"ref_ready", "mon_ready", "pkt_in_ready", "pkt_out_valid"};

  initial begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      first_unknown[output_index] = -1.0;
      last_unknown_before[output_index] = -1.0;
    end
  end

  task automatic note(input int output_index, input logic value);
    if (!$isunknown(value))
      return;
    if (!released)
      last_unknown_before[output_index] = $realtime;
    else if (first_unknown[output_index] < 0.0)
      first_unknown[output_index] = $realtime;
  endtask

  always @(negedge clk) begin
    note(0, ref_ready);
    note(1, mon_ready);
    if (released) begin
      clk_samples++;
      if ($isunknown(ref_ready))
        unknown_ref_ready++;
      if ($isunknown(mon_ready))
        unknown_mon_ready++;
    end
  end

  always @(negedge mgmt_clk) begin
    note(2, pkt_in_ready);
    note(3, pkt_out_valid);
    if (released) begin
      mgmt_samples++;
      if ($isunknown(pkt_in_ready))
        unknown_pkt_in_ready++;
      if ($isunknown(pkt_out_valid))
        unknown_pkt_out_valid++;
      if ($isunknown(scan_out))
        unknown_scan_out++;
      if (pkt_out_valid !== 1'b1 && $isunknown(pkt_out_data))
        unknown_idle_data++;
    end
  end

  // RESET AND CHECK
  initial begin
    int failed;
    int unknown [4];

    #RESET_NS;
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    released = 1'b1;
    $display("reset released at %0.3f ns: ref_ready %b, mon_ready %b, pkt_in_ready %b, pkt_out_valid %b",
             $realtime, ref_ready, mon_ready, pkt_in_ready, pkt_out_valid);
    repeat (CHECK_MGMT_CYCLES) @(posedge mgmt_clk);
    @(negedge mgmt_clk);

    unknown = '{unknown_ref_ready, unknown_mon_ready, unknown_pkt_in_ready, unknown_pkt_out_valid};
    failed = 0;
    for (int output_index = 0; output_index < 4; output_index++) begin
      if (last_unknown_before[output_index] < 0.0)
        $display("%s: known from power-up", control_name[output_index]);
      else
        $display("%s: last unknown during reset at %0.3f ns", control_name[output_index],
                 last_unknown_before[output_index]);
      if (unknown[output_index] == 0) begin
        $display("%s: PASS, known in every sample after release", control_name[output_index]);
      end
      else begin
        $display("%s: FAIL, unknown in %0d samples after release, first at %0.3f ns", control_name[output_index],
                 unknown[output_index], first_unknown[output_index]);
        failed++;
      end
    end
    $display("final values: ref_ready %b, mon_ready %b, pkt_in_ready %b, pkt_out_valid %b",
             ref_ready, mon_ready, pkt_in_ready, pkt_out_valid);
    $display("not checked: scan_out unknown in %0d of %0d mgmt_clk samples (last %b), pkt_out_data unknown in %0d samples with pkt_out_valid low (last %h)",
             unknown_scan_out, mgmt_samples, scan_out, unknown_idle_data, pkt_out_data);
    $display("samples after release: %0d on clk, %0d on mgmt_clk", clk_samples, mgmt_samples);

    if (clk_samples < CHECK_MGMT_CYCLES || mgmt_samples < CHECK_MGMT_CYCLES)
      $display("reset_x_tb: FAIL, too few samples");
    else if (failed == 0)
      $display("reset_x_tb: PASS, 4 control outputs known for %0.1f ns after reset", $realtime - RESET_NS);
    else
      $display("reset_x_tb: FAIL, %0d of 4 control outputs unknown after reset", failed);
    $finish;
  end

endmodule
