module zfp_lane_regs
  import zfp_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic [1:0]                 lane_id,

  input  logic                       reg_req_valid,
  input  logic                       reg_req_write,
  input  logic [1:0]                 reg_req_lane,
  input  logic [3:0]                 reg_req_addr,
  input  logic [31:0]                reg_req_wdata,
  output logic                       reg_rsp_valid,
  output logic [31:0]                reg_rsp_data,

  input  logic                       busy,
  input  logic                       saturated,
  input  logic                       range_error,
  input  logic                       tone_done,
  input  logic [LANE_TONE_BITS-1:0]  done_tone_address,
  input  logic [3:0]                 done_sounding
);

  localparam logic [3:0] LANE_STATUS = 4'd0;
  localparam logic [3:0] TONE_COUNT = 4'd1;
  localparam logic [3:0] LAST_TONE = 4'd2;

  // request register
  logic        request_valid;
  logic        request_write;
  logic [3:0]  request_address;
  logic        request_clear_saturated;
  logic        request_clear_range;

  always_ff @(posedge clock) begin
    if (!reset_n)
      request_valid <= 1'b0;
    else
      request_valid <= reg_req_valid && reg_req_lane == lane_id;
  end

  always_ff @(posedge clock) begin
    request_write <= reg_req_write;
    request_address <= reg_req_addr;
    request_clear_saturated <= reg_req_wdata[1];
    request_clear_range <= reg_req_wdata[3];
  end

  // registers
  logic        sticky_saturated;
  logic        sticky_range;
  logic [15:0] tone_count;
  logic [8:0]  last_tone;
  logic [3:0]  last_sounding;
  logic        status_write;
  logic        count_write;
  logic        next_saturated;
  logic        next_range;
  logic [15:0] next_count;
  logic [8:0]  next_last_tone;
  logic [3:0]  next_last_sounding;

  assign status_write = request_valid && request_write && request_address == LANE_STATUS;
  assign count_write = request_valid && request_write && request_address == TONE_COUNT;

  // an event in the cycle of a write that clears it is kept
  assign next_saturated = (sticky_saturated && !(status_write && request_clear_saturated)) || saturated;
  assign next_range = (sticky_range && !(status_write && request_clear_range)) || range_error;
  assign next_count = (count_write ? 16'd0 : tone_count) + 16'(tone_done);
  assign next_last_tone = tone_done ? {done_tone_address, lane_id} : last_tone;
  assign next_last_sounding = tone_done ? done_sounding : last_sounding;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sticky_saturated <= 1'b0;
      sticky_range <= 1'b0;
      tone_count <= 16'd0;
      last_tone <= 9'd0;
      last_sounding <= 4'd0;
    end else begin
      sticky_saturated <= next_saturated;
      sticky_range <= next_range;
      tone_count <= next_count;
      last_tone <= next_last_tone;
      last_sounding <= next_last_sounding;
    end
  end

  // response two cycles after the request, with the value after this cycle;
  // one data register serves every lane register, and bit 2 of LANE_STATUS
  // reads 0 through it
  logic [31:0] response;

  always_comb begin
    case (request_address)
      LANE_STATUS: response = {26'd0, lane_id, next_range, 1'b0, next_saturated, busy};
      TONE_COUNT:  response = {16'd0, next_count};
      LAST_TONE:   response = {16'd0, next_last_sounding, 3'd0, next_last_tone};
      default:     response = 32'd0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_data <= 32'd0;
    end else begin
      reg_rsp_valid <= request_valid;
      reg_rsp_data <= request_valid ? response : 32'd0;
    end
  end

endmodule
