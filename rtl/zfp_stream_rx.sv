module zfp_stream_rx (
  input  logic         mac_clk,
  input  logic         mac_reset_n,
  input  logic         core_reset_in_mac_n,
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         mac_reset_in_core_n,
  input  logic         scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  input  logic         beat_ready,
  output logic         held
);

  localparam int DEPTH = 8;
  localparam int INDEX_BITS = 3;
  localparam int POINTER_BITS = INDEX_BITS + 1;

  // each half stops on either reset or when the other half stops, clears its
  // pointer once the other half has stopped and runs again once the other
  // half has cleared, and the states go in Gray order because each one is
  // synchronized into the other domain
  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] HOLD = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] DONE = 2'b10;

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return binary;
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [1:0]              write_state;
  logic [1:0]              write_state_next;
  logic [1:0]              write_peer_state;
  logic                    write_peer_ready;
  logic                    write_reset_seen;
  logic                    write_peer_reset;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_at_write;
  logic [POINTER_BITS-1:0] used;
  logic                    write_enable;

  logic [1:0]              read_state;
  logic [1:0]              read_state_next;
  logic [1:0]              read_peer_state;
  logic                    read_peer_ready;
  logic                    read_reset_seen;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_at_read;
  logic                    not_empty;
  logic                    load;

  logic [128:0]            memory [DEPTH];

  logic                    input_valid;
  logic [127:0]            input_data;
  logic                    input_last;
  logic                    input_clock;
  logic                    accept;
  logic                    keep;
  logic                    in_packet;
  logic                    packet_open;
  logic                    discard;
  logic [5:0]              committed;

  logic                    beat_clock;

  // mac half handshake
  assign write_reset_seen = !mac_reset_n || !core_reset_in_mac_n;

  // A reset that only the core domain saw arrives here as the core half's
  // stop. It is taken as a core reset, because the source has not seen it.
  assign write_peer_reset = write_state == RUN && write_peer_state[0];

  zfp_sync #(
    .WIDTH (2)
  ) u_read_state_sync (
    .clock    (mac_clk),
    .async_in (read_state),
    .sync_out (write_peer_state)
  );

  always_comb begin
    write_state_next = write_state;
    case (write_state)
      RUN:
        if (write_reset_seen || write_peer_state[0])
          write_state_next = HOLD;
      HOLD:
        if (write_peer_state != RUN)
          write_state_next = CLEAR;
      CLEAR:
        if (!write_reset_seen && write_peer_state[1])
          write_state_next = DONE;
      default:
        if (write_reset_seen)
          write_state_next = CLEAR;
        else if (write_peer_ready && !write_peer_state[0])
          write_state_next = RUN;
    endcase
  end

  // both resets at once leave nothing to protect, so the state goes
  // straight to CLEAR
  always_ff @(posedge mac_clk) begin
    if (!mac_reset_n && !core_reset_in_mac_n)
      write_state <= CLEAR;
    else
      write_state <= write_state_next;
    write_peer_ready <= !write_peer_state[0];
  end

  // input register and packet tracking
  assign accept = s_axis_tvalid && s_axis_tready;
  assign keep = accept && !discard;
  assign packet_open = accept ? !s_axis_tlast : in_packet;

  zfp_clock_gate u_input_gate (
    .clock       (mac_clk),
    .enable      (accept),
    .scan_en     (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= s_axis_tdata;
    input_last <= s_axis_tlast;
  end

  always_ff @(posedge mac_clk) begin
    if (!mac_reset_n) begin
      input_valid <= 1'b0;
      in_packet <= 1'b0;
      discard <= 1'b0;
    end else begin
      input_valid <= keep;
      in_packet <= packet_open;

      // the rest of a packet cut by a core reset is dropped up to its tlast
      discard <= ((!core_reset_in_mac_n || write_peer_reset) && packet_open) || (discard && !(accept && s_axis_tlast));
    end
  end

  // write pointer and ready
  assign write_enable = input_valid && write_state == RUN;
  assign used = write_pointer - to_binary(read_gray_at_write);
  assign committed = 6'(used) + 6'(input_valid) + 6'(keep);

  zfp_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clock    (mac_clk),
    .async_in (read_gray),
    .sync_out (read_gray_at_write)
  );

  always_ff @(posedge mac_clk) begin
    if (write_state == CLEAR) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // room is kept for the beat in the input register and one more behind it
  always_ff @(posedge mac_clk) begin
    if (!mac_reset_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= write_state == RUN && !write_reset_seen && !write_peer_state[0] && committed < 6'(DEPTH);
  end

  // beat memory
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clock;
    logic [128:0] word;

    zfp_clock_gate u_gate (
      .clock       (mac_clk),
      .enable      (write_enable && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock)
      word <= {input_last, input_data};

    assign memory[entry] = word;
  end

  // core half handshake
  assign read_reset_seen = !core_reset_n || !mac_reset_in_core_n;

  zfp_sync #(
    .WIDTH (2)
  ) u_write_state_sync (
    .clock    (core_clk),
    .async_in (write_state),
    .sync_out (read_peer_state)
  );

  always_comb begin
    read_state_next = read_state;
    case (read_state)
      RUN:
        if (read_reset_seen || read_peer_state[0])
          read_state_next = HOLD;
      HOLD:
        if (read_peer_state != RUN)
          read_state_next = CLEAR;
      CLEAR:
        if (!read_reset_seen && read_peer_state[1])
          read_state_next = DONE;
      default:
        if (read_reset_seen)
          read_state_next = CLEAR;
        else if (read_peer_ready && !read_peer_state[0])
          read_state_next = RUN;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n && !mac_reset_in_core_n)
      read_state <= CLEAR;
    else
      read_state <= read_state_next;
    read_peer_ready <= !read_peer_state[0];
  end

  assign held = read_state != RUN;

  // read pointer
  zfp_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clock    (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_at_read)
  );

  assign not_empty = read_state == RUN && read_gray != write_gray_at_read;
  assign load = not_empty && (!beat_valid || beat_ready);

  always_ff @(posedge core_clk) begin
    if (read_state == CLEAR) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  // head beat
  zfp_clock_gate u_beat_gate (
    .clock       (core_clk),
    .enable      (load),
    .scan_en     (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock)
    {beat_last, beat_data} <= memory[read_pointer[INDEX_BITS-1:0]];

  always_ff @(posedge core_clk) begin
    if (read_state != RUN)
      beat_valid <= 1'b0;
    else if (load)
      beat_valid <= 1'b1;
    else if (beat_ready)
      beat_valid <= 1'b0;
  end

endmodule
