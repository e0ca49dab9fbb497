module zfp_control (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         stream_held,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         beat_ready,
  output logic         feedback_valid,
  output logic [1:0]   feedback_user,
  output logic [8:0]   feedback_tone,
  output logic [99:0]  feedback_data,
  input  logic         feedback_ready,
  input  logic         reading,
  input  logic [8:0]   read_front,
  output logic         word_valid,
  output logic [31:0]  word_data,
  output logic         word_last,
  input  logic         word_ready,
  output logic         reg_req_valid,
  output logic         reg_req_write,
  output logic [1:0]   reg_req_lane,
  output logic [3:0]   reg_req_addr,
  output logic [31:0]  reg_req_wdata,
  input  logic         reg_rsp_valid,
  input  logic [31:0]  reg_rsp_data,
  input  logic [3:0]   tone_done,
  output logic         start,
  output logic [15:0]  noise,
  output logic [3:0]   sounding_number
);

  localparam logic [7:0] FEEDBACK_TYPE = 8'h01;
  localparam logic [7:0] CONFIG_TYPE = 8'h02;
  localparam logic [7:0] RESPONSE_KIND = 8'hA1;
  localparam logic [7:0] DONE_KIND = 8'hD0;

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CTRL_ADDRESS = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS = 8'h02;
  localparam logic [7:0] NOISE_ADDRESS = 8'h03;
  localparam logic [7:0] COUNT_ADDRESS = 8'h04;
  localparam logic [7:0] ERRORS_ADDRESS = 8'h05;
  localparam logic [7:0] CYCLES_ADDRESS = 8'h06;

  localparam logic [31:0] ID_VALUE = 32'h5A46_5001;
  localparam logic [15:0] NOISE_RESET = 16'h0400;
  localparam logic [9:0] TONES = 10'd512;

  typedef enum logic [2:0] {
    HEADER,
    FEEDBACK,
    COMMAND,
    LANE_WAIT,
    DISCARD
  } parse_state_t;

  parse_state_t state;

  logic [7:0]  beat_type;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  logic        lane_access;
  logic        feedback_held;
  logic        take;
  logic        word_free;
  logic        emit;
  logic [31:0] emit_data;
  logic        emit_last;
  logic        response_open;
  logic        command_last;
  logic        lane_busy;
  logic        lane_answered;
  logic        response_valid;
  logic [31:0] response_data;
  logic [31:0] register_value;
  logic        top_write;
  logic        start_request;

  logic        busy;
  logic        start_ignored;
  logic        packet_error;
  logic [3:0]  feedback_flags;
  logic [3:0]  missing;
  logic [15:0] sounding_count;
  logic [15:0] packet_errors;
  logic [15:0] sounding_cycles;
  logic [15:0] cycle_counter;
  logic [31:0] status;

  logic [3:0]  done_pulses;
  logic [2:0]  done_increment;
  logic [9:0]  done_count;
  logic [9:0]  done_count_next;
  logic        complete;
  logic        done_pending;
  logic [15:0] done_header;
  logic        send_done;

  // beat fields
  assign beat_type = beat_data[7:0];
  assign command_write = beat_data[0];
  assign command_address = beat_data[15:8];
  assign command_data = beat_data[63:32];
  assign lane_access = command_address[7:6] == 2'b01;
  assign word_free = !word_valid || word_ready;

  // a feedback beat waits until the running sounding has read its tone, so
  // that the sounding sees the store as it was at its start
  assign feedback_held = reading && feedback_tone >= read_front;

  // beat acceptance
  always_comb begin
    beat_ready = 1'b0;
    if (!stream_held) begin
      case (state)
        HEADER:
          if (beat_type == CONFIG_TYPE)
            beat_ready = word_free && !done_pending;
          else
            beat_ready = 1'b1;
        FEEDBACK:
          beat_ready = feedback_ready && !feedback_held;
        COMMAND:
          if (lane_access)
            beat_ready = !lane_busy;
          else
            beat_ready = word_free;
        DISCARD:
          beat_ready = 1'b1;
        default:
          beat_ready = 1'b0;
      endcase
    end
  end

  assign take = beat_valid && beat_ready;

  assign feedback_valid = take && state == FEEDBACK;
  assign feedback_data = beat_data[99:0];

  // top registers
  assign status = {20'd0, missing, feedback_flags, 1'b0, packet_error, start_ignored, busy};
  assign top_write = take && state == COMMAND && !lane_access && command_write;
  assign start_request = top_write && command_address == CTRL_ADDRESS && command_data[0];

  always_comb begin
    case (command_address)
      ID_ADDRESS:
        register_value = ID_VALUE;
      STATUS_ADDRESS:
        if (command_write)
          register_value = status & ~{29'd0, command_data[2:1], 1'b0};
        else
          register_value = status;
      NOISE_ADDRESS:
        if (command_write)
          register_value = {16'd0, command_data[15:0]};
        else
          register_value = {16'd0, noise};
      COUNT_ADDRESS:
        register_value = {16'd0, sounding_count};
      ERRORS_ADDRESS:
        if (command_write)
          register_value = 32'd0;
        else
          register_value = {16'd0, packet_errors};
      CYCLES_ADDRESS:
        register_value = {16'd0, sounding_cycles};
      default:
        register_value = 32'd0;
    endcase
  end

  // response words
  assign lane_answered = response_valid || !lane_busy;

  always_comb begin
    emit = 1'b0;
    emit_data = {RESPONSE_KIND, 8'd0, beat_data[15:8], 8'd0};
    emit_last = beat_last;
    case (state)
      HEADER:
        emit = take && beat_type == CONFIG_TYPE;
      COMMAND:
        if (!lane_access) begin
          emit = take;
          emit_data = register_value;
        end
      LANE_WAIT:
        if (!stream_held && lane_answered && word_free) begin
          emit = 1'b1;
          emit_data = response_data;
          emit_last = command_last;
        end
      default:
        emit = 1'b0;
    endcase
  end

  assign send_done = done_pending && !response_open && !stream_held && word_free && !emit;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || stream_held) begin
      word_valid <= 1'b0;
      response_open <= 1'b0;
    end else if (emit) begin
      word_valid <= 1'b1;
      response_open <= !emit_last;
    end else if (send_done) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (emit) begin
      word_data <= emit_data;
      word_last <= emit_last;
    end else if (send_done) begin
      word_data <= {DONE_KIND, 8'd0, done_header};
      word_last <= 1'b1;
    end
  end

  // parser
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || stream_held) begin
      state <= HEADER;
    end else begin
      case (state)
        HEADER:
          if (take && !beat_last) begin
            if (beat_type == FEEDBACK_TYPE)
              state <= FEEDBACK;
            else if (beat_type == CONFIG_TYPE)
              state <= COMMAND;
            else
              state <= DISCARD;
          end
        FEEDBACK:
          if (take && beat_last)
            state <= HEADER;
        COMMAND:
          if (take && lane_access)
            state <= LANE_WAIT;
          else if (take && beat_last)
            state <= HEADER;
        LANE_WAIT:
          if (emit && command_last)
            state <= HEADER;
          else if (emit)
            state <= COMMAND;
        default:
          if (take && beat_last)
            state <= HEADER;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && state == HEADER) begin
      feedback_user <= beat_data[9:8];
      feedback_tone <= beat_data[24:16];
    end else if (feedback_valid) begin
      feedback_tone <= feedback_tone + 1'b1;
    end
  end

  // lane register bus, one access outstanding
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reg_req_valid <= 1'b0;
      lane_busy <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      reg_req_valid <= take && state == COMMAND && lane_access;
      if (take && state == COMMAND && lane_access)
        lane_busy <= 1'b1;
      else if (response_valid)
        lane_busy <= 1'b0;
      response_valid <= reg_rsp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && state == COMMAND && lane_access) begin
      reg_req_write <= command_write;
      reg_req_lane <= command_address[5:4];
      reg_req_addr <= command_address[3:0];
      reg_req_wdata <= command_data;
      command_last <= beat_last;
    end
    if (reg_rsp_valid)
      response_data <= reg_rsp_data;
  end

  // registers and flags
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      start_ignored <= 1'b0;
      packet_error <= 1'b0;
      packet_errors <= '0;
      noise <= NOISE_RESET;
      feedback_flags <= '0;
      missing <= '0;
    end else begin
      if (take && state == HEADER && beat_type != FEEDBACK_TYPE && beat_type != CONFIG_TYPE) begin
        packet_error <= 1'b1;
        packet_errors <= packet_errors + 1'b1;
      end
      if (start_request && busy)
        start_ignored <= 1'b1;
      if (top_write && command_address == STATUS_ADDRESS) begin
        if (command_data[1])
          start_ignored <= 1'b0;
        if (command_data[2])
          packet_error <= 1'b0;
      end
      if (top_write && command_address == NOISE_ADDRESS)
        noise <= command_data[15:0];
      if (top_write && command_address == ERRORS_ADDRESS)
        packet_errors <= '0;
      if (start_request && !busy) begin
        missing <= ~feedback_flags;
        feedback_flags <= '0;
      end
      if (take && beat_last && ((state == HEADER && beat_type == FEEDBACK_TYPE) || state == FEEDBACK))
        feedback_flags[state == HEADER ? beat_data[9:8] : feedback_user] <= 1'b1;
    end
  end

  // sounding
  assign done_increment = 3'(done_pulses[0]) + 3'(done_pulses[1]) + 3'(done_pulses[2]) + 3'(done_pulses[3]);
  assign done_count_next = done_count + 10'(done_increment);
  assign complete = busy && done_count_next == TONES;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      done_pulses <= '0;
      busy <= 1'b0;
      start <= 1'b0;
      done_count <= '0;
      sounding_count <= '0;
      sounding_cycles <= '0;
      done_pending <= 1'b0;
    end else begin
      done_pulses <= tone_done;
      start <= start_request && !busy;
      if (start_request && !busy) begin
        busy <= 1'b1;
        done_count <= '0;
      end else if (complete) begin
        busy <= 1'b0;
        sounding_count <= sounding_count + 1'b1;
        sounding_cycles <= cycle_counter;
      end else if (busy) begin
        done_count <= done_count_next;
      end
      if (complete && !stream_held)
        done_pending <= 1'b1;
      else if (send_done || stream_held)
        done_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_request && !busy)
      cycle_counter <= '0;
    else if (busy)
      cycle_counter <= cycle_counter + 1'b1;
    if (complete)
      done_header <= {missing, 12'(sounding_count + 1'b1)};
  end

  assign sounding_number = 4'(sounding_count + 1'b1);

endmodule
