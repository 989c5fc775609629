module taa_command_fifo
  import taa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push,
  input  logic [COUNT_W-1:0] push_start,
  input  logic [DROP_W-1:0]  push_drops,
  output logic               full,

  input  logic               pop,
  output logic               head_valid,
  output logic [COUNT_W-1:0] head_start,
  output logic [DROP_W-1:0]  head_drops
);

  localparam int POINTER_W = $clog2(CMD_DEPTH);
  localparam int FILL_W = $clog2(CMD_DEPTH + 1);

  logic [POINTER_W-1:0] write_q;
  logic [CMD_DEPTH-1:0] read_q;
  logic [FILL_W-1:0]    fill_q;
  logic [COUNT_W-1:0]   entry_start [CMD_DEPTH];
  logic [DROP_W-1:0]    entry_drops [CMD_DEPTH];

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= CMD_DEPTH'(1);
      fill_q <= '0;
    end else begin
      write_q <= write_q + POINTER_W'(push);
      fill_q <= fill_q + FILL_W'(push) - FILL_W'(pop);
      if (pop) begin
        read_q <= {read_q[CMD_DEPTH-2:0], read_q[CMD_DEPTH-1]};
      end
    end
  end

  // entries
  for (genvar index = 0; index < CMD_DEPTH; index++) begin : g_entry
    logic               entry_clk;
    logic [COUNT_W-1:0] start_q;
    logic [DROP_W-1:0]  drops_q;

    taa_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_q == POINTER_W'(index)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      start_q <= push_start;
      drops_q <= push_drops;
    end

    assign entry_start[index] = start_q;
    assign entry_drops[index] = drops_q;
  end

  // head
  always_comb begin
    head_start = '0;
    head_drops = '0;
    for (int index = 0; index < CMD_DEPTH; index++) begin
      head_start = head_start | ({COUNT_W{read_q[index]}} & entry_start[index]);
      head_drops = head_drops | ({DROP_W{read_q[index]}} & entry_drops[index]);
    end
  end

  assign full = fill_q == FILL_W'(CMD_DEPTH);
  assign head_valid = fill_q != '0;

endmodule
