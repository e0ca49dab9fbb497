module zfp_feedback (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [1:0]   write_user,
  input  logic [8:0]   write_tone,
  input  logic [99:0]  write_data,
  output logic         write_ready,
  input  logic         read_enable,
  input  logic [8:0]   read_tone,
  output logic [399:0] read_data
);

  localparam int USERS = 4;
  localparam int RAMS = 2 * USERS;

  logic         pending;
  logic [1:0]   pending_user;
  logic [8:0]   pending_tone;
  logic [99:0]  pending_data;
  logic         pending_clock;
  logic         collide;
  logic         write_now;
  logic         accept;
  logic         read_bank;
  logic [127:0] ram_data [RAMS];

  // a dispatch read of the same half of the tone range goes first, and the
  // write waits a cycle
  assign collide = read_enable && read_tone[8] == pending_tone[8];
  assign write_now = pending && !collide;
  assign write_ready = !pending || write_now;
  assign accept = write_valid && write_ready;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      pending <= 1'b0;
    else
      pending <= accept || (pending && !write_now);
  end

  zfp_clock_gate u_pending_gate (
    .clock       (core_clk),
    .enable      (accept),
    .scan_en     (scan_en),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_user <= write_user;
    pending_tone <= write_tone;
    pending_data <= write_data;
  end

  always_ff @(posedge core_clk) begin
    if (read_enable)
      read_bank <= read_tone[8];
  end

  // user u keeps tones 0 to 255 in ram 2u and 256 to 511 in ram 2u+1
  for (genvar index = 0; index < RAMS; index++) begin : g_ram
    logic       read_select;
    logic       write_select;
    logic [7:0] address;

    assign read_select = read_enable && read_tone[8] == 1'(index % 2);
    assign write_select = write_now && pending_user == 2'(index / 2) && pending_tone[8] == 1'(index % 2);
    assign address = read_select ? read_tone[7:0] : pending_tone[7:0];

    zfp_sram_sp u_sram (
      .clock      (core_clk),
      .enable     (read_select || write_select),
      .write      (write_select),
      .address    (address),
      .write_data ({28'd0, pending_data}),
      .read_data  (ram_data[index])
    );
  end

  for (genvar user = 0; user < USERS; user++) begin : g_user
    assign read_data[100*user+:100] = read_bank ? ram_data[2*user+1][99:0] : ram_data[2*user][99:0];
  end

endmodule
