// Multiply array: one lane per basis term and the forward adder tree.
module dpd_array #(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                gate_enable,
  input  logic                scan_en,
  input  logic                mode_adjoint,
  input  logic                phi_valid,
  input  logic [16*LANES-1:0] phi,
  input  logic [20*LANES-1:0] operand,
  input  logic [15:0]         resid,
  input  logic                acc_clear,
  output logic [47:0]         fwd_sum,
  output logic                fwd_valid,
  output logic [48*LANES-1:0] acc
);

  // LANES
  logic [36*LANES-1:0] product;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    dpd_lane u_lane (
      .clk          (clk),
      .core_rst     (core_rst),
      .gate_enable  (gate_enable),
      .scan_en      (scan_en),
      .mode_adjoint (mode_adjoint),
      .phi_valid    (phi_valid),
      .phi          (phi[16 * k +: 16]),
      .operand      (operand[20 * k +: 20]),
      .resid        (resid),
      .acc_clear    (acc_clear),
      .product      (product[36 * k +: 36]),
      .acc          (acc[48 * k +: 48])
    );
  end

  // ADDER TREE
  logic tree_clk;

  dpd_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  dpd_adder_tree #(
    .LANES (LANES)
  ) u_tree (
    .clk     (tree_clk),
    .product (product),
    .sum     (fwd_sum)
  );

  // FORWARD VALID
  // Two lane stages and two tree stages.
  logic [3:0] forward_valid;

  always_ff @(posedge tree_clk) begin
    if (core_rst) begin
      forward_valid <= '0;
    end else begin
      forward_valid <= {forward_valid[2:0], phi_valid & ~mode_adjoint};
    end
  end

  assign fwd_valid = forward_valid[3];

endmodule
