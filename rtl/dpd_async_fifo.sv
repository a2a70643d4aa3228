// Dual-clock FIFO with Gray-coded pointers.
module dpd_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic                    write_clk,
  input  logic                    write_rst,
  input  logic                    scan_en,
  input  logic                    write_valid,
  output logic                    write_ready,
  input  logic [WIDTH-1:0]        write_data,
  output logic [$clog2(DEPTH):0]  write_space,  // free entries

  input  logic                    read_clk,
  input  logic                    read_rst,
  output logic                    read_valid,
  input  logic                    read_ready,
  output logic [WIDTH-1:0]        read_data
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] memory_q [DEPTH];

  logic [AW:0] write_binary_q;
  logic [AW:0] write_gray_q;
  logic [AW:0] write_binary_next;
  logic [AW:0] read_gray_at_write;
  logic [AW:0] read_binary_at_write;
  logic        write_take;
  logic        memory_clk;

  logic [AW:0] read_binary_q;
  logic [AW:0] read_gray_q;
  logic [AW:0] read_binary_next;
  logic [AW:0] write_gray_at_read;
  logic        read_take;

  // WRITE SIDE
  dpd_sync #(.WIDTH(AW + 1)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray_q),
    .q   (read_gray_at_write)
  );

  always_comb begin
    for (int i = 0; i <= AW; i++)
      read_binary_at_write[i] = ^(read_gray_at_write >> i);
  end

  assign write_ready = ~write_rst & (write_gray_q != {~read_gray_at_write[AW:AW-1], read_gray_at_write[AW-2:0]});
  assign write_space = (AW + 1)'(DEPTH) - (write_binary_q - read_binary_at_write);
  assign write_take = write_valid & write_ready;
  assign write_binary_next = write_binary_q + (AW + 1)'(write_take);

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end
    else begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage gate, open only for a write
  dpd_clock_gate u_memory_gate (
    .clk         (write_clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    if (write_take)
      memory_q[write_binary_q[AW-1:0]] <= write_data;
  end

  // READ SIDE
  dpd_sync #(.WIDTH(AW + 1)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray_q),
    .q   (write_gray_at_read)
  );

  assign read_valid = ~read_rst & (read_gray_q != write_gray_at_read);
  assign read_data = memory_q[read_binary_q[AW-1:0]];
  assign read_take = read_valid & read_ready;
  assign read_binary_next = read_binary_q + (AW + 1)'(read_take);

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end
    else begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
