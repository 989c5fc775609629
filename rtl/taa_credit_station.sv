module taa_credit_station
  import taa_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [NUM_TILES*NUM_READERS-1:0] reader_credit,
  output logic [NUM_TILES*NUM_READERS-1:0] tile_credit
);

  logic [NUM_TILES*NUM_READERS-1:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= reader_credit;
    end
  end

  assign tile_credit = credit_q;

endmodule
