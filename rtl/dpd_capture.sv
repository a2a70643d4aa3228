// Capture writer for the reference tap and the monitor input.
module dpd_capture (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic [127:0] ref_data,
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [95:0]  mon_data,
  input  logic         mon_valid,
  output logic         mon_ready,

  input  logic         swap,
  output logic         capture_set,
  output logic [1:0]   set_complete,
  output logic         gap_pulse,

  output logic         cap_we,
  output logic [7:0]   cap_addr,
  output logic [127:0] cap_ref_wdata,
  output logic [95:0]  cap_mon_wdata
);

  logic [127:0] ref_data_q;
  logic         ref_valid_q;
  logic [95:0]  mon_data_q;
  logic         mon_valid_q;
  logic         ready_q;        // ref_ready as seen with the sampled word

  logic [1:0]   reset_delay_q;
  logic         capture_rst;

  logic [7:0]   count_q;
  logic         both_valid;
  logic         armed;

  logic         set_next;
  logic [1:0]   complete_next;
  logic [7:0]   count_next;
  logic         write;
  logic         gap;

  // INPUT STAGE
  always_ff @(posedge clk) begin
    ref_data_q <= ref_data;
    ref_valid_q <= ref_valid;
    mon_data_q <= mon_data;
    mon_valid_q <= mon_valid;
    ready_q <= ref_ready;
  end

  // READY OUTPUTS
  always_ff @(posedge clk) begin
    mon_ready <= ~core_rst;
    ref_ready <= ~core_rst & ~complete_next[set_next];
  end

  // The set state takes the reset two cycles late. A word sampled by the input stage is then used
  // only if mon_ready was high when it was sampled, and the last word taken before the reset
  // is still written.
  always_ff @(posedge clk) begin
    reset_delay_q <= {reset_delay_q[0], core_rst};
  end

  assign capture_rst = reset_delay_q[1];

  // SET STATE
  // A word counts only if ref_ready was high when it was presented, so a
  // capture armed by START starts with the first word after ref_ready rises.
  assign both_valid = ref_valid_q & mon_valid_q & ready_q;
  assign armed = ~set_complete[capture_set];

  always_comb begin
    set_next = capture_set;
    complete_next = set_complete;
    count_next = count_q;
    write = 1'b0;
    gap = 1'b0;

    if (swap) begin
      set_next = ~capture_set;
      complete_next[~capture_set] = 1'b0;
      count_next = 8'd0;
    end
    else if (armed & both_valid) begin
      write = 1'b1;
      count_next = count_q + 8'd1;
      if (count_q == 8'd255)
        complete_next[capture_set] = 1'b1;
    end
    else if (armed & (count_q != 8'd0)) begin
      gap = 1'b1;
      count_next = 8'd0;
    end

    if (capture_rst) begin
      set_next = 1'b0;
      complete_next = 2'b00;
      count_next = 8'd0;
      write = 1'b0;
      gap = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    capture_set <= set_next;
    set_complete <= complete_next;
    count_q <= count_next;
    gap_pulse <= gap;
    cap_we <= write;
  end

  // WRITE PORT
  // The gate takes the same condition as cap_we, so the word and address change only for a write.
  logic write_clk;

  dpd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    cap_addr <= count_q;
    cap_ref_wdata <= ref_data_q;
    cap_mon_wdata <= mon_data_q;
  end

endmodule
