module taa_request_station
  import taa_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [NUM_READERS-1:0]         reader_valid,
  input  logic [2*NUM_READERS-1:0]       reader_tile,
  input  logic [INDEX_W*NUM_READERS-1:0] reader_index,

  output logic [NUM_TILES*NUM_READERS-1:0] tile_valid,
  output logic [INDEX_W*NUM_READERS-1:0] tile_index
);

  logic [NUM_READERS-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= reader_valid;
    end
  end

  for (genvar reader = 0; reader < NUM_READERS; reader++) begin : g_reader
    logic request_clk;
    logic [1:0] tile_q;
    logic [INDEX_W-1:0] index_q;

    taa_clock_gate u_gate (
      .clk        (clk),
      .enable     (reader_valid[reader]),
      .test_enable(scan_en),
      .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
      tile_q <= reader_tile[2*reader +: 2];
      index_q <= reader_index[INDEX_W*reader +: INDEX_W];
    end

    // tile decode
    for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
      assign tile_valid[NUM_READERS*tile + reader] = valid_q[reader] & (tile_q == 2'(tile));
    end

    assign tile_index[INDEX_W*reader +: INDEX_W] = index_q;
  end

endmodule
