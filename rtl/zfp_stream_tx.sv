module zfp_stream_tx (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        mac_reset_in_core_n,
  input  logic        mac_clk,
  input  logic        mac_reset_n,
  input  logic        core_reset_in_mac_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        word_ready,
  output logic        held,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 8;
  localparam int INDEX_BITS = 3;
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam logic [31:0] ABORT_WORD = 32'hE000_0000;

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
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_at_write;
  logic [POINTER_BITS-1:0] used;
  logic                    full;
  logic                    write_enable;

  logic [1:0]              read_state;
  logic [1:0]              read_state_next;
  logic [1:0]              read_peer_state;
  logic                    read_peer_ready;
  logic                    read_reset_seen;
  logic                    read_peer_reset;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_at_read;
  logic                    not_empty;
  logic                    output_free;
  logic                    load;
  logic                    send_abort;
  logic                    open;
  logic                    open_next;
  logic                    abort_due;
  logic                    output_clock;

  logic [32:0]             memory [DEPTH];

  // core half handshake
  assign write_reset_seen = !core_reset_n || !mac_reset_in_core_n;

  zfp_sync #(
    .WIDTH (2)
  ) u_read_state_sync (
    .clock    (core_clk),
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

  always_ff @(posedge core_clk) begin
    if (!core_reset_n && !mac_reset_in_core_n)
      write_state <= CLEAR;
    else
      write_state <= write_state_next;
    write_peer_ready <= !write_peer_state[0];
  end

  assign held = write_state != RUN;

  // write pointer
  zfp_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clock    (core_clk),
    .async_in (read_gray),
    .sync_out (read_gray_at_write)
  );

  assign used = write_pointer - to_binary(read_gray_at_write);
  assign full = used[INDEX_BITS];

  // words offered while the stream is held are taken and dropped
  assign word_ready = held || !full;
  assign write_enable = word_valid && !held && !full;

  always_ff @(posedge core_clk) begin
    if (write_state == CLEAR) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // word memory
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic [32:0] word;

    zfp_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (write_enable && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock)
      word <= {word_last, word_data};

    assign memory[entry] = word;
  end

  // mac half handshake
  assign read_reset_seen = !mac_reset_n || !core_reset_in_mac_n;

  // a stop that only the core domain saw is taken as a core reset
  assign read_peer_reset = read_state == RUN && read_peer_state[0];

  zfp_sync #(
    .WIDTH (2)
  ) u_write_state_sync (
    .clock    (mac_clk),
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

  always_ff @(posedge mac_clk) begin
    if (!mac_reset_n && !core_reset_in_mac_n)
      read_state <= CLEAR;
    else
      read_state <= read_state_next;
    read_peer_ready <= !read_peer_state[0];
  end

  // read pointer
  zfp_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clock    (mac_clk),
    .async_in (write_gray),
    .sync_out (write_gray_at_read)
  );

  assign not_empty = read_state == RUN && read_gray != write_gray_at_read;
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign send_abort = abort_due && output_free;
  assign load = not_empty && output_free && !abort_due;

  always_ff @(posedge mac_clk) begin
    if (read_state == CLEAR) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  // output register, reset by the mac reset alone so that a presented word
  // survives a core reset
  zfp_clock_gate u_output_gate (
    .clock       (mac_clk),
    .enable      (load || send_abort || !mac_reset_n),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!mac_reset_n)
      {m_axis_tlast, m_axis_tdata} <= '0;
    else if (send_abort)
      {m_axis_tlast, m_axis_tdata} <= {1'b1, ABORT_WORD};
    else
      {m_axis_tlast, m_axis_tdata} <= memory[read_pointer[INDEX_BITS-1:0]];
  end

  // a core reset that cuts a response packet ends it with the abort word
  assign open_next = send_abort ? 1'b0 : (load ? !memory[read_pointer[INDEX_BITS-1:0]][32] : open);

  always_ff @(posedge mac_clk) begin
    if (!mac_reset_n) begin
      m_axis_tvalid <= 1'b0;
      open <= 1'b0;
      abort_due <= 1'b0;
    end else begin
      if (load || send_abort)
        m_axis_tvalid <= 1'b1;
      else if (m_axis_tready)
        m_axis_tvalid <= 1'b0;
      open <= open_next;
      abort_due <= ((!core_reset_in_mac_n || read_peer_reset) && open_next) || (abort_due && !send_abort);
    end
  end

endmodule
