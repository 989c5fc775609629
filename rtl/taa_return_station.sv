module taa_return_station
  import taa_pkg::*;
#(
  parameter int READER_W = $clog2(NUM_READERS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [NUM_TILES-1:0]          tile_valid,
  input  logic [READER_W*NUM_TILES-1:0] tile_reader,
  input  logic [WORD_W*NUM_TILES-1:0]   tile_data,

  output logic [NUM_TILES-1:0]          ret_valid,
  output logic [READER_W*NUM_TILES-1:0] ret_reader,
  output logic [WORD_W*NUM_TILES-1:0]   ret_data
);

  logic [NUM_TILES-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= tile_valid;
    end
  end

  assign ret_valid = valid_q;

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    logic return_clk;
    logic [READER_W-1:0] reader_q;
    logic [WORD_W-1:0] data_q;

    taa_clock_gate u_gate (
      .clk        (clk),
      .enable     (tile_valid[tile]),
      .test_enable(scan_en),
      .gated_clk  (return_clk)
    );

    always_ff @(posedge return_clk) begin
      reader_q <= tile_reader[READER_W*tile +: READER_W];
      data_q <= tile_data[WORD_W*tile +: WORD_W];
    end

    assign ret_reader[READER_W*tile +: READER_W] = reader_q;
    assign ret_data[WORD_W*tile +: WORD_W] = data_q;
  end

endmodule
