module group_reader_waiting_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import taa_pkg::*;

  localparam int STEP_WORDS = 1 << 20;
  localparam int RETURN_DELAY = 3;
  localparam int QUEUE_SLOTS = 16;
  localparam int WINDOW_CYCLES = WINDOW_BEATS + 200;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam logic [31:0] TOP_MARK_SAMPLES = 32'h7000_0000;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        part_valid = 1'b0;
  logic [COUNT_W-1:0]          part_start = '0;
  logic [WCOUNT_W-1:0]         wptr = '0;
  logic                        req_valid;
  logic [1:0]                  req_tile;
  logic [INDEX_W-1:0]          req_index;
  logic [NUM_TILES-1:0]        landed = '0;
  logic [WORD_W*NUM_TILES-1:0] land_data = '0;
  logic [NUM_TILES-1:0]        credit;
  logic                        tvalid;
  logic                        tready = 1'b1;
  logic [WORD_W-1:0]           tdata;
  logic                        tlast;
  logic [OVERRUN_W-1:0]        overrun_count;

  taa_group_reader dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .part_valid   (part_valid),
    .part_start   (part_start),
    .wptr         (wptr),
    .req_valid    (req_valid),
    .req_tile     (req_tile),
    .req_index    (req_index),
    .landed       (landed),
    .land_data    (land_data),
    .credit       (credit),
    .tvalid       (tvalid),
    .tready       (tready),
    .tdata        (tdata),
    .tlast        (tlast),
    .overrun_count(overrun_count)
  );

  always #0.5 clk = ~clk;

  int          cycle = 0;
  int          failures = 0;
  int          requests = 0;
  int          requests_expected = 0;
  int          windows_done = 0;
  int          beat = 0;
  int          window_errors = 0;
  logic [12:0] queue_word [NUM_TILES][QUEUE_SLOTS];
  int          queue_cycle [NUM_TILES][QUEUE_SLOTS];
  int          queue_head [NUM_TILES];
  int          queue_tail [NUM_TILES];
  int          landing_credit [NUM_TILES];
  logic [31:0] window_start [$];
  bit          window_data [$];
  string       window_label [$];

  // sample k holds its own 14-bit count, so every beat of a window differs
  function automatic logic [31:0] sample_value(input logic [13:0] count);
    return 32'hC3C3_0000 | 32'(count);
  endfunction

  function automatic logic [WORD_W-1:0] word_value(input logic [12:0] word);
    return {sample_value({word, 1'b1}), sample_value({word, 1'b0})};
  endfunction

  function automatic logic [WORD_W-1:0] beat_value(input logic [31:0] start, input int index);
    logic [31:0] low;
    low = start + 32'(2 * index);
    return {sample_value(low[13:0] + 14'd1), sample_value(low[13:0])};
  endfunction

  function automatic logic [31:0] samples(input logic [WCOUNT_W-1:0] words);
    return {words, 1'b0};
  endfunction

  task automatic fail(input string message);
    $display("WAITING FAIL group_reader: %s", message);
    failures++;
  endtask

  task automatic finish_bench();
    if (failures == 0 && window_start.size() != 0) begin
      fail($sformatf("%0d windows never ended", window_start.size()));
    end
    if (failures == 0 && requests != requests_expected) begin
      fail($sformatf("%0d requests issued, %0d expected", requests, requests_expected));
    end
    if (failures == 0) begin
      $display("WAITING PASS group_reader windows=%0d overruns=%0d cycles=%0d", windows_done, overrun_count, cycle);
    end else begin
      $display("WAITING FAIL group_reader: %0d failures", failures);
    end
    $finish;
  endtask

  // requests, landing credits and beats, seen at the rising edge
  always @(posedge clk) begin : monitor
    logic [WORD_W-1:0] expected;
    int slot;

    cycle = cycle + 1;

    if (req_valid) begin
      slot = queue_tail[req_tile] % QUEUE_SLOTS;
      queue_word[req_tile][slot] = {req_index, req_tile};
      queue_cycle[req_tile][slot] = cycle;
      queue_tail[req_tile]++;
      requests++;
      if (queue_tail[req_tile] - queue_head[req_tile] > QUEUE_SLOTS) begin
        fail($sformatf("tile %0d holds more than %0d requests", req_tile, QUEUE_SLOTS));
      end
    end

    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (credit[tile]) begin
        landing_credit[tile]++;
      end
    end

    if (tvalid && tready) begin
      if (window_start.size() == 0) begin
        fail($sformatf("unexpected beat %h", tdata));
      end else begin
        expected = window_data[0] ? beat_value(window_start[0], beat) : '0;
        if (tdata !== expected && window_errors < 4) begin
          fail($sformatf("%s beat %0d is %h, want %h", window_label[0], beat, tdata, expected));
          window_errors++;
        end
        if (tlast != (beat == WINDOW_BEATS - 1)) begin
          fail($sformatf("%s beat %0d has last %b", window_label[0], beat, tlast));
        end
        beat++;
        if (tlast) begin
          void'(window_start.pop_front());
          void'(window_data.pop_front());
          void'(window_label.pop_front());
          windows_done++;
          beat = 0;
          window_errors = 0;
        end
      end
    end

    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      finish_bench();
    end
  end

  // tile returns, one word per tile and cycle with a landing credit
  always @(negedge clk) begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      landed[tile] = 1'b0;
      if (rst_n && queue_head[tile] != queue_tail[tile] && landing_credit[tile] > 0
          && cycle - queue_cycle[tile][queue_head[tile] % QUEUE_SLOTS] >= RETURN_DELAY) begin
        landed[tile] = 1'b1;
        land_data[WORD_W*tile +: WORD_W] = word_value(queue_word[tile][queue_head[tile] % QUEUE_SLOTS]);
        queue_head[tile]++;
        landing_credit[tile]--;
      end
    end
  end

  // stimulus, applied at the falling edge
  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic push(input logic [31:0] start);
    part_valid = 1'b1;
    part_start = start;
    step();
    part_valid = 1'b0;
  endtask

  task automatic expect_window(input logic [31:0] start, input bit data, input string label);
    window_start.push_back(start);
    window_data.push_back(data);
    window_label.push_back(label);
    if (data) begin
      requests_expected += WINDOW_BEATS + 32'(start[0]);
    end
  endtask

  task automatic sweep(input logic [WCOUNT_W-1:0] target, input int step_words);
    logic [WCOUNT_W-1:0] left;
    while (wptr != target) begin
      left = target - wptr;
      wptr = wptr + ((left > WCOUNT_W'(step_words)) ? WCOUNT_W'(step_words) : left);
      step();
    end
  endtask

  task automatic wait_windows(input int count, input int cycles, input string what);
    int waited;
    waited = 0;
    while (windows_done < count && waited < cycles) begin
      step();
      waited++;
    end
    if (windows_done < count) begin
      fail($sformatf("%s: %0d of %0d windows ended after %0d cycles", what, windows_done, count, cycles));
      finish_bench();
    end
  endtask

  task automatic check_overruns(input int count, input string what);
    if (overrun_count != OVERRUN_W'(count)) begin
      fail($sformatf("%s: overrun count %0d, want %0d", what, overrun_count, count));
    end
  endtask

  task automatic check_requests(input int count, input string what);
    if (requests != count) begin
      fail($sformatf("%s: %0d requests, want %0d", what, requests, count));
    end
  endtask

  initial begin
    logic [WCOUNT_W-1:0] base;
    logic [WCOUNT_W-1:0] far_word;
    logic [WCOUNT_W-1:0] behind_word;
    logic [WCOUNT_W-1:0] late_word;
    logic [31:0] start;

    for (int tile = 0; tile < NUM_TILES; tile++) begin
      queue_head[tile] = 0;
      queue_tail[tile] = 0;
      landing_credit[tile] = LANDING_DEPTH;
    end
    wptr = 31'h0100_3039;
    step(4);
    rst_n = 1'b1;
    step(4);

    // commands waiting behind a window whose data lies 2^30 - 1000 words ahead
    base = wptr;
    far_word = base + (1 << 30) - 1000;
    behind_word = base - (1 << 28);
    push(samples(far_word));
    expect_window(samples(far_word), 1'b1, "window 2^30 - 1000 words ahead");
    push(samples(behind_word) + 1);
    expect_window(samples(behind_word) + 1, 1'b0, "command 2^28 words behind when pushed");
    start = samples(base) - TOP_MARK_SAMPLES + 5;
    push(start);
    expect_window(start, 1'b0, "command marked by the top");
    step(20);
    check_requests(0, "data far ahead");

    // pushes into other entries once both waiting commands are 2^30 words behind
    sweep(behind_word + (1 << 30) + (1 << 22), STEP_WORDS);
    push(samples(far_word + 4096));
    expect_window(samples(far_word + 4096), 1'b1, "window pushed after the marks");
    push(samples(far_word + 8195) + 1);
    expect_window(samples(far_word + 8195) + 1, 1'b1, "odd window pushed after the marks");
    sweep(far_word - (1 << 16), STEP_WORDS);
    check_requests(0, "data still ahead");
    check_overruns(0, "data still ahead");

    wptr = far_word + 2100;
    wait_windows(1, 2 * WINDOW_CYCLES, "window whose data was far ahead");
    check_overruns(0, "window whose data was far ahead");
    wait_windows(3, 2 * WINDOW_CYCLES, "commands that waited past 2^30 words behind gave no overrun window, they waited for their word");
    check_overruns(2, "commands that waited past 2^30 words behind");
    wptr = far_word + 8195 + 2100;
    wait_windows(5, 2 * WINDOW_CYCLES, "windows pushed after the marks");
    check_overruns(2, "windows pushed after the marks");

    // zero windows of a dropped part while the link stalls
    // The first command lies beyond the window and stalls on the link, so the
    // next four fill the command FIFO and the fifth is dropped.
    base = wptr;
    tready = 1'b0;
    push(samples(base - 9000));
    expect_window(samples(base - 9000), 1'b0, "command 9000 words behind");
    for (int index = 0; index < 4; index++) begin
      start = samples(base - 6000 + 31'(1000 * index)) + 32'(index % 2);
      push(start);
      expect_window(start, 1'b1, $sformatf("window %0d words behind", 6000 - 1000 * index));
    end
    push(samples(base + 500));
    step(4);
    check_overruns(4, "full command FIFO");

    tready = 1'b1;
    wait_windows(6, WINDOW_CYCLES, "command 9000 words behind");
    late_word = base + 1000;
    push(samples(late_word));
    expect_window('0, 1'b0, "zero window of the dropped part");
    expect_window(samples(late_word), 1'b0, "command loaded before its zero window stalled");
    wait_windows(10, 4 * WINDOW_CYCLES, "windows behind the pointer");
    tready = 1'b0;
    step(10);

    sweep(late_word + (1 << 30) + (1 << 22), STEP_WORDS);
    check_overruns(4, "stalled zero window");
    tready = 1'b1;
    wait_windows(11, WINDOW_CYCLES, "zero window of the dropped part");
    wait_windows(12, WINDOW_CYCLES, "command that passed 2^30 words behind during its zero window gave no overrun window, it waited for its word");
    check_overruns(5, "command that passed 2^30 words behind during its zero window");

    // ordinary window afterwards
    start = samples(wptr - 3000) + 1;
    push(start);
    expect_window(start, 1'b1, "ordinary window at the end");
    wait_windows(13, WINDOW_CYCLES, "ordinary window at the end");
    check_overruns(5, "ordinary window at the end");

    step(20);
    finish_bench();
  end

endmodule
