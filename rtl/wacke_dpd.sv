// Predistortion coefficient engine with its capture sets and packet port.
module wacke_dpd
  import dpd_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         mgmt_clk,
  input  logic         rst_n,
  input  logic         mgmt_rst_n,

  input  logic [127:0] ref_data,
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [95:0]  mon_data,
  input  logic         mon_valid,
  output logic         mon_ready,

  input  logic [31:0]  pkt_in_data,
  input  logic         pkt_in_valid,
  output logic         pkt_in_ready,
  output logic [31:0]  pkt_out_data,
  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,

  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int RSP_DEPTH = (LANES < 16) ? 16 : 32;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // RESETS
  logic core_rst;
  logic mgmt_rst;

  dpd_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  dpd_reset_sync u_mgmt_reset (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .rst   (mgmt_rst)
  );

  // PACKET LINK AND DECODER
  logic                       link_rst;
  logic [31:0]                req_word;
  logic                       req_valid;
  logic                       req_pop;
  logic [31:0]                rsp_word;
  logic                       rsp_push;
  logic [$clog2(RSP_DEPTH):0] rsp_space;

  dpd_link #(
    .RSP_DEPTH (RSP_DEPTH)
  ) u_link (
    .clk           (clk),
    .core_rst      (core_rst),
    .link_rst      (link_rst),
    .req_word      (req_word),
    .req_valid     (req_valid),
    .req_pop       (req_pop),
    .rsp_word      (rsp_word),
    .rsp_push      (rsp_push),
    .rsp_space     (rsp_space),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst      (mgmt_rst),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .scan_en       (scan_en)
  );

  logic [2*LANES-1:0]         setup_order;
  logic [4*LANES-1:0]         setup_delay;
  logic [7:0]                 cfg_mon_offset;
  logic [7:0]                 cfg_iterations;
  logic [1:0]                 cfg_tag;
  logic                       start_pending;
  logic                       engine_busy;
  logic                       coef_window;
  logic [7:0]                 iterations_done;
  logic [15:0]                iteration_cycles_max;
  logic [7:0]                 forward_latency;
  logic                       swap;
  logic                       capture_set;
  logic [1:0]                 set_complete;
  logic                       gap_pulse;
  logic                       saturation_pulse;
  logic                       range_pulse;
  logic                       zero_pulse;
  logic [VECTOR_BITS*LANES-1:0] coef_x;
  logic                       coef_write;
  logic [3:0]                 coef_index;
  logic [VECTOR_BITS-1:0]     coef_data;
  logic                       pass_enable_q;

  dpd_packet #(
    .LANES     (LANES),
    .RSP_DEPTH (RSP_DEPTH)
  ) u_packet (
    .clk                  (clk),
    .core_rst             (core_rst),
    .link_rst             (link_rst),
    .req_word             (req_word),
    .req_valid            (req_valid),
    .req_pop              (req_pop),
    .rsp_word             (rsp_word),
    .rsp_push             (rsp_push),
    .rsp_space            (rsp_space),
    .setup_order          (setup_order),
    .setup_delay          (setup_delay),
    .cfg_mon_offset       (cfg_mon_offset),
    .cfg_iterations       (cfg_iterations),
    .cfg_tag              (cfg_tag),
    .start_pending        (start_pending),
    .engine_busy          (engine_busy),
    .coef_window          (coef_window),
    .iterations_done      (iterations_done),
    .iteration_cycles_max (iteration_cycles_max),
    .forward_latency      (forward_latency),
    .flag_saturation      (saturation_pulse & pass_enable_q),
    .flag_range           (range_pulse & pass_enable_q),
    .flag_zero            (zero_pulse & pass_enable_q),
    .swap                 (swap),
    .capture_set          (capture_set),
    .set_complete         (set_complete),
    .gap_pulse            (gap_pulse),
    .coef_x               (coef_x),
    .coef_write           (coef_write),
    .coef_index           (coef_index),
    .coef_data            (coef_data),
    .pass_enable_q        (pass_enable_q)
  );

  // CAPTURE WRITER
  logic         cap_we;
  logic [7:0]   cap_addr;
  logic [127:0] cap_ref_wdata;
  logic [95:0]  cap_mon_wdata;

  dpd_capture u_capture (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .ref_data      (ref_data),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .mon_data      (mon_data),
    .mon_valid     (mon_valid),
    .mon_ready     (mon_ready),
    .swap          (swap),
    .capture_set   (capture_set),
    .set_complete  (set_complete),
    .gap_pulse     (gap_pulse),
    .cap_we        (cap_we),
    .cap_addr      (cap_addr),
    .cap_ref_wdata (cap_ref_wdata),
    .cap_mon_wdata (cap_mon_wdata)
  );

  // CLOCK GATES
  // The reset opens every engine gate, so frozen units still take their reset.
  logic engine_enable;
  logic vector_enable;
  logic sequencer_clk;
  logic basis_clk;
  logic scalar_clk;
  logic vector_clk;

  assign engine_enable = pass_enable_q | core_rst;
  assign vector_enable = pass_enable_q | coef_write | core_rst;

  dpd_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  dpd_clock_gate u_basis_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (basis_clk)
  );

  dpd_clock_gate u_scalar_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (scalar_clk)
  );

  dpd_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  // SEQUENCER
  logic       ref_ce;
  logic [7:0] ref_addr;
  logic [7:0] ref_last;
  logic       mon_ce;
  logic [7:0] mon_addr;
  logic [7:0] mon_last;
  logic       residual_ce;
  logic       residual_we;
  logic [7:0] residual_addr;
  logic [7:0] residual_last;
  logic       product_ce;
  logic       product_we;
  logic [7:0] product_addr;
  logic [7:0] product_last;
  logic       mon_word_valid;
  logic       mon_word_history;
  logic       mode_adjoint;
  logic       acc_clear;
  logic       run_start;
  logic       ref_load;
  logic       residual_load;
  logic       product_load;
  logic       round_issue;
  logic [3:0] round_lane;
  logic       round_init;
  logic       update_issue;
  logic [1:0] update_kind;
  logic [3:0] update_lane;
  logic       forward_init;
  logic       qq_clear;
  logic       alpha_start;
  logic       beta_start;
  logic       gamma_clear;
  logic       gamma_commit;
  logic       acc_normalise;
  logic       direction_init;
  logic       direction_clear;
  logic       direction_normalise;
  logic       written_clear;
  logic       qsh_compute;

  dpd_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (sequencer_clk),
    .core_rst             (core_rst),
    .start_pending        (start_pending),
    .cfg_mon_offset       (cfg_mon_offset),
    .cfg_iterations       (cfg_iterations),
    .busy                 (engine_busy),
    .iterations_done      (iterations_done),
    .coef_window          (coef_window),
    .iteration_cycles_max (iteration_cycles_max),
    .forward_latency      (forward_latency),
    .ref_ce               (ref_ce),
    .ref_addr             (ref_addr),
    .ref_last             (ref_last),
    .mon_ce               (mon_ce),
    .mon_addr             (mon_addr),
    .mon_last             (mon_last),
    .residual_ce          (residual_ce),
    .residual_we          (residual_we),
    .residual_addr        (residual_addr),
    .residual_last        (residual_last),
    .product_ce           (product_ce),
    .product_we           (product_we),
    .product_addr         (product_addr),
    .product_last         (product_last),
    .mon_word_valid       (mon_word_valid),
    .mon_word_history     (mon_word_history),
    .mode_adjoint         (mode_adjoint),
    .acc_clear            (acc_clear),
    .run_start            (run_start),
    .ref_load             (ref_load),
    .residual_load        (residual_load),
    .product_load         (product_load),
    .round_issue          (round_issue),
    .round_lane           (round_lane),
    .round_init           (round_init),
    .update_issue         (update_issue),
    .update_kind          (update_kind),
    .update_lane          (update_lane),
    .forward_init         (forward_init),
    .qq_clear             (qq_clear),
    .alpha_start          (alpha_start),
    .beta_start           (beta_start),
    .gamma_clear          (gamma_clear),
    .gamma_commit         (gamma_commit),
    .acc_normalise        (acc_normalise),
    .direction_init       (direction_init),
    .direction_clear      (direction_clear),
    .direction_normalise  (direction_normalise),
    .written_clear        (written_clear),
    .qsh_compute          (qsh_compute)
  );

  // MACRO PORTS
  // A frozen engine port repeats its last read, so that the read data stays valid until the
  // gated hold register takes it on the first enabled edge.
  logic       ref_engine_ce;
  logic [7:0] ref_engine_addr;
  logic       mon_engine_ce;
  logic [7:0] mon_engine_addr;
  logic       residual_port_ce;
  logic       residual_port_we;
  logic [7:0] residual_port_addr;
  logic       product_port_ce;
  logic       product_port_we;
  logic [7:0] product_port_addr;

  assign ref_engine_ce = ~pass_enable_q | ref_ce;
  assign ref_engine_addr = pass_enable_q ? ref_addr : ref_last;
  assign mon_engine_ce = ~pass_enable_q | mon_ce;
  assign mon_engine_addr = pass_enable_q ? mon_addr : mon_last;
  assign residual_port_ce = ~pass_enable_q | residual_ce;
  assign residual_port_we = pass_enable_q & residual_we;
  assign residual_port_addr = pass_enable_q ? residual_addr : residual_last;
  assign product_port_ce = ~pass_enable_q | product_ce;
  assign product_port_we = pass_enable_q & product_we;
  assign product_port_addr = pass_enable_q ? product_addr : product_last;

  // CAPTURE SETS
  // The capture set's pair takes the capture writer's port and the other pair the engine's.
  logic [127:0] ref_rdata [2];
  logic [127:0] mon_rdata [2];
  logic [127:0] residual_rdata;
  logic [127:0] product_rdata;
  logic [127:0] write_data;
  logic [127:0] ref_engine_rdata;
  logic [95:0]  mon_engine_rdata;

  logic       set_we [2];
  logic       ref_port_ce [2];
  logic [7:0] ref_port_addr [2];
  logic       mon_port_ce [2];
  logic [7:0] mon_port_addr [2];

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic capturing;

    assign capturing = capture_set == 1'(set);
    assign set_we[set] = capturing & cap_we;
    assign ref_port_ce[set] = capturing ? cap_we : ref_engine_ce;
    assign ref_port_addr[set] = capturing ? cap_addr : ref_engine_addr;
    assign mon_port_ce[set] = capturing ? cap_we : mon_engine_ce;
    assign mon_port_addr[set] = capturing ? cap_addr : mon_engine_addr;
  end

  dpd_sram u_ref_ram0 (
    .clk   (clk),
    .ce    (ref_port_ce[0]),
    .we    (set_we[0]),
    .addr  (ref_port_addr[0]),
    .wdata (cap_ref_wdata),
    .rdata (ref_rdata[0])
  );

  dpd_sram u_ref_ram1 (
    .clk   (clk),
    .ce    (ref_port_ce[1]),
    .we    (set_we[1]),
    .addr  (ref_port_addr[1]),
    .wdata (cap_ref_wdata),
    .rdata (ref_rdata[1])
  );

  dpd_sram u_mon_ram0 (
    .clk   (clk),
    .ce    (mon_port_ce[0]),
    .we    (set_we[0]),
    .addr  (mon_port_addr[0]),
    .wdata ({32'd0, cap_mon_wdata}),
    .rdata (mon_rdata[0])
  );

  dpd_sram u_mon_ram1 (
    .clk   (clk),
    .ce    (mon_port_ce[1]),
    .we    (set_we[1]),
    .addr  (mon_port_addr[1]),
    .wdata ({32'd0, cap_mon_wdata}),
    .rdata (mon_rdata[1])
  );

  dpd_sram u_residual_ram (
    .clk   (clk),
    .ce    (residual_port_ce),
    .we    (residual_port_we),
    .addr  (residual_port_addr),
    .wdata (write_data),
    .rdata (residual_rdata)
  );

  dpd_sram u_product_ram (
    .clk   (clk),
    .ce    (product_port_ce),
    .we    (product_port_we),
    .addr  (product_port_addr),
    .wdata (write_data),
    .rdata (product_rdata)
  );

  assign ref_engine_rdata = capture_set ? ref_rdata[0] : ref_rdata[1];
  assign mon_engine_rdata = capture_set ? mon_rdata[0][95:0] : mon_rdata[1][95:0];

  // BASIS GENERATOR
  logic [16*LANES-1:0] phi;
  logic                phi_valid;

  dpd_basis #(
    .LANES (LANES)
  ) u_basis (
    .clk              (basis_clk),
    .core_rst         (core_rst),
    .mon_rdata        (mon_engine_rdata),
    .mon_word_valid   (mon_word_valid),
    .mon_word_history (mon_word_history),
    .setup_clk        (clk),
    .setup_load       (swap),
    .setup_order      (setup_order),
    .setup_delay      (setup_delay),
    .phi              (phi),
    .phi_valid        (phi_valid)
  );

  // MULTIPLY ARRAY
  logic [VECTOR_BITS*LANES-1:0] operand;
  logic [SAMPLE_BITS-1:0]       resid;
  logic [ACC_BITS-1:0]          fwd_sum;
  logic                         fwd_valid;
  logic [ACC_BITS*LANES-1:0]    acc;

  dpd_array #(
    .LANES (LANES)
  ) u_array (
    .clk          (clk),
    .core_rst     (core_rst),
    .gate_enable  (engine_enable),
    .scan_en      (scan_en),
    .mode_adjoint (mode_adjoint),
    .phi_valid    (phi_valid),
    .phi          (phi),
    .operand      (operand),
    .resid        (resid),
    .acc_clear    (acc_clear),
    .fwd_sum      (fwd_sum),
    .fwd_valid    (fwd_valid),
    .acc          (acc)
  );

  // SCALAR UNIT
  logic [24:0]            rounded;
  logic                   rounded_valid;
  logic [VECTOR_BITS-1:0] step;
  logic [SHIFT_BITS-1:0]  shift_r;
  logic [SHIFT_BITS-1:0]  shift_x;
  logic [SHIFT_BITS-1:0]  shift_b;
  logic [SHIFT_BITS-1:0]  shift_s;
  logic [SHIFT_BITS-1:0]  shift_p;
  logic [39:0]            square;
  logic                   square_valid;
  logic [40:0]            direction;
  logic                   direction_valid;
  logic [VECTOR_BITS-1:0] direction_written;
  logic                   direction_written_valid;

  dpd_scalar #(
    .LANES (LANES)
  ) u_scalar (
    .clk                     (scalar_clk),
    .core_rst                (core_rst),
    .run_clear               (run_start),
    .forward_init            (forward_init),
    .qq_clear                (qq_clear),
    .alpha_start             (alpha_start),
    .beta_start              (beta_start),
    .gamma_clear             (gamma_clear),
    .gamma_commit            (gamma_commit),
    .acc_normalise           (acc_normalise),
    .direction_init          (direction_init),
    .direction_clear         (direction_clear),
    .direction_normalise     (direction_normalise),
    .written_clear           (written_clear),
    .qsh_compute             (qsh_compute),
    .fwd_sum                 (fwd_sum),
    .fwd_valid               (fwd_valid),
    .acc                     (acc),
    .square                  (square),
    .square_valid            (square_valid),
    .direction               (direction),
    .direction_valid         (direction_valid),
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
    .flag_range              (range_pulse),
    .flag_zero               (zero_pulse)
  );

  // VECTOR UNIT
  dpd_vector #(
    .LANES (LANES)
  ) u_vector (
    .clk                     (vector_clk),
    .free_clk                (clk),
    .core_rst                (core_rst),
    .vector_enable           (vector_enable),
    .scan_en                 (scan_en),
    .coef_write              (coef_write),
    .coef_index              (coef_index),
    .coef_data               (coef_data),
    .coef_x                  (coef_x),
    .operand                 (operand),
    .resid                   (resid),
    .acc                     (acc),
    .ref_rdata               (ref_engine_rdata),
    .ref_load                (ref_load),
    .residual_rdata          (residual_rdata),
    .residual_load           (residual_load),
    .product_rdata           (product_rdata),
    .product_load            (product_load),
    .write_data              (write_data),
    .rounded                 (rounded),
    .rounded_valid           (rounded_valid),
    .forward_init            (forward_init),
    .step                    (step),
    .shift_r                 (shift_r),
    .shift_x                 (shift_x),
    .shift_b                 (shift_b),
    .shift_s                 (shift_s),
    .shift_p                 (shift_p),
    .square                  (square),
    .square_valid            (square_valid),
    .direction               (direction),
    .direction_valid         (direction_valid),
    .direction_written       (direction_written),
    .direction_written_valid (direction_written_valid),
    .run_start               (run_start),
    .round_issue             (round_issue),
    .round_lane              (round_lane),
    .round_init              (round_init),
    .update_issue            (update_issue),
    .update_kind             (update_kind),
    .update_lane             (update_lane),
    .flag_saturation         (saturation_pulse)
  );

endmodule
