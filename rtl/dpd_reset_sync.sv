// Reset synchroniser giving a synchronous active-high reset.
module dpd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  dpd_sync u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (rst)
  );

endmodule
