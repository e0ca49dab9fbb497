module zfp_lane_trace (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [1:0]   lane_id,
  input logic         tone_in_valid,
  input logic [7:0]   tone_in_tag,
  input logic [127:0] tone_in_data,
  input logic         tone_out_valid,
  input logic [7:0]   tone_out_tag,
  input logic [127:0] tone_out_data,
  input logic         tone_credit,
  input logic         tone_done,
  input logic         pre_rd_en,
  input logic [8:0]   pre_rd_addr,
  input logic         pre_in_valid,
  input logic [383:0] pre_in_data,
  input logic         pre_out_valid,
  input logic [383:0] pre_out_data,
  input logic         reg_req_valid,
  input logic         reg_req_write,
  input logic [1:0]   reg_req_lane,
  input logic [3:0]   reg_req_addr,
  input logic [31:0]  reg_req_wdata,
  input logic         reg_rsp_valid,
  input logic [31:0]  reg_rsp_data,
  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out
);

  localparam int TRACE_BITS = 1152;
  localparam int WORDS = TRACE_BITS / 64;
  localparam logic [63:0] FNV_PRIME = 64'h0000_0100_0000_01b3;

  logic [TRACE_BITS-1:0] ports;
  logic [63:0] digest = 64'hcbf2_9ce4_8422_2325;
  longint unsigned cycles = 0;
  bit corrupt = 0;

  // every port, sampled after each rising edge
  assign ports = {
    core_rst_n, lane_id,
    tone_in_valid, tone_in_tag, tone_in_data,
    tone_out_valid, tone_out_tag, tone_out_data,
    tone_credit, tone_done,
    pre_rd_en, pre_rd_addr,
    pre_in_valid, pre_in_data,
    pre_out_valid, pre_out_data,
    reg_req_valid, reg_req_write, reg_req_lane, reg_req_addr, reg_req_wdata,
    reg_rsp_valid, reg_rsp_data,
    scan_en, scan_in, scan_out
  };

  initial begin
    if ($test$plusargs("trace_corrupt"))
      corrupt = 1;
  end

  always @(posedge core_clk) begin
    logic [63:0] next;
    next = digest;
    for (int i = 0; i < WORDS; i++) begin
      next = (next ^ ports[64*i +: 64]) * FNV_PRIME;
    end
    // deliberate fault for the checker's own test: one flipped bit at cycle 1000
    if (corrupt && cycles == 1000 && lane_id == 2'd1)
      next = next ^ 64'h1;
    digest <= next;
    cycles <= cycles + 1;
  end

  final begin
    $display("TRACE lane %0d cycles %0d digest %016h", lane_id, cycles, digest);
  end

endmodule

bind zfp_lane zfp_lane_trace u_trace (.*);
