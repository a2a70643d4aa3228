// Pass schedule, macro addresses and run status of the engine.
module dpd_sequencer
  import dpd_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        core_rst,

  // RUN CONTROL
  input  logic        start_pending,
  input  logic [7:0]  cfg_mon_offset,
  input  logic [7:0]  cfg_iterations,
  output logic        busy,
  output logic [7:0]  iterations_done,
  output logic        coef_window,
  output logic [15:0] iteration_cycles_max,
  output logic [7:0]  forward_latency,

  // MACRO PORTS
  output logic        ref_ce,
  output logic [7:0]  ref_addr,
  output logic [7:0]  ref_last,
  output logic        mon_ce,
  output logic [7:0]  mon_addr,
  output logic [7:0]  mon_last,
  output logic        residual_ce,
  output logic        residual_we,
  output logic [7:0]  residual_addr,
  output logic [7:0]  residual_last,
  output logic        product_ce,
  output logic        product_we,
  output logic [7:0]  product_addr,
  output logic [7:0]  product_last,

  // BASIS AND ARRAY
  output logic        mon_word_valid,
  output logic        mon_word_history,
  output logic        mode_adjoint,
  output logic        acc_clear,

  // VECTOR UNIT
  output logic        run_start,
  output logic        ref_load,
  output logic        residual_load,
  output logic        product_load,
  output logic        round_issue,
  output logic [3:0]  round_lane,
  output logic        round_init,
  output logic        update_issue,
  output logic [1:0]  update_kind,
  output logic [3:0]  update_lane,

  // SCALAR UNIT
  output logic        forward_init,
  output logic        qq_clear,
  output logic        alpha_start,
  output logic        beta_start,
  output logic        gamma_clear,
  output logic        gamma_commit,
  output logic        acc_normalise,
  output logic        direction_init,
  output logic        direction_clear,
  output logic        direction_normalise,
  output logic        written_clear,
  output logic        qsh_compute
);

  localparam logic [1:0] KIND_X = 2'd1;
  localparam logic [1:0] KIND_P_FIRST = 2'd2;
  localparam logic [1:0] KIND_P_SECOND = 2'd3;

  // PASS TIMING
  // A pass reads monitor frame f (two history words, then words 0 to 255) in cycle 8f + 1.
  // Each constant below is the pass cycle in which the register for word 0 is loaded, so the
  // macro sees the access one cycle later.
  localparam int FIRST_WORD = 8 * HISTORY_WORDS;
  localparam int PHI_LAT = 2 + BASIS_LAT;
  localparam int PRODUCT_READ = FIRST_WORD - ADJOINT_READ_LEAD;
  localparam int RESIDUAL_READ = PRODUCT_READ + MULTIPLY_LAT + 1;
  localparam int WRITE_BACK = PRODUCT_READ + ADJOINT_WRITE_LAT;
  localparam int REF_READ = FIRST_WORD + FORWARD_SUM_LAT + ROUND_LAT - 2;
  localparam int FORWARD_WRITE = FIRST_WORD + FORWARD_WRITE_LAT;
  localparam int LAST_PHI = FIRST_WORD + 8 * (WORDS - 1) + PHI_LAT + WORD_SAMPLES - 1;
  localparam int ALPHA_LOAD = LAST_PHI + ARRAY_FWD_LAT + ROUND_LAT + MULTIPLY_LAT;
  localparam int FORWARD_CYCLES = ALPHA_LOAD + 1 + DIVIDE_LAT - (PRODUCT_READ + 3);
  localparam int INIT_FORWARD_CYCLES = FORWARD_WRITE + 8 * (WORDS - 1) + 1;
  localparam int ADJOINT_CYCLES = LAST_PHI + ARRAY_ACC_LAT - 1;

  // TAIL TIMING
  // Tail cycle k loads the strobes seen in cycle a + k, where the accumulators are final in a.
  localparam int TAIL_ROUND = 1;
  localparam int TAIL_INIT_DIRECTION = 2;
  localparam int TAIL_INIT_QSH = TAIL_ROUND + LANES + 3;
  localparam int TAIL_GAMMA = TAIL_ROUND + LANES + 5;
  localparam int TAIL_X = TAIL_ROUND + LANES + 2;
  localparam int TAIL_X_DONE = TAIL_X + LANES + 4;
  localparam int TAIL_P_FIRST = TAIL_GAMMA + DIVIDE_LAT;
  localparam int TAIL_DIRECTION = TAIL_P_FIRST + LANES + 5;
  localparam int TAIL_P_SECOND = TAIL_DIRECTION - 4;
  localparam int TAIL_QSH = TAIL_P_SECOND + LANES + 7;
  localparam int TAIL_NEXT_FORWARD = TAIL_P_SECOND + LANES + 6 - (FIRST_WORD + PHI_LAT);

  function automatic logic word_hit(input logic [11:0] cycle, input logic [11:0] base);
    logic [11:0] offset;
    offset = cycle - base;
    return (offset < 12'(8 * WORDS)) & (offset[2:0] == 3'd0);
  endfunction

  function automatic logic [7:0] word_index(input logic [11:0] cycle, input logic [11:0] base);
    logic [11:0] offset;
    offset = cycle - base;
    return offset[10:3];
  endfunction

  // RUN STATE
  logic        pass_active;
  logic        pass_adjoint;
  logic        pass_init;
  logic [11:0] pass_cycle;
  logic        tail_active;
  logic        tail_init;
  logic        tail_last;
  logic [6:0]  tail_cycle;
  logic        take_start;
  logic        forward_end;
  logic        adjoint_end;
  logic        next_forward;
  logic        tail_end;
  logic        run_end;
  logic        tail_iteration;

  assign take_start = start_pending & ~busy;
  assign forward_end = pass_active & ~pass_adjoint & (pass_cycle == 12'(pass_init ? INIT_FORWARD_CYCLES - 1 : FORWARD_CYCLES - 1));
  assign adjoint_end = pass_active & pass_adjoint & (pass_cycle == 12'(ADJOINT_CYCLES - 1));
  assign next_forward = tail_active & ~tail_last & (tail_cycle == 7'(tail_init ? 0 : TAIL_NEXT_FORWARD));
  assign tail_end = tail_active & (tail_cycle == 7'(tail_init ? TAIL_GAMMA : (tail_last ? TAIL_X_DONE : TAIL_QSH)));
  assign run_end = tail_end & tail_last;
  assign tail_iteration = tail_active & ~tail_init;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy <= 1'b0;
      pass_active <= 1'b0;
      pass_adjoint <= 1'b0;
      pass_init <= 1'b0;
      pass_cycle <= '0;
    end else if (take_start) begin
      busy <= 1'b1;
      pass_active <= 1'b1;
      pass_adjoint <= 1'b0;
      pass_init <= 1'b1;
      pass_cycle <= '0;
    end else begin
      if (run_end) begin
        busy <= 1'b0;
      end
      if (forward_end) begin
        pass_adjoint <= 1'b1;
        pass_cycle <= '0;
      end else if (adjoint_end) begin
        pass_active <= 1'b0;
        pass_adjoint <= 1'b0;
      end else if (next_forward) begin
        pass_active <= 1'b1;
        pass_adjoint <= 1'b0;
        pass_init <= 1'b0;
        pass_cycle <= '0;
      end else if (pass_active) begin
        pass_cycle <= pass_cycle + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst | take_start) begin
      tail_active <= 1'b0;
      tail_init <= 1'b0;
      tail_last <= 1'b0;
      tail_cycle <= '0;
    end else if (adjoint_end) begin
      tail_active <= 1'b1;
      tail_init <= pass_init;
      tail_last <= pass_init ? (cfg_iterations == 8'd0) : (iterations_done + 8'd1 == cfg_iterations);
      tail_cycle <= '0;
    end else if (tail_end) begin
      tail_active <= 1'b0;
    end else if (tail_active) begin
      tail_cycle <= tail_cycle + 7'd1;
    end
  end

  // PASS EVENTS
  logic       forward_pass;
  logic       adjoint_pass;
  logic       mon_read;
  logic       mon_history;
  logic [7:0] mon_word;
  logic       ref_read;
  logic       product_read;
  logic       residual_read;
  logic       forward_write;
  logic       back_write;

  assign forward_pass = pass_active & ~pass_adjoint;
  assign adjoint_pass = pass_active & pass_adjoint;
  assign mon_read = pass_active & (pass_cycle < 12'(8 * (WORDS + HISTORY_WORDS))) & (pass_cycle[2:0] == 3'd0);
  assign mon_history = pass_cycle < 12'(FIRST_WORD);
  assign mon_word = pass_cycle[10:3] - 8'(HISTORY_WORDS) + cfg_mon_offset;
  assign ref_read = forward_pass & pass_init & word_hit(pass_cycle, 12'(REF_READ));
  assign product_read = adjoint_pass & ~pass_init & word_hit(pass_cycle, 12'(PRODUCT_READ));
  assign residual_read = adjoint_pass & word_hit(pass_cycle, 12'(RESIDUAL_READ));
  assign forward_write = forward_pass & word_hit(pass_cycle, 12'(FORWARD_WRITE));
  assign back_write = adjoint_pass & ~pass_init & word_hit(pass_cycle, 12'(WRITE_BACK));

  // MACRO PORTS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ref_ce <= 1'b0;
      mon_ce <= 1'b0;
      residual_ce <= 1'b0;
      residual_we <= 1'b0;
      product_ce <= 1'b0;
      product_we <= 1'b0;
    end else begin
      ref_ce <= ref_read;
      mon_ce <= mon_read;
      residual_ce <= residual_read | (forward_write & pass_init) | back_write;
      residual_we <= (forward_write & pass_init) | back_write;
      product_ce <= product_read | (forward_write & ~pass_init);
      product_we <= forward_write & ~pass_init;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_read) begin
      ref_addr <= word_index(pass_cycle, 12'(REF_READ));
    end
    if (mon_read) begin
      mon_addr <= mon_word;
    end
    if (residual_read) begin
      residual_addr <= word_index(pass_cycle, 12'(RESIDUAL_READ));
    end else if (forward_write) begin
      residual_addr <= word_index(pass_cycle, 12'(FORWARD_WRITE));
    end else if (back_write) begin
      residual_addr <= word_index(pass_cycle, 12'(WRITE_BACK));
    end
    if (product_read) begin
      product_addr <= word_index(pass_cycle, 12'(PRODUCT_READ));
    end else if (forward_write) begin
      product_addr <= word_index(pass_cycle, 12'(FORWARD_WRITE));
    end
  end

  // While the engine is frozen each port repeats the last read it made, which keeps the
  // read data valid for a hold register that has not yet taken it.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ref_last <= '0;
      mon_last <= '0;
      residual_last <= '0;
      product_last <= '0;
    end else begin
      if (ref_ce) begin
        ref_last <= ref_addr;
      end
      if (mon_ce) begin
        mon_last <= mon_addr;
      end
      if (residual_ce & ~residual_we) begin
        residual_last <= residual_addr;
      end
      if (product_ce & ~product_we) begin
        product_last <= product_addr;
      end
    end
  end

  // UNIT STROBES
  logic round_now;
  logic x_now;
  logic p_first_now;
  logic p_second_now;

  assign round_now = tail_active & (tail_cycle >= 7'(TAIL_ROUND)) & (tail_cycle < 7'(TAIL_ROUND + LANES));
  assign x_now = tail_iteration & (tail_cycle >= 7'(TAIL_X)) & (tail_cycle < 7'(TAIL_X + LANES));
  assign p_first_now = tail_iteration & ~tail_last & (tail_cycle >= 7'(TAIL_P_FIRST)) & (tail_cycle < 7'(TAIL_P_FIRST + LANES));
  assign p_second_now = tail_iteration & ~tail_last & (tail_cycle >= 7'(TAIL_P_SECOND)) & (tail_cycle < 7'(TAIL_P_SECOND + LANES));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mon_word_valid <= 1'b0;
      ref_load <= 1'b0;
      residual_load <= 1'b0;
      product_load <= 1'b0;
      acc_clear <= 1'b0;
      run_start <= 1'b0;
      round_issue <= 1'b0;
      update_issue <= 1'b0;
      qq_clear <= 1'b0;
      alpha_start <= 1'b0;
      beta_start <= 1'b0;
      gamma_clear <= 1'b0;
      gamma_commit <= 1'b0;
      acc_normalise <= 1'b0;
      direction_init <= 1'b0;
      direction_clear <= 1'b0;
      direction_normalise <= 1'b0;
      written_clear <= 1'b0;
      qsh_compute <= 1'b0;
    end else begin
      mon_word_valid <= mon_ce;
      ref_load <= ref_ce;
      residual_load <= residual_ce & ~residual_we;
      product_load <= product_ce & ~product_we;
      acc_clear <= adjoint_pass & (pass_cycle == 12'd0);
      run_start <= take_start;
      round_issue <= round_now;
      update_issue <= x_now | p_first_now | p_second_now;
      qq_clear <= forward_pass & ~pass_init & (pass_cycle == 12'd0);
      alpha_start <= forward_pass & ~pass_init & (pass_cycle == 12'(ALPHA_LOAD));
      beta_start <= tail_iteration & (tail_cycle == 7'(TAIL_GAMMA));
      gamma_clear <= tail_active & (tail_cycle == 7'd0);
      gamma_commit <= tail_active & tail_init & (tail_cycle == 7'(TAIL_GAMMA));
      acc_normalise <= tail_active & (tail_cycle == 7'd0);
      direction_init <= tail_active & tail_init & (tail_cycle == 7'(TAIL_INIT_DIRECTION));
      direction_clear <= tail_iteration & (tail_cycle == 7'(TAIL_P_FIRST));
      direction_normalise <= tail_iteration & ~tail_last & (tail_cycle == 7'(TAIL_DIRECTION));
      written_clear <= tail_active & (tail_cycle == 7'(tail_init ? TAIL_INIT_DIRECTION : TAIL_P_SECOND));
      qsh_compute <= tail_active & ~tail_last & (tail_cycle == 7'(tail_init ? TAIL_INIT_QSH : TAIL_QSH));
    end
  end

  always_ff @(posedge clk) begin
    mon_word_history <= mon_history;
    round_lane <= 4'(tail_cycle - 7'(TAIL_ROUND));
    round_init <= tail_init;
    if (x_now) begin
      update_kind <= KIND_X;
      update_lane <= 4'(tail_cycle - 7'(TAIL_X));
    end else if (p_first_now) begin
      update_kind <= KIND_P_FIRST;
      update_lane <= 4'(tail_cycle - 7'(TAIL_P_FIRST));
    end else begin
      update_kind <= KIND_P_SECOND;
      update_lane <= 4'(tail_cycle - 7'(TAIL_P_SECOND));
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mode_adjoint <= 1'b0;
      forward_init <= 1'b0;
    end else begin
      mode_adjoint <= pass_adjoint;
      forward_init <= pass_init;
    end
  end

  // STATUS
  // The x-update window is widened by two cycles on each side to cover the freeze request path.
  always_ff @(posedge clk) begin
    if (core_rst | take_start) begin
      iterations_done <= '0;
      coef_window <= 1'b0;
    end else begin
      if (tail_iteration & (tail_cycle == 7'(TAIL_X_DONE))) begin
        iterations_done <= iterations_done + 8'd1;
      end
      coef_window <= tail_iteration & (tail_cycle >= 7'(TAIL_X + 2)) & (tail_cycle <= 7'(TAIL_X_DONE + 1));
    end
  end

  // ITERATION TIME
  // An iteration is counted from the previous coefficient update, or from the first forward
  // pass, to its own coefficient update.
  logic        iteration_running;
  logic [15:0] iteration_count;
  logic        iteration_done;

  assign iteration_done = tail_iteration & (tail_cycle == 7'(TAIL_X_DONE));

  always_ff @(posedge clk) begin
    if (core_rst | take_start) begin
      iteration_running <= 1'b0;
      iteration_count <= '0;
      iteration_cycles_max <= '0;
    end else begin
      if (iteration_done & (iteration_count + 16'd1 > iteration_cycles_max) & (iteration_count != 16'hffff)) begin
        iteration_cycles_max <= iteration_count + 16'd1;
      end else if (iteration_done & (iteration_count == 16'hffff)) begin
        iteration_cycles_max <= 16'hffff;
      end
      if (next_forward & tail_init) begin
        iteration_running <= 1'b1;
        iteration_count <= '0;
      end else if (run_end) begin
        iteration_running <= 1'b0;
      end else if (iteration_done) begin
        iteration_count <= '0;
      end else if (iteration_running & (iteration_count != 16'hffff)) begin
        iteration_count <= iteration_count + 16'd1;
      end
    end
  end

  // FORWARD LATENCY
  // Measured on the last word of each forward pass, from its monitor read to the write of the
  // word that holds its last sample.
  localparam int LAST_READ = 8 * (WORDS + HISTORY_WORDS - 1);

  logic       latency_running;
  logic [7:0] latency_count;
  logic       latency_stop;

  assign latency_stop = latency_running & forward_write & (word_index(pass_cycle, 12'(FORWARD_WRITE)) == 8'(WORDS - 1));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      latency_running <= 1'b0;
      latency_count <= '0;
      forward_latency <= '0;
    end else if (forward_pass & (pass_cycle == 12'(LAST_READ))) begin
      latency_running <= 1'b1;
      latency_count <= '0;
    end else if (latency_stop) begin
      assert (latency_count + 8'd1 <= 8'(FORWARD_LATENCY_MAX));
      latency_running <= 1'b0;
      forward_latency <= latency_count + 8'd1;
    end else if (latency_running) begin
      latency_count <= latency_count + 8'd1;
    end
  end

endmodule
