// Packet link between the management port and the decoder, with its reset handshake.
module dpd_link #(
  parameter int REQ_DEPTH = 8,
  parameter int RSP_DEPTH = 16
) (
  // CORE SIDE
  input  logic                       clk,
  input  logic                       core_rst,
  output logic                       link_rst,
  output logic [31:0]                req_word,
  output logic                       req_valid,
  input  logic                       req_pop,
  input  logic [31:0]                rsp_word,
  input  logic                       rsp_push,
  output logic [$clog2(RSP_DEPTH):0] rsp_space,

  // MANAGEMENT SIDE
  input  logic                       mgmt_clk,
  input  logic                       mgmt_rst,
  input  logic [31:0]                pkt_in_data,
  input  logic                       pkt_in_valid,
  output logic                       pkt_in_ready,
  output logic [31:0]                pkt_out_data,
  output logic                       pkt_out_valid,
  input  logic                       pkt_out_ready,

  input  logic                       scan_en
);

  logic core_rst_seen;  // core reset on mgmt_clk
  logic link_ack;       // core side of the link seen in reset
  logic link_ack_q;
  logic reset_seen;
  logic request_q;
  logic request_next;
  logic closed_q;       // port closed, management halves about to reset or in reset

  logic request_ready;
  logic response_valid;

  // RESET HANDSHAKE
  dpd_sync u_core_reset_sync (
    .clk (mgmt_clk),
    .d   (core_rst),
    .q   (core_rst_seen)
  );

  dpd_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (link_rst)
  );

  dpd_sync u_ack_sync (
    .clk (mgmt_clk),
    .d   (link_rst),
    .q   (link_ack)
  );

  assign reset_seen = mgmt_rst | core_rst_seen;

  // Four-phase request. It rises only after the previous acknowledge has cleared, and falls one
  // cycle after the management halves have been reset, so that the core side never leaves reset
  // while it can still see their old pointers.
  always_comb begin
    if (request_q)
      request_next = reset_seen | ~link_ack_q;
    else
      request_next = reset_seen & ~link_ack & ~link_ack_q;
  end

  // The management reset raises the request outright. The handshake loop has no other reset, so
  // it would otherwise start from an unknown state and never settle in a four-state simulation.
  always_ff @(posedge mgmt_clk) begin
    link_ack_q <= link_ack;
    closed_q <= reset_seen | request_next | link_ack;
    if (mgmt_rst)
      request_q <= 1'b1;
    else
      request_q <= request_next;
  end

  // REQUEST BUFFER
  dpd_async_fifo #(
    .WIDTH (32),
    .DEPTH (REQ_DEPTH)
  ) u_request (
    .write_clk   (mgmt_clk),
    .write_rst   (link_ack),
    .scan_en     (scan_en),
    .write_valid (pkt_in_valid & ~closed_q),
    .write_ready (request_ready),
    .write_data  (pkt_in_data),
    .write_space (),
    .read_clk    (clk),
    .read_rst    (link_rst),
    .read_valid  (req_valid),
    .read_ready  (req_pop),
    .read_data   (req_word)
  );

  assign pkt_in_ready = request_ready & ~closed_q;

  // RESPONSE BUFFER
  logic [31:0] response_word;
  logic        response_ready;

  dpd_async_fifo #(
    .WIDTH (32),
    .DEPTH (RSP_DEPTH)
  ) u_response (
    .write_clk   (clk),
    .write_rst   (link_rst),
    .scan_en     (scan_en),
    .write_valid (rsp_push),
    .write_ready (),
    .write_data  (rsp_word),
    .write_space (rsp_space),
    .read_clk    (mgmt_clk),
    .read_rst    (link_ack),
    .read_valid  (response_valid),
    .read_ready  (response_ready),
    .read_data   (response_word)
  );

  // RESPONSE OUTPUT REGISTER
  // The register is refilled in the cycle its word is taken, so words leave at full rate.
  // Its valid is cleared with the same term that sets closed_q, so it is never high while
  // the port is closed.
  assign response_ready = ~closed_q & (~pkt_out_valid | pkt_out_ready);

  always_ff @(posedge mgmt_clk) begin
    if (reset_seen | request_next | link_ack)
      pkt_out_valid <= 1'b0;
    else if (response_ready)
      pkt_out_valid <= response_valid;
  end

  always_ff @(posedge mgmt_clk) begin
    if (response_ready & response_valid)
      pkt_out_data <= response_word;
  end

endmodule
