module taa_landing_fifo
  import taa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              push,
  input  logic [WORD_W-1:0] push_data,

  input  logic              select,
  input  logic              pop,
  output logic              head_valid,
  output logic [WORD_W-1:0] head_data
);

  localparam int POINTER_W = $clog2(LANDING_DEPTH);
  localparam int FILL_W = $clog2(LANDING_DEPTH + 1);

  logic [POINTER_W-1:0]     write_q;
  logic [LANDING_DEPTH-1:0] read_q;
  logic [FILL_W-1:0]        fill_q;
  logic [WORD_W-1:0]        entry [LANDING_DEPTH];
  logic [LANDING_DEPTH-1:0] entry_select;

  // pointers and fill
  // The tile sends a word only with a landing credit, so a push never meets a full FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= LANDING_DEPTH'(1);
      fill_q <= '0;
    end else begin
      write_q <= write_q + POINTER_W'(push);
      fill_q <= fill_q + FILL_W'(push) - FILL_W'(pop);
      if (pop) begin
        read_q <= {read_q[LANDING_DEPTH-2:0], read_q[LANDING_DEPTH-1]};
      end
    end
  end

  // entries
  for (genvar index = 0; index < LANDING_DEPTH; index++) begin : g_entry
    logic              entry_clk;
    logic [WORD_W-1:0] entry_q;

    taa_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_q == POINTER_W'(index)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry[index] = entry_q;
  end

  // head, zero when the FIFO is not selected
  assign entry_select = read_q & {LANDING_DEPTH{select}};

  always_comb begin
    head_data = '0;
    for (int index = 0; index < LANDING_DEPTH; index++) begin
      head_data = head_data | ({WORD_W{entry_select[index]}} & entry[index]);
    end
  end

  assign head_valid = fill_q != '0;

endmodule
