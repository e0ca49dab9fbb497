module zfp_lane_spacing (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic [1:0] lane_id,
  input logic       tone_done
);

  localparam int TONE_CYCLES = 57;

  int since = -1;

  // A lane that stays busy writes a precoder every tone time. A longer gap is
  // only allowed once the lane has gone idle, and a tone that enters an idle
  // lane takes more than two tone times to come out.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      since <= -1;
    end else if (tone_done) begin
      assert (since < 0 || since + 1 == TONE_CYCLES || since + 1 > 2 * TONE_CYCLES)
      else $error("lane %0d: tone_done %0d cycles after the previous one, the tone time is %0d", lane_id, since + 1,
                  TONE_CYCLES);
      since <= 0;
    end else if (since >= 0 && since <= 2 * TONE_CYCLES) begin
      since <= since + 1;
    end
  end

endmodule

bind zfp_lane zfp_lane_spacing u_spacing (.*);
