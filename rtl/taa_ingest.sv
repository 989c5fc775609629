module taa_ingest
  import taa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 port_enable,

  input  logic                 s_sample_tvalid,
  output logic                 s_sample_tready,
  input  logic [WORD_W-1:0]    s_sample_tdata,

  output logic [NUM_TILES-1:0] wr_valid,
  output logic [INDEX_W-1:0]   wr_index,
  output logic [WORD_W-1:0]    wr_data,
  input  logic [NUM_TILES-1:0] wr_done,

  output logic [WCOUNT_W-1:0]  wptr_count,
  output logic [COUNT_W-1:0]   sample_count
);

  localparam int SLOT_W = $clog2(INGEST_DEPTH);
  localparam int FILL_W = SLOT_W + 1;
  localparam int CREDIT_W = $clog2(WRITE_DEPTH + 1);
  localparam int SENT_W = INDEX_W + 2;
  localparam int DONE_W = WCOUNT_W - 2;
  localparam int ORDER_W = 8;

  logic                 take;
  logic                 ready_q;
  logic [FILL_W-1:0]    fill_q;
  logic [FILL_W-1:0]    fill_next;
  logic [SLOT_W-1:0]    write_slot_q;
  logic [INGEST_DEPTH-1:0] read_slot_q;
  logic [WORD_W-1:0]    head_word;
  logic [WORD_W-1:0]    buffer_word [INGEST_DEPTH];
  logic [INGEST_DEPTH-1:0] slot_load;

  logic                 send;
  logic [1:0]           head_tile;
  logic [SENT_W-1:0]    sent_q;
  logic [NUM_TILES-1:0] send_tile;
  logic [NUM_TILES-1:0] credit_held;
  logic [NUM_TILES-1:0] wr_valid_q;
  logic [INDEX_W-1:0]   wr_index_q;
  logic [WORD_W-1:0]    wr_data_q;

  logic [NUM_TILES-1:0] done_q;
  logic [WCOUNT_W-1:0]  next_word [NUM_TILES];
  logic [NUM_TILES-1:0] ahead [NUM_TILES];
  logic [NUM_TILES-1:0] lowest;
  logic [WCOUNT_W-1:0]  wptr_next;
  logic [WCOUNT_W-1:0]  wptr_q;

  logic [WCOUNT_W-1:0]  accepted_q;

  logic                 sent_clk;
  logic                 write_clk;
  logic                 accepted_clk;

  // input handshake
  // port_enable falls with the reset pin and without a clock, so it gates the
  // port alone. Inside, a word offered at the edge at which the pin falls may
  // still be taken; the reset clears it at the next edge, and the reader
  // never reads a word that no write since the reset has reached
  assign s_sample_tready = ready_q & port_enable;
  assign take = s_sample_tvalid & ready_q;

  // input buffer
  for (genvar slot = 0; slot < INGEST_DEPTH; slot++) begin : g_slot
    logic slot_clk;
    logic [WORD_W-1:0] word_q;

    assign slot_load[slot] = take & (write_slot_q == SLOT_W'(slot));

    taa_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_load[slot]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= s_sample_tdata;
    end

    assign buffer_word[slot] = word_q;
  end

  always_comb begin
    fill_next = fill_q;
    if (take && !send) begin
      fill_next = fill_q + 1'b1;
    end else if (send && !take) begin
      fill_next = fill_q - 1'b1;
    end
  end

  // ready is registered, so it counts the word taken in this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
      write_slot_q <= '0;
      ready_q <= 1'b0;
    end else begin
      fill_q <= fill_next;
      write_slot_q <= write_slot_q + SLOT_W'(take);
      ready_q <= fill_next != FILL_W'(INGEST_DEPTH);
    end
  end

  // write distribution
  assign head_tile = sent_q[1:0];

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_credit
    logic [CREDIT_W-1:0] credit_q;

    assign credit_held[tile] = credit_q != '0;
    assign send_tile[tile] = send & (head_tile == 2'(tile));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= CREDIT_W'(WRITE_DEPTH);
      end else if (done_q[tile] && !send_tile[tile]) begin
        credit_q <= credit_q + 1'b1;
      end else if (send_tile[tile] && !done_q[tile]) begin
        credit_q <= credit_q - 1'b1;
      end
    end
  end

  assign send = (fill_q != '0) & credit_held[head_tile];

  taa_clock_gate u_sent_gate (
    .clk        (clk),
    .enable     (send | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (sent_clk)
  );

  // the read slot is one-hot to keep the select fanout of the word mux low
  always_ff @(posedge sent_clk) begin
    if (!rst_n) begin
      sent_q <= '0;
      read_slot_q <= INGEST_DEPTH'(1);
    end else begin
      sent_q <= sent_q + 1'b1;
      read_slot_q <= {read_slot_q[INGEST_DEPTH-2:0], read_slot_q[INGEST_DEPTH-1]};
    end
  end

  always_comb begin
    head_word = '0;
    for (int slot = 0; slot < INGEST_DEPTH; slot++) begin
      head_word = head_word | ({WORD_W{read_slot_q[slot]}} & buffer_word[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= '0;
    end else begin
      wr_valid_q <= send_tile;
    end
  end

  taa_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_index_q <= sent_q[SENT_W-1:2];
    wr_data_q <= head_word;
  end

  assign wr_valid = wr_valid_q;
  assign wr_index = wr_index_q;
  assign wr_data = wr_data_q;

  // performed writes per tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= wr_done;
    end
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_done
    logic done_clk;
    logic [DONE_W-1:0] done_count_q;

    taa_clock_gate u_gate (
      .clk        (clk),
      .enable     (done_q[tile] | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (done_clk)
    );

    always_ff @(posedge done_clk) begin
      if (!rst_n) begin
        done_count_q <= '0;
      end else begin
        done_count_q <= done_count_q + 1'b1;
      end
    end

    assign next_word[tile] = {done_count_q, 2'(tile)};
  end

  // write pointer, the lowest word not yet performed
  // credits keep the performed counts of the tiles within five writes of each
  // other, so the low eight bits of the word counts order them and no
  // full-width compare is needed
  for (genvar first = 0; first < NUM_TILES; first++) begin : g_order
    for (genvar second = 0; second < NUM_TILES; second++) begin : g_pair
      if (first < second) begin : g_compare
        logic [ORDER_W-1:0] gap;

        assign gap = next_word[first][ORDER_W-1:0] - next_word[second][ORDER_W-1:0];
        assign ahead[first][second] = gap[ORDER_W-1];
      end else if (first > second) begin : g_mirror
        assign ahead[first][second] = !ahead[second][first];
      end else begin : g_self
        assign ahead[first][second] = 1'b1;
      end
    end

    assign lowest[first] = &ahead[first];
  end

  always_comb begin
    wptr_next = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      wptr_next = wptr_next | ({WCOUNT_W{lowest[tile]}} & next_word[tile]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wptr_q <= '0;
    end else begin
      wptr_q <= wptr_next;
    end
  end

  assign wptr_count = wptr_q;

  // accepted words
  taa_clock_gate u_accepted_gate (
    .clk        (clk),
    .enable     (take | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (accepted_clk)
  );

  always_ff @(posedge accepted_clk) begin
    if (!rst_n) begin
      accepted_q <= '0;
    end else begin
      accepted_q <= accepted_q + 1'b1;
    end
  end

  assign sample_count = {accepted_q, 1'b0};

endmodule
