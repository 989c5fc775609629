module taa_command_fifo
  import taa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [WCOUNT_W-1:0] wptr,

  input  logic               push,
  input  logic [COUNT_W-1:0] push_start,
  input  logic [DROP_W-1:0]  push_drops,
  output logic               full,

  input  logic               pop,
  output logic               head_valid,
  output logic [COUNT_W-1:0] head_start,
  output logic [DROP_W-1:0]  head_drops,
  output logic               head_past
);

  localparam int POINTER_W = $clog2(CMD_DEPTH);
  localparam int FILL_W = $clog2(CMD_DEPTH + 1);

  logic [POINTER_W-1:0] write_q;
  logic [CMD_DEPTH-1:0] read_q;
  logic [FILL_W-1:0]    fill_q;
  logic [COUNT_W-1:0]   entry_start [CMD_DEPTH];
  logic [DROP_W-1:0]    entry_drops [CMD_DEPTH];
  logic [CMD_DEPTH-1:0] entry_past_q;
  logic [POINTER_W-1:0] scan_q;
  logic [15:0]          scan_gap;
  logic                 scan_past;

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

    always_ff @(posedge clk) begin
      if (push && write_q == POINTER_W'(index)) begin
        entry_past_q[index] <= 1'b0;
      end else if (scan_past && scan_q == POINTER_W'(index)) begin
        entry_past_q[index] <= 1'b1;
      end
    end

    assign entry_start[index] = start_q;
    assign entry_drops[index] = drops_q;
  end

  // entries far behind the pointer
  // An entry may wait behind a window whose data lies up to 2^30 words ahead,
  // and its start would then wrap to one ahead of the pointer. The entries are
  // checked in turn, one per cycle, on the upper half of the word count alone,
  // and an entry found between 2^29 and 2^30 words behind is marked as past
  // the overrun limit. Parts arrive less than 2^29 + 2^17 words behind, or
  // already in that range, so none can pass it unseen.
  assign scan_gap = wptr[WCOUNT_W-1:15] - entry_start[scan_q][COUNT_W-1:16];
  assign scan_past = scan_gap[15:14] == 2'b01;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_q <= '0;
    end else begin
      scan_q <= scan_q + 1'b1;
    end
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

  assign head_past = |(read_q & entry_past_q);
  assign full = fill_q == FILL_W'(CMD_DEPTH);
  assign head_valid = fill_q != '0;

endmodule
