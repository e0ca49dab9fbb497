package zfp_tb_pkg;

  // top registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_NOISE = 8'h03;
  localparam logic [7:0] REG_SOUNDING_COUNT = 8'h04;
  localparam logic [7:0] REG_PACKET_ERRORS = 8'h05;
  localparam logic [7:0] REG_SOUNDING_CYCLES = 8'h06;

  // lane registers
  localparam int LANE_STATUS = 0;
  localparam int TONE_COUNT = 1;
  localparam int LAST_TONE = 2;

  localparam logic [31:0] ID_VALUE = 32'h5A46_5001;
  localparam logic [31:0] NOISE_RESET = 32'h0000_0400;
  localparam logic [31:0] ABORT_WORD = 32'hE000_0000;
  localparam logic [31:0] ALL_BITS = 32'hFFFF_FFFF;
  localparam int SOUNDING_LIMIT = 8400;

  // response kinds
  localparam logic [7:0] KIND_RESPONSE = 8'hA1;
  localparam logic [7:0] KIND_DONE = 8'hD0;

  function automatic logic [7:0] lane_register(input int lane, input int index);
    return 8'(64 + 16 * lane + index);
  endfunction

  function automatic logic [31:0] response_header(input logic [7:0] tag);
    return {KIND_RESPONSE, 8'h00, tag, 8'h00};
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endtask

endpackage
