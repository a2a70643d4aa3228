// Packet decoder with the setup registers, status and the pass-enable register.
module dpd_packet #(
  parameter int LANES = 12,
  parameter int RSP_DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       core_rst,
  input  logic                       link_rst,

  // REQUEST AND RESPONSE BUFFERS
  input  logic [31:0]                req_word,
  input  logic                       req_valid,
  output logic                       req_pop,
  output logic [31:0]                rsp_word,
  output logic                       rsp_push,
  input  logic [$clog2(RSP_DEPTH):0] rsp_space,

  // SHADOW TAP SETUP
  output logic [2*LANES-1:0]         setup_order,
  output logic [4*LANES-1:0]         setup_delay,

  // ACTIVE SETUP
  output logic [7:0]                 cfg_mon_offset,
  output logic [7:0]                 cfg_iterations,
  output logic [1:0]                 cfg_tag,

  // RUN CONTROL
  output logic                       start_pending,
  input  logic                       engine_busy,
  input  logic                       coef_window,
  input  logic [7:0]                 iterations_done,
  input  logic [15:0]                iteration_cycles_max,
  input  logic [7:0]                 forward_latency,
  input  logic                       flag_saturation,
  input  logic                       flag_range,
  input  logic                       flag_zero,

  // CAPTURE SETS
  output logic                       swap,
  input  logic                       capture_set,
  input  logic [1:0]                 set_complete,
  input  logic                       gap_pulse,

  // COEFFICIENTS
  input  logic [20*LANES-1:0]        coef_x,
  output logic                       coef_write,
  output logic [3:0]                 coef_index,
  output logic [19:0]                coef_data,

  output logic                       pass_enable_q
);

  localparam int SPACE_WIDTH = $clog2(RSP_DEPTH) + 1;

  localparam logic [3:0] OP_SETUP   = 4'd1;
  localparam logic [3:0] OP_START   = 4'd2;
  localparam logic [3:0] OP_STATUS  = 4'd3;
  localparam logic [3:0] OP_READ    = 4'd4;
  localparam logic [3:0] OP_WRITE   = 4'd5;
  localparam logic [3:0] OP_CONTROL = 4'd6;

  localparam logic [SPACE_WIDTH-1:0] READ_WORDS   = SPACE_WIDTH'(LANES + 1);
  localparam logic [SPACE_WIDTH-1:0] STATUS_WORDS = SPACE_WIDTH'(3);

  typedef enum logic [2:0] {
    PARSE_IDLE,
    PARSE_WRITE,
    PARSE_WAIT,
    PARSE_SETTLE,
    PARSE_COPY,
    PARSE_STATUS,
    PARSE_TIMING
  } parse_state_t;

  // PARSE STATE
  parse_state_t state_q;
  logic [31:0]  word_q;
  logic         word_valid_q;
  logic [3:0]   lane_q;           // write or copy position
  logic         write_accept_q;
  logic         respond_read_q;   // response waiting is a READ
  logic [7:0]   respond_address_q;
  logic         vector_access_q;

  // SETUP REGISTERS
  logic [2*LANES-1:0] shadow_order_q;
  logic [4*LANES-1:0] shadow_delay_q;
  logic [7:0]         shadow_mon_offset_q;
  logic [7:0]         shadow_iterations_q;
  logic [1:0]         shadow_tag_q;

  // RUN AND STATUS
  logic       run_q;
  logic       step_q;
  logic       start_refused_q;
  logic       write_refused_q;
  logic       dropped_q;
  logic       saturation_q;
  logic       range_q;
  logic       zero_q;
  logic [3:0] gap_count_q;

  // DECODE
  logic       is_header;
  logic [3:0] opcode;
  logic [7:0] address;
  logic [7:0]  data;     // bits 15:8 are not used by any request
  logic       decode;
  logic       data_take;
  logic       word_take;
  logic       busy;
  logic       idle;
  logic       setup_write;
  logic       start_request;
  logic       start_accept;
  logic       write_request;
  logic       control_request;
  logic       respond_request;
  logic       drop;
  logic       freeze;
  logic       respond_go;
  logic       status_clear;
  logic [19:0] lane_value;
  logic [31:0] status_word;
  logic [31:0] timing_word;
  logic [31:0] header_word;

  assign is_header = word_q[31];
  assign opcode = word_q[27:24];
  assign address = word_q[23:16];
  assign data = word_q[7:0];

  assign busy = engine_busy | start_pending;
  assign idle = ~busy;

  // The decoder stops, without losing its place, while the core is in reset and the link is not
  // yet. Words that reach it then are flushed when the link reset follows.
  assign req_pop = req_valid & ~word_valid_q & ~core_rst;

  assign decode = word_valid_q & (state_q == PARSE_IDLE) & ~core_rst;
  assign data_take = word_valid_q & ~is_header & (state_q == PARSE_WRITE) & ~core_rst;
  assign word_take = decode | data_take;

  assign setup_write = decode & is_header & (opcode == OP_SETUP);
  assign start_request = decode & is_header & (opcode == OP_START);
  assign start_accept = start_request & idle & set_complete[capture_set];
  assign write_request = decode & is_header & (opcode == OP_WRITE);
  assign control_request = decode & is_header & (opcode == OP_CONTROL);
  assign respond_request = decode & is_header & ((opcode == OP_STATUS) | (opcode == OP_READ));
  assign drop = decode & (~is_header | (opcode == 4'd0) | (opcode > OP_CONTROL));

  // A READ during a run freezes the engine, and so waits for the end of the coefficient window.
  assign freeze = respond_read_q & run_q & busy;
  assign respond_go = (state_q == PARSE_WAIT) & ~core_rst & (respond_read_q ? (rsp_space >= READ_WORDS) & ~(freeze & coef_window) : (rsp_space >= STATUS_WORDS));
  assign status_clear = (state_q == PARSE_STATUS) & ~core_rst;

  // HOLDING REGISTER
  always_ff @(posedge clk) begin
    if (req_pop)
      word_q <= req_word;
  end

  always_ff @(posedge clk) begin
    if (link_rst)
      word_valid_q <= 1'b0;
    else if (req_pop)
      word_valid_q <= 1'b1;
    else if (word_take)
      word_valid_q <= 1'b0;
  end

  // PARSER
  always_ff @(posedge clk) begin
    if (link_rst) begin
      state_q <= PARSE_IDLE;
      lane_q <= 4'd0;
      write_accept_q <= 1'b0;
      respond_read_q <= 1'b0;
      respond_address_q <= 8'd0;
      vector_access_q <= 1'b0;
    end
    else if (~core_rst) begin
      case (state_q)
        PARSE_IDLE: begin
          lane_q <= 4'd0;
          if (write_request) begin
            state_q <= PARSE_WRITE;
            write_accept_q <= idle;
          end
          if (respond_request) begin
            state_q <= PARSE_WAIT;
            respond_read_q <= (opcode == OP_READ);
            respond_address_q <= address;
          end
        end
        PARSE_WRITE: begin
          if (word_valid_q & is_header)
            state_q <= PARSE_IDLE;
          if (data_take) begin
            lane_q <= lane_q + 4'd1;
            if (lane_q == 4'(LANES - 1))
              state_q <= PARSE_IDLE;
          end
        end
        PARSE_WAIT: begin
          if (respond_go & respond_read_q) begin
            state_q <= PARSE_SETTLE;
            vector_access_q <= freeze;
          end
          if (respond_go & ~respond_read_q)
            state_q <= PARSE_STATUS;
        end
        PARSE_SETTLE: begin
          state_q <= PARSE_COPY;
        end
        PARSE_COPY: begin
          lane_q <= lane_q + 4'd1;
          if (lane_q == 4'(LANES - 1)) begin
            state_q <= PARSE_IDLE;
            vector_access_q <= 1'b0;
          end
        end
        PARSE_STATUS: begin
          state_q <= PARSE_TIMING;
        end
        default: begin
          state_q <= PARSE_IDLE;
        end
      endcase
    end
  end

  // RESPONSE WORDS
  always_comb begin
    lane_value = 20'd0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_q == 4'(k))
        lane_value = coef_x[20*k +: 20];
    end
  end

  assign header_word = {1'b1, 3'b000, respond_read_q ? OP_READ : OP_STATUS, respond_address_q, respond_read_q ? 16'(LANES) : 16'd2};
  assign status_word = {4'd0, gap_count_q, iterations_done, 2'b00, cfg_tag, 1'b0, zero_q, range_q, saturation_q,
                        dropped_q, write_refused_q, start_refused_q, run_q, capture_set, set_complete, busy};
  assign timing_word = {8'd0, forward_latency, iteration_cycles_max};

  always_ff @(posedge clk) begin
    if (link_rst | core_rst)
      rsp_push <= 1'b0;
    else
      rsp_push <= respond_go | (state_q == PARSE_COPY) | (state_q == PARSE_STATUS) | (state_q == PARSE_TIMING);
  end

  always_ff @(posedge clk) begin
    case (state_q)
      PARSE_COPY:   rsp_word <= {12'd0, lane_value};
      PARSE_STATUS: rsp_word <= status_word;
      PARSE_TIMING: rsp_word <= timing_word;
      default:      rsp_word <= header_word;
    endcase
  end

  // COEFFICIENT WRITES
  always_ff @(posedge clk) begin
    if (link_rst | core_rst)
      coef_write <= 1'b0;
    else
      coef_write <= data_take & write_accept_q;
  end

  always_ff @(posedge clk) begin
    coef_index <= lane_q;
    coef_data <= word_q[19:0];
  end

  // SETUP, SHADOW AND ACTIVE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      shadow_order_q <= '0;
      shadow_delay_q <= '0;
      shadow_mon_offset_q <= 8'd0;
      shadow_iterations_q <= 8'd10;
      shadow_tag_q <= 2'd0;
    end
    else if (setup_write) begin
      for (int k = 0; k < LANES; k++) begin
        if (address == 8'(k)) begin
          shadow_delay_q[4*k +: 4] <= data[3:0];
          shadow_order_q[2*k +: 2] <= data[5:4];
        end
      end
      if (address == 8'h10)
        shadow_mon_offset_q <= data[7:0];
      if (address == 8'h11)
        shadow_iterations_q <= data[7:0];
      if (address == 8'h12)
        shadow_tag_q <= data[1:0];
    end
  end

  // The active tap setup is held in the basis generator, beside its multiplexers.
  assign setup_order = shadow_order_q;
  assign setup_delay = shadow_delay_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_mon_offset <= 8'd0;
      cfg_iterations <= 8'd10;
      cfg_tag <= 2'd0;
    end
    else if (start_accept) begin
      cfg_mon_offset <= shadow_mon_offset_q;
      cfg_iterations <= shadow_iterations_q;
      cfg_tag <= shadow_tag_q;
    end
  end

  // START
  // start_pending is on the free-running clock and is held until the engine shows busy, so a
  // start taken while the engine is frozen waits for its next enabled edge.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_pending <= 1'b0;
      swap <= 1'b0;
    end
    else begin
      start_pending <= (start_pending & ~engine_busy) | start_accept;
      swap <= start_accept;
    end
  end

  // RUN, STEP AND PASS ENABLE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      run_q <= 1'b1;
      step_q <= 1'b0;
    end
    else begin
      if (control_request)
        run_q <= data[0];
      step_q <= control_request & data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      pass_enable_q <= 1'b1;
    else
      pass_enable_q <= (run_q & ~vector_access_q) | step_q;
  end

  // STICKY FLAGS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_refused_q <= 1'b0;
      write_refused_q <= 1'b0;
      dropped_q <= 1'b0;
      saturation_q <= 1'b0;
      range_q <= 1'b0;
      zero_q <= 1'b0;
      gap_count_q <= 4'd0;
    end
    else begin
      start_refused_q <= (start_refused_q & ~status_clear) | (start_request & ~start_accept);
      write_refused_q <= (write_refused_q & ~status_clear) | (write_request & busy);
      dropped_q <= (dropped_q & ~status_clear) | drop;
      saturation_q <= (saturation_q & ~status_clear) | flag_saturation;
      range_q <= (range_q & ~status_clear) | flag_range;
      zero_q <= (zero_q & ~status_clear) | flag_zero;
      if (status_clear)
        gap_count_q <= {3'd0, gap_pulse};
      else if (gap_pulse & (gap_count_q != 4'd15))
        gap_count_q <= gap_count_q + 4'd1;
    end
  end

endmodule
