`timescale 1ns/1ps

module zfp_scan_tb;

  // chain sizes and the design, written for each netlist by scripts/scan_shift.py
  `include "scan_sizes.svh"

  logic             clock = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  wire  [FLOPS-1:0] flop_state;

  always #5 clock = ~clock;

  `include "scan_design.svh"

  logic [31:0] seed [WIDTH];
  logic        history [WIDTH][CYCLES];
  int          out_errors [WIDTH];
  int          first_error [WIDTH];
  int          cycle = 0;

  initial begin
    for (int port = 0; port < WIDTH; port++) begin
      seed[port] = 32'h9e3779b9 ^ (32'(port) * 32'h85ebca6b);
      out_errors[port] = 0;
      first_error[port] = -1;
    end
  end

  // The bit that enters at rising edge i leaves a chain of n flops after
  // edge i+n-1, inverted n times, since every SDFH stage keeps only QN.
  always @(negedge clock) begin
    if (cycle > 0) begin
      for (int port = 0; port < WIDTH; port++) begin
        int sent;
        sent = cycle - LENGTH[port];
        if (sent >= 0 && scan_out[port] !== (history[port][sent] ^ LENGTH[port][0])) begin
          if (out_errors[port] == 0)
            first_error[port] = cycle - 1;
          out_errors[port]++;
        end
      end
    end
    if (cycle < CYCLES) begin
      for (int port = 0; port < WIDTH; port++) begin
        seed[port] = seed[port] ^ (seed[port] << 13);
        seed[port] = seed[port] ^ (seed[port] >> 17);
        seed[port] = seed[port] ^ (seed[port] << 5);
        history[port][cycle] = seed[port][0];
        scan_in[port] = seed[port][0];
      end
    end else begin
      finish_check();
    end
    cycle++;
  end

  // after the last edge, flop p of a chain holds bit CYCLES-p, inverted p times
  task automatic finish_check();
    int failed = 0;
    int flop_errors;
    for (int port = 0; port < WIDTH; port++) begin
      flop_errors = 0;
      for (int position = 1; position <= LENGTH[port]; position++)
        if (flop_state[OFFSET[port] + position - 1] !== (history[port][CYCLES - position] ^ position[0]))
          flop_errors++;
      if (out_errors[port] == 0 && flop_errors == 0) begin
        $display("chain scan_in[%0d] -> scan_out[%0d] length %0d: %0d output bits and %0d flops right",
                 port, port, LENGTH[port], CYCLES - LENGTH[port] + 1, LENGTH[port]);
      end else begin
        $display("chain scan_in[%0d] -> scan_out[%0d] length %0d: %0d of %0d output bits wrong, first after shift %0d, %0d flops out of order",
                 port, port, LENGTH[port], out_errors[port], CYCLES - LENGTH[port] + 1, first_error[port], flop_errors);
        failed++;
      end
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failed);
    $finish;
  endtask

endmodule
