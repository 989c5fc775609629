module taa_config_station
  import taa_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [NUM_READERS-1:0]           register_group_enable,
  input  logic [NUM_TILES-1:0]             register_wait_clear,
  input  logic [NUM_TILES*WAIT_W-1:0]      tile_wait_max,
  input  logic [NUM_READERS*OVERRUN_W-1:0] extract_overrun_count,

  output logic [NUM_READERS-1:0]           cfg_group_enable,
  output logic [NUM_TILES-1:0]             cfg_wait_clear,
  output logic [NUM_TILES*WAIT_W-1:0]      mon_wait_max,
  output logic [NUM_READERS*OVERRUN_W-1:0] mon_overrun_count
);

  logic [NUM_READERS-1:0]           group_enable_q;
  logic [NUM_TILES-1:0]             wait_clear_q;
  logic [NUM_TILES*WAIT_W-1:0]      wait_max_q;
  logic [NUM_READERS*OVERRUN_W-1:0] overrun_count_q;

  // register block to partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_clear_q <= '0;
    end else begin
      wait_clear_q <= register_wait_clear;
    end
  end

  always_ff @(posedge clk) begin
    group_enable_q <= register_group_enable;
  end

  assign cfg_group_enable = group_enable_q;
  assign cfg_wait_clear = wait_clear_q;

  // partitions to register block
  always_ff @(posedge clk) begin
    wait_max_q <= tile_wait_max;
    overrun_count_q <= extract_overrun_count;
  end

  assign mon_wait_max = wait_max_q;
  assign mon_overrun_count = overrun_count_q;

endmodule
