module zfp_map_port (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         map_rd_en,
  input  logic [8:0]   map_rd_addr,
  output logic [383:0] map_rd_data,
  output logic         map_rd_valid,
  output logic         pre_rd_en,
  output logic [8:0]   pre_rd_addr,
  input  logic         pre_valid,
  input  logic [383:0] pre_data
);

  logic reset_stage;
  logic reset_n;
  logic capture;
  logic output_clock;

  // two more stages bring the reset to the lanes' timing, so that every
  // stage of the read path drops a read at the same edge
  always_ff @(posedge core_clk) begin
    reset_stage <= core_reset_n;
    reset_n <= reset_stage;
  end

  // east input register
  always_ff @(posedge core_clk) begin
    if (!reset_n)
      pre_rd_en <= 1'b0;
    else
      pre_rd_en <= map_rd_en;
    pre_rd_addr <= map_rd_addr;
  end

  // east output register
  assign capture = pre_valid && reset_n;

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      map_rd_valid <= 1'b0;
    else
      map_rd_valid <= pre_valid;
  end

  // clocked again after the last valid word, and in reset, to leave zeros behind
  zfp_clock_gate u_output_gate (
    .clock       (core_clk),
    .enable      (capture || map_rd_valid || !reset_n),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock)
    map_rd_data <= capture ? pre_data : '0;

endmodule
