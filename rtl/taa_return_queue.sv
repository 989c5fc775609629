module taa_return_queue
  import taa_pkg::*;
#(
  parameter int DEPTH = RETURN_DEPTH
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              push,
  input  logic [WORD_W-1:0] push_data,
  input  logic              pop,

  output logic              head_valid,
  output logic [WORD_W-1:0] head_data
);

  logic [DEPTH-1:0]  stored_q;
  logic [DEPTH-1:0]  write_slot_q;
  logic [DEPTH-1:0]  read_slot_q;
  logic [WORD_W-1:0] entry_data [DEPTH];

  // entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic slot_clk;
    logic [WORD_W-1:0] data_q;

    taa_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & write_slot_q[slot]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= push_data;
    end

    assign entry_data[slot] = data_q;
  end

  // pointers, one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q <= '0;
      write_slot_q <= DEPTH'(1);
      read_slot_q <= DEPTH'(1);
    end else begin
      stored_q <= (stored_q & ~({DEPTH{pop}} & read_slot_q)) | ({DEPTH{push}} & write_slot_q);
      if (push) begin
        write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
      end
      if (pop) begin
        read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
      end
    end
  end

  // head word, first level of the return multiplexer
  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_data = head_data | ({WORD_W{read_slot_q[slot]}} & entry_data[slot]);
    end
  end

  assign head_valid = |stored_q;

endmodule
