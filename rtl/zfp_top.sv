module zfp_top (
  input  logic         mac_clk,
  input  logic         mac_rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         map_rd_en,
  input  logic [8:0]   map_rd_addr,
  output logic [383:0] map_rd_data,
  output logic         map_rd_valid,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int LANES = 4;

  logic                     mac_reset_n;
  logic                     core_reset_in_mac_n;
  logic                     core_reset_n;
  logic                     mac_reset_in_core_n;
  logic [LANES-1:0]         lane_reset_n;

  logic                     beat_valid;
  logic [127:0]             beat_data;
  logic                     beat_last;
  logic                     beat_ready;
  logic                     receive_held;
  logic                     word_valid;
  logic [31:0]              word_data;
  logic                     word_last;
  logic                     word_ready;
  logic                     transmit_held;

  logic                     feedback_valid;
  logic [1:0]               feedback_user;
  logic [8:0]               feedback_tone;
  logic [99:0]              feedback_data;
  logic                     feedback_ready;
  logic                     read_enable;
  logic [8:0]               read_tone;
  logic                     reading;
  logic [8:0]               read_front;
  logic [399:0]             read_data;

  logic                     start;
  logic [15:0]              noise;
  logic [3:0]               sounding_number;

  logic                     reg_req_valid;
  logic                     reg_req_write;
  logic [1:0]               reg_req_lane;
  logic [3:0]               reg_req_addr;
  logic [31:0]              reg_req_wdata;
  logic                     reg_rsp_valid;
  logic [31:0]              reg_rsp_data;
  logic [LANES-1:0]         lane_rsp_valid;
  logic [LANES-1:0][31:0]   lane_rsp_data;

  logic [LANES-1:0]         tone_credit;
  logic [LANES-1:0]         tone_done;
  logic [LANES-1:0]         tone_valid;
  logic [LANES-1:0][7:0]    tone_tag;
  logic [LANES-1:0][127:0]  tone_data;

  logic                     pre_rd_en;
  logic [8:0]               pre_rd_addr;
  logic [LANES:0]           pre_valid;
  logic [LANES:0][383:0]    pre_data;

  // resets, each port synchronized into both domains
  zfp_reset_sync u_mac_reset_sync (
    .clock        (mac_clk),
    .reset_port_n (mac_rst_n),
    .reset_n      (mac_reset_n)
  );

  zfp_reset_sync u_core_reset_mac_sync (
    .clock        (mac_clk),
    .reset_port_n (core_rst_n),
    .reset_n      (core_reset_in_mac_n)
  );

  zfp_reset_sync u_core_reset_sync (
    .clock        (core_clk),
    .reset_port_n (core_rst_n),
    .reset_n      (core_reset_n)
  );

  zfp_reset_sync u_mac_reset_core_sync (
    .clock        (core_clk),
    .reset_port_n (mac_rst_n),
    .reset_n      (mac_reset_in_core_n)
  );

  // one registered copy of the core reset for each lane
  always_ff @(posedge core_clk)
    lane_reset_n <= {LANES{core_reset_n}};

  // stream fifos
  zfp_stream_rx u_stream_rx (
    .mac_clk             (mac_clk),
    .mac_reset_n         (mac_reset_n),
    .core_reset_in_mac_n (core_reset_in_mac_n),
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .mac_reset_in_core_n (mac_reset_in_core_n),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (s_axis_tready),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_last           (beat_last),
    .beat_ready          (beat_ready),
    .held                (receive_held)
  );

  zfp_stream_tx u_stream_tx (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .mac_reset_in_core_n (mac_reset_in_core_n),
    .mac_clk             (mac_clk),
    .mac_reset_n         (mac_reset_n),
    .core_reset_in_mac_n (core_reset_in_mac_n),
    .scan_en             (scan_en),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_last           (word_last),
    .word_ready          (word_ready),
    .held                (transmit_held),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tready       (m_axis_tready)
  );

  // packets, registers and sounding
  zfp_control u_control (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .stream_held     (receive_held || transmit_held),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_ready      (beat_ready),
    .feedback_valid  (feedback_valid),
    .feedback_user   (feedback_user),
    .feedback_tone   (feedback_tone),
    .feedback_data   (feedback_data),
    .feedback_ready  (feedback_ready),
    .reading         (reading),
    .read_front      (read_front),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .word_ready      (word_ready),
    .reg_req_valid   (reg_req_valid),
    .reg_req_write   (reg_req_write),
    .reg_req_lane    (reg_req_lane),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_rsp_valid   (reg_rsp_valid),
    .reg_rsp_data    (reg_rsp_data),
    .tone_done       (tone_done),
    .start           (start),
    .noise           (noise),
    .sounding_number (sounding_number)
  );

  assign reg_rsp_valid = |lane_rsp_valid;
  assign reg_rsp_data = lane_rsp_data[0] | lane_rsp_data[1] | lane_rsp_data[2] | lane_rsp_data[3];

  // feedback store and dispatch
  zfp_feedback u_feedback (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .write_valid  (feedback_valid),
    .write_user   (feedback_user),
    .write_tone   (feedback_tone),
    .write_data   (feedback_data),
    .write_ready  (feedback_ready),
    .read_enable  (read_enable),
    .read_tone    (read_tone),
    .read_data    (read_data)
  );

  zfp_dispatch u_dispatch (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .start           (start),
    .noise           (noise),
    .sounding_number (sounding_number),
    .read_enable     (read_enable),
    .read_tone       (read_tone),
    .reading         (reading),
    .read_front      (read_front),
    .read_data       (read_data),
    .tone_credit     (tone_credit),
    .tone_valid      (tone_valid[0]),
    .tone_tag        (tone_tag[0]),
    .tone_data       (tone_data[0])
  );

  // lanes, west to east
  zfp_lane u_lane0 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_reset_n[0]),
    .lane_id        (2'd0),
    .tone_in_valid  (tone_valid[0]),
    .tone_in_tag    (tone_tag[0]),
    .tone_in_data   (tone_data[0]),
    .tone_out_valid (tone_valid[1]),
    .tone_out_tag   (tone_tag[1]),
    .tone_out_data  (tone_data[1]),
    .tone_credit    (tone_credit[0]),
    .tone_done      (tone_done[0]),
    .pre_rd_en      (pre_rd_en),
    .pre_rd_addr    (pre_rd_addr),
    .pre_in_valid   (pre_valid[0]),
    .pre_in_data    (pre_data[0]),
    .pre_out_valid  (pre_valid[1]),
    .pre_out_data   (pre_data[1]),
    .reg_req_valid  (reg_req_valid),
    .reg_req_write  (reg_req_write),
    .reg_req_lane   (reg_req_lane),
    .reg_req_addr   (reg_req_addr),
    .reg_req_wdata  (reg_req_wdata),
    .reg_rsp_valid  (lane_rsp_valid[0]),
    .reg_rsp_data   (lane_rsp_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  zfp_lane u_lane1 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_reset_n[1]),
    .lane_id        (2'd1),
    .tone_in_valid  (tone_valid[1]),
    .tone_in_tag    (tone_tag[1]),
    .tone_in_data   (tone_data[1]),
    .tone_out_valid (tone_valid[2]),
    .tone_out_tag   (tone_tag[2]),
    .tone_out_data  (tone_data[2]),
    .tone_credit    (tone_credit[1]),
    .tone_done      (tone_done[1]),
    .pre_rd_en      (pre_rd_en),
    .pre_rd_addr    (pre_rd_addr),
    .pre_in_valid   (pre_valid[1]),
    .pre_in_data    (pre_data[1]),
    .pre_out_valid  (pre_valid[2]),
    .pre_out_data   (pre_data[2]),
    .reg_req_valid  (reg_req_valid),
    .reg_req_write  (reg_req_write),
    .reg_req_lane   (reg_req_lane),
    .reg_req_addr   (reg_req_addr),
    .reg_req_wdata  (reg_req_wdata),
    .reg_rsp_valid  (lane_rsp_valid[1]),
    .reg_rsp_data   (lane_rsp_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  zfp_lane u_lane2 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_reset_n[2]),
    .lane_id        (2'd2),
    .tone_in_valid  (tone_valid[2]),
    .tone_in_tag    (tone_tag[2]),
    .tone_in_data   (tone_data[2]),
    .tone_out_valid (tone_valid[3]),
    .tone_out_tag   (tone_tag[3]),
    .tone_out_data  (tone_data[3]),
    .tone_credit    (tone_credit[2]),
    .tone_done      (tone_done[2]),
    .pre_rd_en      (pre_rd_en),
    .pre_rd_addr    (pre_rd_addr),
    .pre_in_valid   (pre_valid[2]),
    .pre_in_data    (pre_data[2]),
    .pre_out_valid  (pre_valid[3]),
    .pre_out_data   (pre_data[3]),
    .reg_req_valid  (reg_req_valid),
    .reg_req_write  (reg_req_write),
    .reg_req_lane   (reg_req_lane),
    .reg_req_addr   (reg_req_addr),
    .reg_req_wdata  (reg_req_wdata),
    .reg_rsp_valid  (lane_rsp_valid[2]),
    .reg_rsp_data   (lane_rsp_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  zfp_lane u_lane3 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_reset_n[3]),
    .lane_id        (2'd3),
    .tone_in_valid  (tone_valid[3]),
    .tone_in_tag    (tone_tag[3]),
    .tone_in_data   (tone_data[3]),
    .tone_out_valid (),
    .tone_out_tag   (),
    .tone_out_data  (),
    .tone_credit    (tone_credit[3]),
    .tone_done      (tone_done[3]),
    .pre_rd_en      (pre_rd_en),
    .pre_rd_addr    (pre_rd_addr),
    .pre_in_valid   (pre_valid[3]),
    .pre_in_data    (pre_data[3]),
    .pre_out_valid  (pre_valid[4]),
    .pre_out_data   (pre_data[4]),
    .reg_req_valid  (reg_req_valid),
    .reg_req_write  (reg_req_write),
    .reg_req_lane   (reg_req_lane),
    .reg_req_addr   (reg_req_addr),
    .reg_req_wdata  (reg_req_wdata),
    .reg_rsp_valid  (lane_rsp_valid[3]),
    .reg_rsp_data   (lane_rsp_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32])
  );

  assign pre_valid[0] = 1'b0;
  assign pre_data[0] = '0;

  // mapper port
  zfp_map_port u_map_port (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .map_rd_en    (map_rd_en),
    .map_rd_addr  (map_rd_addr),
    .map_rd_data  (map_rd_data),
    .map_rd_valid (map_rd_valid),
    .pre_rd_en    (pre_rd_en),
    .pre_rd_addr  (pre_rd_addr),
    .pre_valid    (pre_valid[LANES]),
    .pre_data     (pre_data[LANES])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[7:0] = 8'd0;

endmodule
