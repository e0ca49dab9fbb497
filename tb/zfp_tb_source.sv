module zfp_tb_source (
  input  logic         mac_clk,
  input  logic         mac_rst_n,
  output logic [127:0] s_axis_tdata,
  output logic         s_axis_tvalid,
  output logic         s_axis_tlast,
  input  logic         s_axis_tready
);

  int unsigned gap_percent = 0;
  bit locked = 1'b0;
  bit fire = 1'b0;
  int unsigned beats_accepted = 0;
  int unsigned beats_remaining = 0;
  realtime last_beat_time = 0.0;
  realtime packet_start_time = 0.0;

  initial begin
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  end

  always @(posedge mac_clk) begin
    fire <= s_axis_tvalid && s_axis_tready;
    if (s_axis_tvalid && s_axis_tready) begin
      beats_accepted <= beats_accepted + 1;
      last_beat_time <= $realtime;
    end
  end

  // Beats change on the falling edge and the handshake is sampled on the
  // rising edge in between. Called on a falling edge, the first beat is
  // presented in that cycle. A low mac_rst_n resets this sender as well, so
  // the rest of the packet is dropped and cut is returned.
  task automatic send(input logic [127:0] beats[$], output bit cut);
    while (locked) begin
      @(negedge mac_clk);
    end
    locked = 1'b1;
    cut = 1'b0;
    beats_remaining = beats.size();

    for (int index = 0; index < beats.size(); index++) begin
      while (gap_percent != 0 && mac_rst_n && $urandom_range(99) < gap_percent) begin
        s_axis_tvalid = 1'b0;
        @(negedge mac_clk);
      end
      if (!mac_rst_n) begin
        cut = 1'b1;
        break;
      end

      s_axis_tdata = beats[index];
      s_axis_tlast = (index == beats.size() - 1);
      s_axis_tvalid = 1'b1;
      do begin
        @(negedge mac_clk);
      end while (!fire && mac_rst_n);
      if (!fire) begin
        cut = 1'b1;
        break;
      end
      if (index == 0) begin
        packet_start_time = last_beat_time;
      end
      beats_remaining = beats_remaining - 1;
    end

    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    beats_remaining = 0;
    locked = 1'b0;
  endtask

endmodule
