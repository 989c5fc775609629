module taa_request_fifo
  import taa_pkg::*;
#(
  parameter int DEPTH = RETURN_DEPTH
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push,
  input  logic [INDEX_W-1:0] push_index,
  input  logic [STAMP_W-1:0] push_stamp,
  input  logic               pop,

  output logic               head_valid,
  output logic [INDEX_W-1:0] head_index,
  output logic [STAMP_W-1:0] head_stamp
);

  localparam int STORE_DEPTH = DEPTH - 1;

  logic                   head_valid_q;
  logic [INDEX_W-1:0]     head_index_q;
  logic [STAMP_W-1:0]     head_stamp_q;
  logic                   head_free;
  logic                   head_load;
  logic                   head_clk;

  logic [STORE_DEPTH-1:0] stored_q;
  logic [STORE_DEPTH-1:0] write_slot_q;
  logic [STORE_DEPTH-1:0] read_slot_q;
  logic                   store_any;
  logic                   store_push;
  logic                   store_pop;
  logic [INDEX_W-1:0]     entry_index [STORE_DEPTH];
  logic [STAMP_W-1:0]     entry_stamp [STORE_DEPTH];
  logic [INDEX_W-1:0]     oldest_index;
  logic [STAMP_W-1:0]     oldest_stamp;

  // The head has its own register, so the arbiter and the address multiplexer see flops
  // only. The store behind it keeps the other requests in arrival order.
  assign store_any = |stored_q;
  assign head_free = !head_valid_q | pop;
  assign head_load = head_free & (store_any | push);
  assign store_pop = head_free & store_any;
  assign store_push = push & !(head_free & !store_any);

  // store entries
  for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : g_slot
    logic slot_clk;
    logic [INDEX_W-1:0] index_q;
    logic [STAMP_W-1:0] stamp_q;

    taa_clock_gate u_gate (
      .clk        (clk),
      .enable     (store_push & write_slot_q[slot]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      index_q <= push_index;
      stamp_q <= push_stamp;
    end

    assign entry_index[slot] = index_q;
    assign entry_stamp[slot] = stamp_q;
  end

  always_comb begin
    oldest_index = '0;
    oldest_stamp = '0;
    for (int slot = 0; slot < STORE_DEPTH; slot++) begin
      oldest_index = oldest_index | ({INDEX_W{read_slot_q[slot]}} & entry_index[slot]);
      oldest_stamp = oldest_stamp | ({STAMP_W{read_slot_q[slot]}} & entry_stamp[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q <= '0;
      write_slot_q <= STORE_DEPTH'(1);
      read_slot_q <= STORE_DEPTH'(1);
    end else begin
      stored_q <= (stored_q & ~({STORE_DEPTH{store_pop}} & read_slot_q)) | ({STORE_DEPTH{store_push}} & write_slot_q);
      if (store_push) begin
        write_slot_q <= {write_slot_q[STORE_DEPTH-2:0], write_slot_q[STORE_DEPTH-1]};
      end
      if (store_pop) begin
        read_slot_q <= {read_slot_q[STORE_DEPTH-2:0], read_slot_q[STORE_DEPTH-1]};
      end
    end
  end

  // head register
  taa_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  // the select ignores pop, because a head load takes the store whenever it holds a request
  always_ff @(posedge head_clk) begin
    if (store_any) begin
      head_index_q <= oldest_index;
      head_stamp_q <= oldest_stamp;
    end else begin
      head_index_q <= push_index;
      head_stamp_q <= push_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= !head_free | store_any | push;
    end
  end

  assign head_valid = head_valid_q;
  assign head_index = head_index_q;
  assign head_stamp = head_stamp_q;

endmodule
