`timescale 1ns/1ps

module zfp_latency_tb;

  localparam int LATENCY = 8;

  `include "zfp_top_harness.svh"

  // A read sampled at the edge that ends cycle n must show map_rd_valid at
  // the edge that ends cycle n+8, and no valid may come without a read.
  int cycle = 0;
  int requests [$];
  int answers [$];
  int unknown_cycles = 0;
  logic armed = 1'b0;

  always @(posedge core_clk) begin
    if (armed) begin
      if (map_rd_en)
        requests.push_back(cycle);
      if ($isunknown(map_rd_valid))
        unknown_cycles++;
      else if (map_rd_valid)
        answers.push_back(cycle);
    end
    cycle++;
  end

  task automatic read(int gap);
    map_rd_en = 1'b1;
    map_rd_addr = 9'(requests.size() * 37);
    @(negedge core_clk);
    map_rd_en = 1'b0;
    repeat (gap) @(negedge core_clk);
  endtask

  initial begin
    int offset;
    int wrong = 0;
    repeat (8) @(negedge mac_clk);
    mac_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    armed = 1'b1;

    // back to back, then spaced by up to two latencies
    for (int index = 0; index < 6; index++)
      read(0);
    for (int gap = 1; gap <= 2 * LATENCY; gap += 3)
      read(gap);
    repeat (3 * LATENCY) @(negedge core_clk);

    $display("latency: %0d reads, %0d answers, %0d cycles with map_rd_valid unknown", requests.size(),
             answers.size(), unknown_cycles);
    for (int index = 0; index < requests.size() && index < answers.size(); index++) begin
      offset = answers[index] - requests[index];
      if (offset != LATENCY) begin
        wrong++;
        $display("latency: read in cycle %0d answered in cycle %0d, %0d cycles later", requests[index],
                 answers[index], offset);
      end
    end
    if (wrong == 0 && unknown_cycles == 0 && requests.size() == answers.size() && requests.size() != 0)
      $display("LATENCY PASS %0d cycles", LATENCY);
    else
      $display("LATENCY FAIL");
    $finish;
  end

endmodule
