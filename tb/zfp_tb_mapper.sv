module zfp_tb_mapper
  import zfp_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         armed,
  output logic         map_rd_en,
  output logic [8:0]   map_rd_addr,
  input  logic [383:0] map_rd_data,
  input  logic         map_rd_valid
);

  longint unsigned cycle = 0;
  logic [3:0] port_history = 4'hF;
  int unsigned reads_ignored = 0;
  longint unsigned due_cycles[$];
  logic [8:0] due_tones[$];
  logic [8:0] result_tones[$];
  logic [383:0] result_words[$];

  initial begin
    map_rd_en = 1'b0;
    map_rd_addr = '0;
  end

  // Outputs of cycle n are taken at the rising edge that ends it, so a read
  // sampled at that edge is due at the edge that ends cycle n+8. The core
  // registers are reset at an edge when core_rst_n was low 4 edges before.
  // Such an edge drops every read still in flight and ignores a new one.
  always @(posedge core_clk) begin
    if (armed) begin
      if (map_rd_valid) begin
        if (due_cycles.size() == 0 || due_cycles[0] != cycle) begin
          fail($sformatf("map_rd_valid in cycle %0d with no read 8 cycles before, next read due in cycle %0d", cycle,
                         due_cycles.size() != 0 ? due_cycles[0] : 0));
        end else begin
          result_tones.push_back(due_tones[0]);
          result_words.push_back(map_rd_data);
          void'(due_cycles.pop_front());
          void'(due_tones.pop_front());
        end
      end else begin
        if (map_rd_data != '0) begin
          fail($sformatf("map_rd_data not 0 without map_rd_valid in cycle %0d", cycle));
        end
        if (due_cycles.size() != 0 && due_cycles[0] == cycle) begin
          fail($sformatf("no map_rd_valid for tone %0d in cycle %0d, 8 cycles after its read", due_tones[0], cycle));
        end
      end
      if (!port_history[3]) begin
        due_cycles.delete();
        due_tones.delete();
        if (map_rd_en) begin
          reads_ignored = reads_ignored + 1;
        end
      end else if (map_rd_en) begin
        due_cycles.push_back(cycle + 8);
        due_tones.push_back(map_rd_addr);
      end
    end
    port_history = {port_history[2:0], core_rst_n};
    cycle = cycle + 1;
  end

  // Must be called on a falling edge of core_clk. The first read is issued
  // in that cycle.
  task automatic read_burst(input logic [8:0] tones[$], input int unsigned gap_percent = 0);
    foreach (tones[index]) begin
      while (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
        map_rd_en = 1'b0;
        @(negedge core_clk);
      end
      map_rd_en = 1'b1;
      map_rd_addr = tones[index];
      @(negedge core_clk);
    end
    map_rd_en = 1'b0;
    map_rd_addr = '0;
  endtask

  function automatic int pending();
    return due_cycles.size();
  endfunction

endmodule
