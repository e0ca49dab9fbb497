module zfp_tb_sink
  import zfp_tb_pkg::*;
(
  input  logic        mac_clk,
  input  logic        mac_rst_n,
  input  logic        armed,
  input  logic [31:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tlast,
  output logic        m_axis_tready
);

  int unsigned ready_percent = 100;
  int accept_limit = -1;
  int unsigned words_taken = 0;
  int unsigned words_dropped = 0;

  // complete packets, tlast in bit 32
  logic [32:0] packet_words[$];
  realtime packet_times[$];
  logic [32:0] partial_words[$];
  realtime partial_time = 0.0;

  logic stalled = 1'b0;
  logic [31:0] stalled_data = '0;
  logic stalled_last = 1'b0;

  initial begin
    m_axis_tready = 1'b1;
  end

  always @(negedge mac_clk) begin
    if (accept_limit >= 0 && words_taken >= accept_limit) begin
      m_axis_tready <= 1'b0;
    end else if (ready_percent >= 100) begin
      m_axis_tready <= 1'b1;
    end else begin
      m_axis_tready <= ($urandom_range(99) < ready_percent);
    end
  end

  // word held until its transfer
  always @(posedge mac_clk) begin
    if (armed && mac_rst_n && stalled) begin
      assert (m_axis_tvalid && m_axis_tdata == stalled_data && m_axis_tlast == stalled_last)
      else fail($sformatf("m_axis word %08h tlast %0d changed to valid %0d %08h tlast %0d before its transfer",
                          stalled_data, stalled_last, m_axis_tvalid, m_axis_tdata, m_axis_tlast));
    end
    stalled <= armed && mac_rst_n && m_axis_tvalid && !m_axis_tready;
    stalled_data <= m_axis_tdata;
    stalled_last <= m_axis_tlast;
  end

  // packet assembly
  always @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      words_dropped = words_dropped + partial_words.size();
      partial_words.delete();
    end else if (armed && m_axis_tvalid && m_axis_tready) begin
      if (partial_words.size() == 0) begin
        partial_time = $realtime;
      end
      partial_words.push_back({m_axis_tlast, m_axis_tdata});
      words_taken = words_taken + 1;
      if (m_axis_tlast) begin
        foreach (partial_words[index]) begin
          packet_words.push_back(partial_words[index]);
        end
        packet_times.push_back(partial_time);
        partial_words.delete();
      end
    end
  end

endmodule
