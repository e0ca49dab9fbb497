// the port reset is sampled like any asynchronous input, because no ASAP7
// scan flop has an asynchronous reset, so assertion also takes two edges
module zfp_reset_sync (
  input  logic clock,
  input  logic reset_port_n,
  output logic reset_n
);

  logic stage1;

  always_ff @(posedge clock) begin
    stage1 <= reset_port_n;
    reset_n <= stage1;
  end

endmodule
