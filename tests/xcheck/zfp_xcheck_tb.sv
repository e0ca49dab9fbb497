`timescale 1ns/1ps

module zfp_xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int LANES = 4;

  `include "zfp_top_harness.svh"

  // control outputs of each lane at its boundary
  wire [5*LANES-1:0] lane_outputs;

  assign lane_outputs[5*0+4:5*0] = {dut.u_lane0.tone_credit, dut.u_lane0.tone_done, dut.u_lane0.reg_rsp_valid,
                            dut.u_lane0.pre_out_valid, dut.u_lane0.tone_out_valid};
  assign lane_outputs[5*1+4:5*1] = {dut.u_lane1.tone_credit, dut.u_lane1.tone_done, dut.u_lane1.reg_rsp_valid,
                            dut.u_lane1.pre_out_valid, dut.u_lane1.tone_out_valid};
  assign lane_outputs[5*2+4:5*2] = {dut.u_lane2.tone_credit, dut.u_lane2.tone_done, dut.u_lane2.reg_rsp_valid,
                            dut.u_lane2.pre_out_valid, dut.u_lane2.tone_out_valid};
  assign lane_outputs[5*3+4:5*3] = {dut.u_lane3.tone_credit, dut.u_lane3.tone_done, dut.u_lane3.reg_rsp_valid,
                            dut.u_lane3.pre_out_valid, dut.u_lane3.tone_out_valid};

  localparam int SIGNALS = 3 + 1 + 5 * LANES;
  string names [SIGNALS];
  int    unknown [SIGNALS];
  real   first_unknown [SIGNALS];
  int    samples [SIGNALS];
  logic  checking = 1'b0;

  initial begin
    names[0] = "s_axis_tready";
    names[1] = "m_axis_tvalid";
    names[2] = "m_axis_tlast";
    names[3] = "map_rd_valid";
    for (int lane = 0; lane < LANES; lane++) begin
      names[4 + 5 * lane] = $sformatf("u_lane%0d.tone_out_valid", lane);
      names[5 + 5 * lane] = $sformatf("u_lane%0d.pre_out_valid", lane);
      names[6 + 5 * lane] = $sformatf("u_lane%0d.reg_rsp_valid", lane);
      names[7 + 5 * lane] = $sformatf("u_lane%0d.tone_done", lane);
      names[8 + 5 * lane] = $sformatf("u_lane%0d.tone_credit", lane);
    end
    for (int index = 0; index < SIGNALS; index++) begin
      unknown[index] = 0;
      samples[index] = 0;
      first_unknown[index] = -1.0;
    end
  end

  task automatic sample(int index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  // each output is sampled on the falling edge of its own clock
  always @(negedge mac_clk) begin
    if (checking) begin
      sample(0, s_axis_tready);
      sample(1, m_axis_tvalid);
      sample(2, m_axis_tlast);
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      sample(3, map_rd_valid);
      for (int index = 0; index < 5 * LANES; index++)
        sample(4 + index, lane_outputs[index]);
    end
  end

  // Both resets are held for exactly the specified minimum of 4 cycles of
  // the slower clock, so a design that needs longer fails here.
  initial begin
    int start_unknown = 0;
    #0.1;
    start_unknown += $isunknown(s_axis_tready) + $isunknown(m_axis_tvalid) + $isunknown(m_axis_tlast);
    start_unknown += $isunknown(map_rd_valid);
    for (int index = 0; index < 5 * LANES; index++)
      start_unknown += $isunknown(lane_outputs[index]);
    $display("xcheck: %0d of %0d control outputs unknown at %0.1f ns", start_unknown, SIGNALS, $realtime);
    #(RESET_CYCLES * MAC_PERIOD - 0.1);
    mac_rst_n = 1'b1;
    core_rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0.3f ns", $realtime);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    finish_check();
  end

  task automatic finish_check();
    int failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] != 0 || samples[index] == 0) begin
        failed++;
        $display("xcheck: %-24s X or Z in %0d of %0d samples, first at %0.3f ns", names[index], unknown[index],
                 samples[index], first_unknown[index]);
      end else begin
        $display("xcheck: %-24s known in all %0d samples", names[index], samples[index]);
      end
    end
    if (failed == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d signals", failed);
    $finish;
  endtask

endmodule
