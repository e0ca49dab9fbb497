module zfp_lane_input (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [1:0]        lane_id,
  input  logic              tone_in_valid,
  input  logic [7:0]        tone_in_tag,
  input  logic [127:0]      tone_in_data,
  output logic              tone_out_valid,
  output logic [7:0]        tone_out_tag,
  output logic [127:0]      tone_out_data,
  output logic              tone_credit,
  input  logic              load,
  output logic              held,
  output logic [3:0][95:0]  channel,
  output logic [3:0][19:0]  loading,
  output logic [6:0]        tone_address,
  output logic [3:0]        sounding
);

  logic       own_beat;
  logic       forward;
  logic       forward_clock;
  logic [3:0] user_enable;
  logic [3:0] user_clock;
  logic       last_beat;

  assign own_beat = tone_in_valid && tone_in_tag[1:0] == lane_id;
  assign forward = tone_in_valid && !own_beat;
  assign last_beat = own_beat && tone_in_tag[3:2] == 2'd3;

  // forwarding register
  zfp_clock_gate u_forward_gate (
    .clock       (clock),
    .enable      (forward),
    .scan_en     (scan_en),
    .gated_clock (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    tone_out_tag <= tone_in_tag;
    tone_out_data <= tone_in_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      tone_out_valid <= 1'b0;
    else
      tone_out_valid <= forward;
  end

  // holding buffer, one gated group per user
  for (genvar user = 0; user < 4; user++) begin : g_user
    logic [95:0] user_channel;
    logic [19:0] user_loading;

    assign user_enable[user] = own_beat && tone_in_tag[3:2] == user;

    zfp_clock_gate u_user_gate (
      .clock       (clock),
      .enable      (user_enable[user]),
      .scan_en     (scan_en),
      .gated_clock (user_clock[user])
    );

    always_ff @(posedge user_clock[user]) begin
      user_channel <= tone_in_data[95:0];
      user_loading <= tone_in_data[115:96];
    end

    assign channel[user] = user_channel;
    assign loading[user] = user_loading;
  end

  always_ff @(posedge user_clock[3]) begin
    tone_address <= tone_in_data[122:116];
    sounding <= tone_in_tag[7:4];
  end

  // tone held from the user-3 beat until the load, credit one cycle after the load
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      held <= 1'b0;
      tone_credit <= 1'b0;
    end else begin
      held <= (held && !load) || last_beat;
      tone_credit <= load;
    end
  end

endmodule
