module desc_queue_waiting_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import taa_pkg::*;

  localparam int LATENCY = 2;
  localparam int AT_ONCE_CYCLES = 3;
  localparam int CLOSE_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int STEP_WORDS = 1 << 20;
  localparam logic [31:0] LIMIT_SAMPLES = 32'h4000_0000;
  localparam logic [31:0] HALF_RANGE = 32'h8000_0000;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                s_desc_tvalid = 1'b0;
  logic                s_desc_tready;
  logic [COUNT_W+2:0]  s_desc_tdata = '0;
  logic                s_desc_tlast = 1'b0;
  logic [WCOUNT_W-1:0] wptr_count = '0;
  logic                desc_valid;
  logic [2:0]          desc_group;
  logic [COUNT_W-1:0]  desc_start;

  taa_desc_queue dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .port_enable  (1'b1),
    .s_desc_tvalid(s_desc_tvalid),
    .s_desc_tready(s_desc_tready),
    .s_desc_tdata (s_desc_tdata),
    .s_desc_tlast (s_desc_tlast),
    .wptr_count   (wptr_count),
    .desc_valid   (desc_valid),
    .desc_group   (desc_group),
    .desc_start   (desc_start)
  );

  always #0.5 clk = ~clk;

  int          cycle = 0;
  int          failures = 0;
  int          parts_out = 0;
  int          parts_expected = 0;
  int          out_cycle [0:255];
  int          expect_group [$];
  logic [31:0] expect_start [$];
  bit          expect_past [$];
  string       expect_label [$];
  bit          watch_armed = 1'b0;
  bit          watch_hit = 1'b0;
  int          watch_cycle = 0;
  logic [31:0] watch_earliest;

  function automatic logic [31:0] samples(input logic [WCOUNT_W-1:0] words);
    return {words, 1'b0};
  endfunction

  function automatic bit within_lead(input logic [31:0] start, input logic [WCOUNT_W-1:0] pointer);
    logic [31:0] distance;
    distance = start - samples(pointer);
    return $signed(distance) <= RELEASE_LEAD;
  endfunction

  task automatic fail(input string message);
    $display("WAITING FAIL desc_queue: %s", message);
    failures++;
  endtask

  // parts out, release watch and watchdog
  always @(posedge clk) begin : monitor
    logic [31:0] behind;
    logic [31:0] own;
    string label;

    cycle = cycle + 1;
    if (watch_armed && !watch_hit && within_lead(watch_earliest, wptr_count)) begin
      watch_hit = 1'b1;
      watch_cycle = cycle;
    end

    if (desc_valid) begin
      out_cycle[parts_out & 255] = cycle;
      parts_out++;
      if (expect_group.size() == 0) begin
        fail($sformatf("unexpected part, group %0d start %h", desc_group, desc_start));
      end else begin
        label = expect_label.pop_front();
        own = expect_start[0];
        behind = samples(wptr_count) - desc_start;
        if (desc_group != 3'(expect_group[0])) begin
          fail($sformatf("%s left for group %0d, not %0d", label, desc_group, expect_group[0]));
        end
        if (!expect_past[0] && desc_start != own) begin
          fail($sformatf("%s was rewritten to %h, %0d samples behind the pointer, from %h",
                         label, desc_start, behind, own));
        end
        if (expect_past[0] && desc_start == own) begin
          fail($sformatf("%s left unmarked with its own start %h", label, desc_start));
        end else if (expect_past[0] && (behind < LIMIT_SAMPLES || behind >= HALF_RANGE)) begin
          fail($sformatf("%s left %0d samples behind the pointer, not between 2^30 and 2^31 (start %h, pointer %h)",
                         label, behind, desc_start, samples(wptr_count)));
        end
        if (expect_past[0] && desc_start[2:0] != own[2:0]) begin
          fail($sformatf("%s lost its low bits, %b for %b", label, desc_start[2:0], own[2:0]));
        end
        void'(expect_group.pop_front());
        void'(expect_start.pop_front());
        void'(expect_past.pop_front());
      end
    end

    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      finish_bench();
    end
  end

  task automatic finish_bench();
    if (failures == 0 && expect_group.size() != 0) begin
      fail($sformatf("%0d parts never left", expect_group.size()));
    end
    if (failures == 0) begin
      $display("WAITING PASS desc_queue parts=%0d cycles=%0d", parts_out, cycle);
    end else begin
      $display("WAITING FAIL desc_queue: %0d failures", failures);
    end
    $finish;
  endtask

  // stimulus, applied at the falling edge
  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send(input int group, input logic [31:0] start, input bit last, input bit past, input string label);
    s_desc_tvalid = 1'b1;
    s_desc_tdata = {3'(group), start};
    s_desc_tlast = last;
    while (!s_desc_tready) begin
      step();
    end
    step();
    s_desc_tvalid = 1'b0;
    s_desc_tlast = 1'b0;
    expect_group.push_back(group);
    expect_start.push_back(start);
    expect_past.push_back(past);
    expect_label.push_back(label);
    parts_expected++;
  endtask

  task automatic sweep(input logic [WCOUNT_W-1:0] target, input int step_words);
    logic [WCOUNT_W-1:0] left;
    while (wptr_count != target) begin
      left = target - wptr_count;
      wptr_count = wptr_count + ((left > WCOUNT_W'(step_words)) ? WCOUNT_W'(step_words) : left);
      step();
    end
  endtask

  task automatic watch(input logic [31:0] earliest);
    watch_earliest = earliest;
    watch_hit = 1'b0;
    watch_armed = 1'b1;
  endtask

  task automatic wait_parts(input int count, input int cycles, input string what);
    int waited;
    waited = 0;
    while (parts_out < count && waited < cycles) begin
      step();
      waited++;
    end
    if (parts_out < count) begin
      fail($sformatf("%s: %0d of %0d parts out after %0d cycles", what, parts_out, count, cycles));
      finish_bench();
    end
  endtask

  task automatic check_quiet(input int count, input string what);
    if (parts_out != count) begin
      fail($sformatf("%s: %0d parts left early", what, parts_out - count));
    end
  endtask

  task automatic check_release(input int first, input string what);
    watch_armed = 1'b0;
    if (!watch_hit) begin
      fail($sformatf("%s: never came within the release lead", what));
    end else if (out_cycle[first & 255] != watch_cycle + LATENCY) begin
      fail($sformatf("%s: released at cycle %0d, the lead was met at cycle %0d, want %0d cycles later",
                     what, out_cycle[first & 255], watch_cycle, LATENCY));
    end
  endtask

  task automatic check_back_to_back(input int first, input int count, input string what);
    for (int part = 1; part < count; part++) begin
      if (out_cycle[(first + part) & 255] != out_cycle[(first + part - 1) & 255] + 1) begin
        fail($sformatf("%s: part %0d left at cycle %0d, not the cycle after part %0d",
                       what, part, out_cycle[(first + part) & 255], part - 1));
      end
    end
  endtask

  task automatic check_at_once(input int first, input int after, input string what);
    if (out_cycle[first & 255] > out_cycle[after & 255] + AT_ONCE_CYCLES) begin
      fail($sformatf("%s was not released at once: head left at cycle %0d, it followed at cycle %0d",
                     what, out_cycle[after & 255], out_cycle[first & 255]));
    end
  endtask

  initial begin
    logic [WCOUNT_W-1:0] base;
    logic [WCOUNT_W-1:0] landing;
    logic [31:0] earliest;
    logic [31:0] head_start;
    int first;
    int close_cycle;

    wptr_count = 31'h1234_5678;
    step(4);
    rst_n = 1'b1;
    step(4);

    // ordinary release at the lead, even earliest
    base = wptr_count;
    earliest = samples(base) + 6000;
    first = parts_expected;
    send(0, earliest + 100, 1'b0, 1'b0, "second part of an ordinary descriptor");
    send(1, earliest, 1'b0, 1'b0, "earliest part of an ordinary descriptor");
    send(2, earliest + 7000, 1'b1, 1'b0, "last part of an ordinary descriptor");
    step(40);
    watch(earliest);
    sweep(base + 2700, 64);
    sweep(base + 3000, 1);
    wait_parts(first + 3, 64, "ordinary descriptor");
    check_release(first, "ordinary descriptor");
    check_back_to_back(first, 3, "ordinary descriptor");

    // odd earliest held one sample outside the lead
    base = wptr_count;
    earliest = samples(base) + 4001;
    first = parts_expected;
    send(3, earliest, 1'b0, 1'b0, "odd earliest part");
    send(4, earliest + 2, 1'b1, 1'b0, "part beside the odd earliest");
    watch(earliest);
    sweep(base + 1744, 64);
    step(64);
    check_quiet(first, "descriptor 513 samples ahead");
    wptr_count = wptr_count + 1;
    wait_parts(first + 2, 64, "odd earliest descriptor");
    check_release(first, "odd earliest descriptor");

    // start behind the pointer when taken
    base = wptr_count;
    first = parts_expected;
    send(5, samples(base) - 3000, 1'b1, 1'b0, "part 3000 samples behind when taken");
    wait_parts(first + 1, CLOSE_CYCLES, "descriptor behind the pointer when taken");

    // parts ahead at several distances, scanned while they wait
    base = wptr_count;
    earliest = samples(base) + 700;
    first = parts_expected;
    send(2, earliest, 1'b0, 1'b0, "part 700 samples ahead");
    send(3, samples(base) + LIMIT_SAMPLES + 1, 1'b0, 1'b0, "part 2^30 samples ahead");
    send(4, samples(base) + 32'h6000_0002, 1'b0, 1'b0, "part 1.5 x 2^30 samples ahead");
    send(5, samples(base) + HALF_RANGE - 1000, 1'b0, 1'b0, "part 2^31 - 1000 samples ahead");
    send(6, samples(base) + HALF_RANGE - 1, 1'b1, 1'b0, "part 2^31 - 1 samples ahead");
    step(100);
    check_quiet(first, "descriptor 700 samples ahead");
    watch(earliest);
    sweep(base + 200, 1);
    wait_parts(first + 5, 64, "descriptor with far parts");
    check_release(first, "descriptor with far parts");
    check_back_to_back(first, 5, "descriptor with far parts");

    // descriptors waiting behind a head 2^31 - 1000 samples ahead
    // The pointer jumps 2^21 samples past the head's earliest, so the head is
    // released only once the waiting starts have wrapped.
    base = wptr_count;
    head_start = samples(base) + HALF_RANGE - 1000;
    landing = base + (1 << 30) + (1 << 19) - 499;
    first = parts_expected;
    send(3, head_start, 1'b0, 1'b0, "head part 2^31 - 1000 samples ahead");
    send(4, samples(base) + HALF_RANGE - 1, 1'b1, 1'b0, "head part 2^31 - 1 samples ahead");
    send(1, samples(base) - 4003, 1'b0, 1'b1, "part 4003 samples behind when taken, then more than 2^31 behind");
    send(2, samples(base) + (1 << 20) + 5, 1'b1, 1'b1, "part 2^20 samples ahead when taken, then 2^31 - 1003 behind");
    send(6, samples(base) + 600, 1'b1, 1'b1, "part 600 samples ahead when taken, then more than 2^31 behind");
    watch(head_start);
    sweep(landing - STEP_WORDS, STEP_WORDS);
    check_quiet(first, "descriptors behind the far head");
    wptr_count = landing;
    wait_parts(first + 5, 64, "descriptors behind the far head were not released at once");
    check_release(first, "far head");
    check_at_once(first + 2, first + 1, "descriptor due when taken and wrapped behind the far head");
    check_at_once(first + 4, first + 3, "descriptor that came due while waiting, wrapped behind the far head");

    // parts judged when taken
    base = wptr_count;
    first = parts_expected;
    send(6, samples(base) - 32'h6000_0000 - 77, 1'b0, 1'b1, "part 1.5 x 2^30 + 77 samples behind when taken");
    send(7, samples(base) - LIMIT_SAMPLES + (1 << 20) + 3, 1'b1, 1'b0, "part 2^30 - 2^20 - 3 samples behind when taken");
    wait_parts(first + 2, CLOSE_CYCLES, "descriptor with parts far behind");
    first = parts_expected;
    send(0, samples(base) - LIMIT_SAMPLES, 1'b1, 1'b1, "part exactly 2^30 samples behind when taken");
    wait_parts(first + 1, CLOSE_CYCLES, "descriptor exactly 2^30 samples behind");

    // packet held open while its first start passes the pointer and wraps
    base = wptr_count;
    first = parts_expected;
    send(0, samples(base) + (1 << 21) + 6, 1'b0, 1'b1, "first part of an open packet, 2^21 samples ahead when taken");
    sweep(base + (1 << 30) + (1 << 21), STEP_WORDS);
    check_quiet(first, "open packet");
    send(1, samples(wptr_count) + LIMIT_SAMPLES, 1'b1, 1'b0, "last part of the open packet, 2^30 samples ahead");
    close_cycle = cycle;
    wait_parts(first + 2, 64, "packet whose first start wrapped while it was open was not released at once");
    if (out_cycle[first & 255] > close_cycle + CLOSE_CYCLES) begin
      fail($sformatf("packet whose first start wrapped while it was open was not released at once: closed at cycle %0d, left at %0d",
                     close_cycle, out_cycle[first & 255]));
    end

    step(20);
    finish_bench();
  end

endmodule
