module taa_request_issue
  import taa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [WCOUNT_W-1:0]  wptr,

  input  logic                 load,
  input  logic [WCOUNT_W-1:0]  load_word,
  input  logic                 load_past,
  input  logic                 begin_fetch,
  input  logic                 begin_odd,

  input  logic [NUM_TILES-1:0] landed,

  output logic                 issue,
  output logic                 fetching,
  output logic                 overrun,

  output logic                 req_valid,
  output logic [1:0]           req_tile,
  output logic [INDEX_W-1:0]   req_index
);

  localparam int LEFT_W = $clog2(WINDOW_BEATS + 2);
  localparam int CREDIT_W = $clog2(RETURN_DEPTH + 1);
  localparam int WINDOW_BITS = $clog2(WINDOW_WORDS);
  localparam int MARGIN_BITS = $clog2(OVERRUN_MARGIN);

  logic [WCOUNT_W-1:0] word_q;
  logic [WCOUNT_W-1:0] word_plus;
  logic [WCOUNT_W-1:0] word_next;
  logic [WCOUNT_W:0]   distance_wide;
  logic [WCOUNT_W-1:0] distance;
  logic                before_zero;
  logic                pointer_far_q;
  logic                ahead;
  logic                beyond_window;
  logic                in_margin;
  logic [1:0]          written_q;
  logic [1:0]          late_q;
  logic                advanced_q;
  logic                written;
  logic                late;
  logic                load_q;
  logic                past_q;
  logic                fetching_q;
  logic [LEFT_W-1:0]   left_q;
  logic [CREDIT_W-1:0] credit_q [NUM_TILES];
  logic                has_credit;
  logic                stop;
  logic                req_valid_q;
  logic [1:0]          req_tile_q;
  logic [INDEX_W-1:0]  req_index_q;

  // next word, with the increment formed beside the issue decision
  assign word_plus = word_q + 1'b1;

  always_comb begin
    word_next = word_q;
    if (load) begin
      word_next = load_word;
    end else if (issue) begin
      word_next = word_plus;
    end
  end

  always_ff @(posedge clk) begin
    word_q <= word_next;
  end

  // fetch and overrun checks
  // Each check is registered and belongs to the word of the cycle before.
  // Index 1 checks that word + 1, which is the next word after an issue.
  // The window and the margin are powers of two, so the overrun limit
  // (WINDOW_WORDS - OVERRUN_MARGIN) is tested on bit fields of the distance
  // to keep the path behind the subtraction short.
  // A word before count 0 has not been written since the reset until the
  // pointer has passed the overrun limit, and counts as past the limit: the
  // word lies behind the pointer and its count, taken without sign, is above
  // the pointer's, which the borrow of the wide subtraction shows. Word + 1 is
  // before count 0 in the same way unless the word is the last before count 0.
  // Once the pointer has passed the limit, the distance check covers it.
  assign distance_wide = {1'b0, wptr} - {1'b0, word_q};
  assign distance = distance_wide[WCOUNT_W-1:0];
  assign ahead = !distance[WCOUNT_W-1];
  assign beyond_window = |distance[WCOUNT_W-2:WINDOW_BITS];
  assign in_margin = &distance[WINDOW_BITS-1:MARGIN_BITS];
  assign before_zero = !pointer_far_q && distance_wide[WCOUNT_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_far_q <= 1'b0;
    end else if (|wptr[WCOUNT_W-1:WINDOW_BITS] || &wptr[WINDOW_BITS-1:MARGIN_BITS]) begin
      pointer_far_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    written_q[0] <= ahead && |distance[WCOUNT_W-2:0];
    written_q[1] <= ahead && |distance[WCOUNT_W-2:1];
    late_q[0] <= ahead && (beyond_window || in_margin || before_zero);
    late_q[1] <= ahead && (beyond_window || (in_margin && |distance[MARGIN_BITS-1:0])
                           || (before_zero && !(&word_q)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced_q <= 1'b0;
    end else begin
      advanced_q <= issue;
    end
  end

  assign written = advanced_q ? written_q[1] : written_q[0];
  assign late = (advanced_q ? late_q[1] : late_q[0]) | past_q;

  // late word held while the window waits
  // Before its fetch starts, the loaded word can wait behind zero windows for
  // as long as the group stalls, and its distance would wrap. A word found
  // past the limit in that time, or marked so in the command FIFO, stays late
  // until the next load. The check of the cycle after a load still belongs to
  // the word before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      past_q <= load_past;
    end else if (!load_q && !fetching_q && late_q[0]) begin
      past_q <= 1'b1;
    end
  end

  // issue
  assign has_credit = credit_q[word_q[1:0]] != '0;
  assign stop = fetching_q && late;
  assign issue = fetching_q && !late && written && has_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching_q <= 1'b0;
    end else if (begin_fetch) begin
      fetching_q <= 1'b1;
    end else if (stop || (issue && left_q == LEFT_W'(1))) begin
      fetching_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_fetch) begin
      left_q <= LEFT_W'(WINDOW_BEATS) + LEFT_W'(begin_odd);
    end else if (issue) begin
      left_q <= left_q - 1'b1;
    end
  end

  // read credits per tile
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_credit
    logic spend;

    assign spend = issue && word_q[1:0] == 2'(tile);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[tile] <= CREDIT_W'(RETURN_DEPTH);
      end else begin
        credit_q[tile] <= credit_q[tile] - CREDIT_W'(spend) + CREDIT_W'(landed[tile]);
      end
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    req_tile_q <= word_q[1:0];
    req_index_q <= word_q[INDEX_W+1:2];
  end

  assign fetching = fetching_q;
  assign overrun = stop;
  assign req_valid = req_valid_q;
  assign req_tile = req_tile_q;
  assign req_index = req_index_q;

endmodule
