module taa_reset_station
  import taa_pkg::*;
(
  input  logic                 clk,
  input  logic                 reg_clk,
  input  logic                 core_sync_n,
  input  logic                 register_sync_n,

  output logic                 top_rst_n,
  output logic [NUM_TILES-1:0] tile_rst_n,
  output logic                 extract_rst_n,
  output logic                 register_rst_n
);

  // one stage per destination, so each partition sees a plain synchronous
  // reset. The stages share their input, and keep stops synthesis from
  // merging them into one register
  (* keep *)
  always_ff @(posedge clk) begin
    top_rst_n <= core_sync_n;
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n[tile] <= core_sync_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    extract_rst_n <= core_sync_n;
  end

  always_ff @(posedge reg_clk) begin
    register_rst_n <= register_sync_n;
  end

endmodule
