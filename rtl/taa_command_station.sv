module taa_command_station
  import taa_pkg::*;
#(
  parameter int GROUP_W = $clog2(NUM_READERS)
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                queue_valid,
  input  logic [GROUP_W-1:0]  queue_group,
  input  logic [COUNT_W-1:0]  queue_start,
  input  logic [WCOUNT_W-1:0] ingest_wptr,

  output logic                desc_valid,
  output logic [GROUP_W-1:0]  desc_group,
  output logic [COUNT_W-1:0]  desc_start,
  output logic [WCOUNT_W-1:0] wptr_count
);

  logic                desc_valid_q;
  logic [GROUP_W-1:0]  desc_group_q;
  logic [COUNT_W-1:0]  desc_start_q;
  logic [WCOUNT_W-1:0] wptr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
      wptr_q <= '0;
    end else begin
      desc_valid_q <= queue_valid;
      wptr_q <= ingest_wptr;
    end
  end

  // the queue holds its part between releases, so no enable is needed
  always_ff @(posedge clk) begin
    desc_group_q <= queue_group;
    desc_start_q <= queue_start;
  end

  assign desc_valid = desc_valid_q;
  assign desc_group = desc_group_q;
  assign desc_start = desc_start_q;
  assign wptr_count = wptr_q;

endmodule
