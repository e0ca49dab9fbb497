module zfp_lane_store
  import zfp_pkg::*;
(
  input  logic                           clock,
  input  logic                           reset_n,
  input  logic                           scan_en,
  input  logic [1:0]                     lane_id,

  input  logic                           issue_valid,
  input  logic [LANE_TONE_BITS-1:0]      issue_tone_address,
  input  logic [3:0]                     issue_sounding,
  input  logic [15:0][ENTRY_BITS-1:0]    read_data,

  output logic                           tone_done,
  output logic [LANE_TONE_BITS-1:0]      done_tone_address,
  output logic [3:0]                     done_sounding,

  input  logic                           pre_rd_en,
  input  logic [8:0]                     pre_rd_addr,
  input  logic                           pre_in_valid,
  input  logic [PRECODER_BITS-1:0]       pre_in_data,
  output logic                           pre_out_valid,
  output logic [PRECODER_BITS-1:0]       pre_out_data
);

  localparam int SRAMS = PRECODER_BITS / 64;

  function automatic logic [ELEMENT_BITS-1:0] saturate(input logic signed [PART_BITS-6:0] value);
    if (value > (2**(ELEMENT_BITS-1) - 1))
      return {1'b0, {(ELEMENT_BITS-1){1'b1}}};
    else if (value < -(2**(ELEMENT_BITS-1)))
      return {1'b1, {(ELEMENT_BITS-1){1'b0}}};
    else
      return value[ELEMENT_BITS-1:0];
  endfunction

  // round to 12 bits, W[k][u] = conj(X[u][k]) at element 4k + u
  logic [PRECODER_BITS-1:0] word;

  for (genvar user = 0; user < 4; user++) begin : g_user
    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
      localparam int ELEMENT = 4 * antenna + user;

      logic signed [PART_BITS-1:0] real_part;
      logic signed [PART_BITS-1:0] imaginary_part;
      logic signed [PART_BITS-6:0] real_rounded;
      logic signed [PART_BITS-6:0] imaginary_rounded;

      // the 21-bit negate keeps -(-2^19) exact
      assign real_part = read_data[4*user+antenna][PART_BITS-1:0];
      assign imaginary_part = read_data[4*user+antenna][ENTRY_BITS-1:PART_BITS];
      assign real_rounded = (PART_BITS-5)'(((PART_BITS+1)'(real_part) + (PART_BITS+1)'(32)) >>> 6);
      assign imaginary_rounded = (PART_BITS-5)'(((PART_BITS+1)'(32) - (PART_BITS+1)'(imaginary_part)) >>> 6);
      assign word[24*ELEMENT+:12] = saturate(real_rounded);
      assign word[24*ELEMENT+12+:12] = saturate(imaginary_rounded);
    end
  end

  // store data register at the end of t+2, SRAM write in t+3
  logic                      word_clock;
  logic [PRECODER_BITS-1:0]  write_word;
  logic [LANE_TONE_BITS-1:0] write_address;
  logic [3:0]                write_sounding;
  logic                      write_valid;

  zfp_clock_gate u_word_gate (
    .clock       (clock),
    .enable      (issue_valid),
    .scan_en     (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    write_word <= word;
    write_address <= issue_tone_address;
    write_sounding <= issue_sounding;
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= issue_valid;
  end

  assign tone_done = write_valid;
  assign done_tone_address = write_address;
  assign done_sounding = write_sounding;

  // read request, delayed by lane_id cycles so that every lane answers in turn
  logic [3:0]       request_valid;
  logic [3:0][8:0]  request_address;
  logic [8:0]       read_address;
  logic             read_enable;
  logic             hit;

  always_ff @(posedge clock) begin
    if (!reset_n)
      request_valid <= 4'b0000;
    else
      request_valid <= {request_valid[2:0], pre_rd_en};
  end

  always_ff @(posedge clock) begin
    request_address <= {request_address[2:0], pre_rd_addr};
  end

  assign read_address = request_address[lane_id];
  assign read_enable = request_valid[lane_id] && read_address[1:0] == lane_id;

  always_ff @(posedge clock) begin
    if (!reset_n)
      hit <= 1'b0;
    else
      hit <= read_enable;
  end

  // precoder SRAMs, 64 bits each
  logic [PRECODER_BITS-1:0] read_word;

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
    zfp_sram_2p u_sram (
      .clock         (clock),
      .read_enable   (read_enable),
      .read_address  (read_address[8:2]),
      .read_data     (read_word[64*sram+:64]),
      .write_enable  (write_valid),
      .write_address (write_address),
      .write_data    (write_word[64*sram+:64])
    );
  end

  // precoder chain register; it also loads through reset, which flushes the
  // chain to zeros because lane 0's pre_in is tied to zero
  logic chain_enable;
  logic chain_clock;

  assign chain_enable = hit || pre_in_valid || pre_out_valid || !reset_n;

  zfp_clock_gate u_chain_gate (
    .clock       (clock),
    .enable      (chain_enable),
    .scan_en     (scan_en),
    .gated_clock (chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    pre_out_data <= hit ? read_word : pre_in_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      pre_out_valid <= 1'b0;
    else
      pre_out_valid <= hit || pre_in_valid;
  end

endmodule
