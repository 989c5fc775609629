module taa_pass_stage
  import taa_pkg::*;
(
  input  logic              clk,
  input  logic [PASS_W-1:0] pass_in,
  output logic [PASS_W-1:0] pass_out
);

  logic [PASS_W-1:0] pass_q;

  always_ff @(posedge clk) begin
    pass_q <= pass_in;
  end

  assign pass_out = pass_q;

endmodule
