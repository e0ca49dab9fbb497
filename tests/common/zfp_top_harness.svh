  localparam real CORE_PERIOD = 1.176;
  localparam real MAC_PERIOD = 1.666;

  logic         mac_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         mac_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic         map_rd_en = 1'b0;
  logic [8:0]   map_rd_addr = '0;
  logic [383:0] map_rd_data;
  logic         map_rd_valid;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  always #(MAC_PERIOD / 2) mac_clk = ~mac_clk;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  zfp_top dut (.*);
