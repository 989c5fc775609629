module taa_window_aligner
  import taa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        start,
  input  logic                        start_fetch,
  input  logic                        start_odd,
  input  logic [1:0]                  start_tile,
  output logic                        done,

  input  logic                        fetching,
  input  logic                        issue,

  output logic [NUM_TILES-1:0]        select,
  input  logic [NUM_TILES-1:0]        head_valid,
  input  logic [WORD_W*NUM_TILES-1:0] head_data,
  output logic [NUM_TILES-1:0]        pop,

  output logic                        beat_valid,
  input  logic                        beat_ready,
  output logic [WORD_W-1:0]           beat_data,
  output logic                        beat_last
);

  localparam int BEAT_W = $clog2(WINDOW_BEATS);
  localparam int OUTSTANDING_W = $clog2(NUM_TILES * (RETURN_DEPTH + LANDING_DEPTH) + 1);
  localparam int HALF_W = WORD_W / 2;

  logic                     active_q;
  logic                     odd_q;
  logic                     priming_q;
  logic [NUM_TILES-1:0]     tile_q;
  logic [BEAT_W-1:0]        beat_q;
  logic                     last_q;
  logic [OUTSTANDING_W-1:0] outstanding_q;
  logic [HALF_W-1:0]        held_q;
  logic                     held_clk;
  logic [WORD_W-1:0]        head;
  logic                     available;
  logic                     zero_slot_q;
  logic                     take;
  logic                     taken_word;
  logic                     send;
  logic                     keep_even;
  logic                     keep_odd;

  // slot of the current word
  // The landing FIFOs drive zero when not selected, so the head is a plain OR.
  always_comb begin
    head = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      head = head | head_data[WORD_W*tile +: WORD_W];
    end
  end

  assign select = tile_q;
  assign available = |(head_valid & tile_q);
  assign take = active_q && (available || zero_slot_q) && (priming_q || beat_ready);
  assign taken_word = take && available;
  assign send = take && !priming_q;
  assign pop = tile_q & {NUM_TILES{taken_word}};

  // window state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (done) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      odd_q <= start_odd;
      priming_q <= start_odd;
      tile_q <= NUM_TILES'(1) << start_tile;
      beat_q <= '0;
      last_q <= 1'b0;
    end else begin
      if (take) begin
        priming_q <= 1'b0;
      end
      if (taken_word) begin
        tile_q <= {tile_q[NUM_TILES-2:0], tile_q[NUM_TILES-1]};
      end
      if (send) begin
        beat_q <= beat_q + 1'b1;
        last_q <= beat_q == BEAT_W'(WINDOW_BEATS - 2);
      end
    end
  end

  // words requested and not yet taken
  // Once the fetch has stopped and every requested word has been taken, the
  // remaining slots of the window are zeros. The flag lags by a cycle, which
  // is safe because no word can be requested in the cycle after the fetch stops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      zero_slot_q <= 1'b0;
    end else begin
      outstanding_q <= outstanding_q + OUTSTANDING_W'(issue) - OUTSTANDING_W'(taken_word);
      zero_slot_q <= !start_fetch && !fetching && outstanding_q == '0;
    end
  end

  // odd start, upper half of the word before
  taa_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (taken_word),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q <= head[WORD_W-1:HALF_W];
  end

  // beat
  assign keep_even = !zero_slot_q && !odd_q;
  assign keep_odd = !zero_slot_q && odd_q;

  assign beat_data[HALF_W-1:0] = ({HALF_W{keep_even}} & head[HALF_W-1:0]) | ({HALF_W{keep_odd}} & held_q);
  assign beat_data[WORD_W-1:HALF_W] = ({HALF_W{keep_even}} & head[WORD_W-1:HALF_W]) | ({HALF_W{keep_odd}} & head[HALF_W-1:0]);

  assign beat_valid = active_q && !priming_q && (available || zero_slot_q);
  assign beat_last = last_q;
  assign done = send && last_q;

endmodule
