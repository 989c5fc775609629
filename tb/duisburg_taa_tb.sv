module duisburg_taa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // stream and window sizes
  localparam int GROUPS = 8;
  localparam int TILES = 4;
  localparam int BEATS = 2048;
  localparam int WINDOW_SAMPLES = 4096;
  localparam int SYMBOL_SAMPLES = 4384;
  localparam int PREFIX_SAMPLES = 288;
  localparam int SPREAD_SAMPLES = 7373;
  localparam int LAP_SAMPLES = 16384;
  localparam int LAP_WORDS = 8192;
  localparam int OVERRUN_WORDS = 7680;
  localparam int RING_FLOOR = 1100;
  localparam int INGEST_WORDS = 8;
  localparam int CMD_DEPTH = 4;
  localparam int MANY_DROPS = 1025;
  // words a reader requests with its FFT stalled, its read and landing credits in every tile and the two skid
  // entries, and one word more for an odd start
  localparam int EDGE_ISSUED = 4 * (8 + 4) + 2;
  localparam int EDGE_WRITES = 100;
  // cycles from offering a word to raising tready, found by sweeping the RTL, so that the reader's first issue
  // falls in the cycle in which that word reaches the pointer
  localparam int EDGE_RESUME = 1;
  localparam int EDGE_BURST = 8;
  localparam int PAUSE_CYCLES = 500;
  // a start may lie up to 2^31 samples from the write pointer
  localparam longint FAR_SAMPLES = 64'h8000_0000;
  localparam int RELEASE_CYCLES = 64;
  localparam int FAR_WAIT_CYCLES = 20000;
  localparam int PASS_BITS = 528;
  localparam logic [31:0] SAMPLE_STEP = 32'h9E37_79B1;

  // resets
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RESET_GRACE = 4;
  localparam int CORE_READY_CYCLES = 8;
  localparam int REG_READY_CYCLES = 4;
  localparam int CROSSING_CYCLES = 8;
  localparam int CORE_RELEASE_EDGES = 4;
  localparam int REG_RELEASE_EDGES = 4;

  // bank waits
  localparam int WAIT_BOUND = 85;
  localparam int UNCONTENDED_WAIT = 0;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_GROUP_ENABLE = 12'h004;
  localparam logic [11:0] REG_WAIT_CLEAR = 12'h008;
  localparam logic [11:0] REG_SAMPLE_COUNT = 12'h00C;
  localparam logic [11:0] REG_WRITE_POINTER = 12'h010;
  localparam logic [11:0] REG_BANK_WAIT_MAX = 12'h020;
  localparam logic [11:0] REG_OVERRUN_COUNT = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h7AA0_0100;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // what a window may contain
  localparam int EXPECT_DATA = 0;
  localparam int EXPECT_ZERO = 1;
  localparam int EXPECT_ANY = 2;
  localparam int EXPECT_CUT = 3;
  localparam int EXPECT_DROP = 4;
  localparam int EXPECT_LIMIT = 5;

  // source and ready modes
  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_FULL = 1;
  localparam int SOURCE_PACED = 2;
  localparam int SOURCE_RANDOM = 3;
  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_BURST = 4;

  typedef struct {
    logic [31:0] start;
    int policy;
    int floor;
    longint pointer;
  } window_t;

  typedef struct {
    logic [63:0] data;
    logic last;
    int policy;
    int floor;
  } part_t;

  // dut ports
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic s_sample_tvalid;
  logic s_sample_tready;
  logic [63:0] s_sample_tdata;
  logic s_desc_tvalid;
  logic s_desc_tready;
  logic [63:0] s_desc_tdata;
  logic s_desc_tlast;
  logic [7:0] m_group_tvalid;
  logic [7:0] m_group_tready;
  logic [511:0] m_group_tdata;
  logic [7:0] m_group_tlast;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [PASS_BITS-1:0] pass_in;
  logic [PASS_BITS-1:0] pass_out;
  logic scan_en;
  logic scan_mode;
  logic [21:0] scan_in;
  logic [21:0] scan_out;

  duisburg_taa dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .s_sample_tvalid(s_sample_tvalid),
    .s_sample_tready(s_sample_tready),
    .s_sample_tdata (s_sample_tdata),
    .s_desc_tvalid  (s_desc_tvalid),
    .s_desc_tready  (s_desc_tready),
    .s_desc_tdata   (s_desc_tdata),
    .s_desc_tlast   (s_desc_tlast),
    .m_group_tvalid (m_group_tvalid),
    .m_group_tready (m_group_tready),
    .m_group_tdata  (m_group_tdata),
    .m_group_tlast  (m_group_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .pass_in        (pass_in),
    .pass_out       (pass_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  string test_name = "workload";
  int period_ps = 943;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  int errors = 0;
  int core_reset_age = 0;
  int reg_reset_age = 0;
  logic [7:0] enable_model = 8'hFF;

  // sample source
  int source_mode = SOURCE_OFF;
  int source_percent = 50;
  longint source_limit = 64'h7FFF_FFFF_FFFF;
  int beam_words = 10;
  int beam_cycles = 43;
  int beam_credit = 0;
  longint beam_made = 0;
  longint words_accepted = 0;
  longint backlog_max = 0;

  // throughput window, in accepted words
  longint measure_from_words = -1;
  longint measure_to_words = -1;
  bit measure_on = 0;
  bit measure_done = 0;
  longint measure_first = 0;
  longint measure_last = 0;
  longint measure_beats = 0;

  // descriptor source
  part_t desc_queue [$];
  int desc_gap_percent = 0;
  longint desc_held_cycles = 0;

  // output links
  window_t expect_q [GROUPS][$];
  int ready_mode [GROUPS];
  int ready_percent [GROUPS];
  int ready_run [GROUPS];
  int beat_index [GROUPS];
  bit window_open [GROUPS];
  bit window_zero [GROUPS];
  bit window_data [GROUPS];
  bit window_fault [GROUPS];
  int window_first_zero [GROUPS];
  logic [31:0] window_crc [GROUPS];
  longint window_first [GROUPS];
  longint window_cycles [GROUPS];
  int window_ready [GROUPS];
  int window_starved [GROUPS];
  int last_ready [GROUPS];
  int last_starved [GROUPS];
  int windows_done [GROUPS];
  int windows_cut [GROUPS];
  int windows_total [GROUPS];
  bit stray_reported [GROUPS];
  bit link_held [GROUPS];
  logic [63:0] held_data [GROUPS];
  logic held_last [GROUPS];
  longint beat_counter = 0;
  logic [31:0] crc_table [256];

  // passing bus
  logic [PASS_BITS-1:0] pass_history [4];
  int pass_filled = 0;
  longint pass_checked = 0;

  // register port
  bit b_held = 0;
  bit r_held = 0;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  realtime aw_time = 0;
  realtime ar_time = 0;
  realtime reg_reset_end = 0;

  // reset release, in edges of the domain's clock
  bit core_pin_seen = 1'b0;
  int core_edges = 0;
  int sample_ready_edges = -1;
  int desc_ready_edges = -1;
  bit core_release_judged = 1'b0;
  int core_releases = 0;
  bit reg_pin_seen = 1'b0;
  int reg_edges = 0;
  int arready_edges = -1;
  int awready_edges = -1;
  bit reg_release_judged = 1'b0;
  int reg_releases = 0;

  // inputs are applied on the falling clk edge and outputs sampled a quarter period before the rising edge
  event clk_sample;
  event reg_sample;
  logic next_rst_n;
  logic next_reg_rst_n;
  logic next_sample_tvalid;
  logic [63:0] next_sample_tdata;
  logic next_desc_tvalid;
  logic [63:0] next_desc_tdata;
  logic next_desc_tlast;
  logic [7:0] next_group_tready;
  logic [11:0] next_awaddr;
  logic next_awvalid;
  logic [31:0] next_wdata;
  logic [3:0] next_wstrb;
  logic next_wvalid;
  logic next_bready;
  logic [11:0] next_araddr;
  logic next_arvalid;
  logic next_rready;
  logic [PASS_BITS-1:0] next_pass_in;

  // messages

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note test=%s cycle=%0d: %s", test_name, cycle, message);
  endfunction

  // sample generator

  function automatic logic [31:0] sample_value(logic [31:0] count);
    return count * SAMPLE_STEP;
  endfunction

  function automatic logic [63:0] word_value(longint word);
    logic [31:0] low;
    low = 32'(word) << 1;
    return {sample_value(low + 32'd1), sample_value(low)};
  endfunction

  function automatic logic [63:0] beat_value(logic [31:0] start, int beat);
    logic [31:0] first;
    first = start + 32'(2 * beat);
    return {sample_value(first + 32'd1), sample_value(first)};
  endfunction

  function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [63:0] data);
    logic [31:0] value;
    value = crc;
    for (int b = 0; b < 8; b++) begin
      value = crc_table[value[7:0] ^ data[8*b +: 8]] ^ (value >> 8);
    end
    return value;
  endfunction

  function automatic logic [PASS_BITS-1:0] random_pass();
    logic [543:0] value;
    for (int i = 0; i < 17; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value[PASS_BITS-1:0];
  endfunction

  // clocks

  initial begin
    real period_ns;
    int sample_ps;
    int high_ps;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    sample_ps = period_ps / 4;
    high_ps = period_ps / 2;
    clk = 1'b0;
    reg_clk = 1'b0;
    #((period_ps - sample_ps) * 1ps);
    forever begin
      -> clk_sample;
      if (!reg_clk) begin
        -> reg_sample;
      end
      #(sample_ps * 1ps);
      clk = 1'b1;
      reg_clk = !reg_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
      #((period_ps - high_ps - sample_ps) * 1ps);
    end
  end

  always @(negedge clk) begin
    rst_n = next_rst_n;
    reg_rst_n = next_reg_rst_n;
    s_sample_tvalid = next_sample_tvalid;
    s_sample_tdata = next_sample_tdata;
    s_desc_tvalid = next_desc_tvalid;
    s_desc_tdata = next_desc_tdata;
    s_desc_tlast = next_desc_tlast;
    m_group_tready = next_group_tready;
    s_axil_awaddr = next_awaddr;
    s_axil_awvalid = next_awvalid;
    s_axil_wdata = next_wdata;
    s_axil_wstrb = next_wstrb;
    s_axil_wvalid = next_wvalid;
    s_axil_bready = next_bready;
    s_axil_araddr = next_araddr;
    s_axil_arvalid = next_arvalid;
    s_axil_rready = next_rready;
    pass_in = next_pass_in;
  end

  // one process samples every clk-domain port, in a fixed order
  always @(clk_sample) begin
    tick_links();
    tick_source();
    tick_descriptors();
    tick_passbus();
    tick_core_release();
    cycle = cycle + 1;
    core_reset_age = rst_n ? 0 : core_reset_age + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH FAIL test=%s errors=%0d", test_name, errors);
      $finish;
    end
  end

  // sample source

  function automatic void tick_source();
    longint accepted;
    longint made;
    longint backlog;
    int credit;
    logic offer;
    accepted = words_accepted;
    made = beam_made;
    credit = beam_credit;
    if (s_sample_tvalid && s_sample_tready) begin
      if (!rst_n && core_reset_age >= RESET_GRACE) begin
        fail("s_sample accepted a word during core reset");
      end else if (rst_n) begin
        accepted++;
      end
    end
    if (!rst_n) begin
      accepted = 0;
      made = 0;
      credit = 0;
    end else if (source_mode == SOURCE_PACED) begin
      credit = credit + beam_words;
      if (credit >= beam_cycles) begin
        credit = credit - beam_cycles;
        made++;
      end
      backlog = made - accepted;
      if (backlog > backlog_max) begin
        backlog_max = backlog;
      end
    end else begin
      made = accepted;
      credit = 0;
    end

    offer = 1'b0;
    if (s_sample_tvalid && !s_sample_tready) begin
      offer = 1'b1;
    end else begin
      case (source_mode)
        SOURCE_FULL: offer = accepted < source_limit;
        SOURCE_PACED: offer = made > accepted;
        SOURCE_RANDOM: offer = accepted < source_limit && $urandom_range(99) < source_percent;
        default: offer = 1'b0;
      endcase
    end

    if (rst_n && measure_to_words > 0) begin
      if (!measure_on && !measure_done && accepted >= measure_from_words) begin
        measure_on = 1'b1;
        measure_first = cycle;
      end
      if (measure_on && accepted >= measure_to_words) begin
        measure_on = 1'b0;
        measure_done = 1'b1;
        measure_last = cycle;
      end
    end

    words_accepted = accepted;
    beam_made = made;
    beam_credit = credit;
    next_sample_tvalid = offer;
    next_sample_tdata = word_value(accepted);
  endfunction

  // descriptor source

  function automatic void accept_part(part_t part);
    window_t window;
    int group;
    group = int'(part.data[34:32]);
    if (enable_model[group]) begin
      window.start = part.data[31:0];
      window.policy = part.policy;
      window.floor = part.floor;
      window.pointer = -1;
      expect_q[group].push_back(window);
    end
  endfunction

  function automatic void tick_descriptors();
    logic offer;
    if (s_desc_tvalid && s_desc_tready) begin
      if (!rst_n && core_reset_age >= RESET_GRACE) begin
        fail("s_desc accepted a part during core reset");
      end
      if (desc_queue.size() > 0) begin
        if (rst_n) begin
          accept_part(desc_queue[0]);
        end
        void'(desc_queue.pop_front());
      end
    end
    if (!rst_n && core_reset_age < RESET_GRACE) begin
      desc_queue.delete();
    end
    if (s_desc_tvalid && !s_desc_tready && rst_n) begin
      desc_held_cycles++;
    end

    offer = 1'b0;
    if (desc_queue.size() > 0) begin
      offer = (s_desc_tvalid && !s_desc_tready) || $urandom_range(99) >= desc_gap_percent;
    end
    next_desc_tvalid = offer;
    if (desc_queue.size() > 0) begin
      next_desc_tdata = desc_queue[0].data;
      next_desc_tlast = desc_queue[0].last;
    end else begin
      next_desc_tdata = 64'd0;
      next_desc_tlast = 1'b0;
    end
  endfunction

  // output links

  function automatic void clear_link(int g);
    expect_q[g].delete();
    beat_index[g] = 0;
    window_open[g] = 1'b0;
    windows_done[g] = 0;
    windows_cut[g] = 0;
    link_held[g] = 1'b0;
    stray_reported[g] = 1'b0;
  endfunction

  function automatic void close_window(int g);
    window_t window;
    string kind;
    window = expect_q[g][0];
    kind = window_data[g] ? "data" : "zero";
    if (window_data[g] && window_zero[g]) begin
      $display("WINDOW_CUT group=%0d index=%0d start=%0d zero_from=%0d crc=%08x", g, windows_done[g], window.start,
               window_first_zero[g], ~window_crc[g]);
    end else begin
      $display("WINDOW group=%0d index=%0d start=%0d kind=%s crc=%08x", g, windows_done[g], window.start, kind,
               ~window_crc[g]);
    end
    if (window.policy == EXPECT_DATA && window_zero[g]) begin
      fail($sformatf("link %0d window start=%0d was zero-filled from beat %0d, data expected", g, window.start,
                     window_first_zero[g]));
    end
    if (window.policy == EXPECT_ZERO && window_data[g]) begin
      fail($sformatf("link %0d window start=%0d carried data, a zero window expected", g, window.start));
    end
    if (window.policy == EXPECT_DROP && window_data[g]) begin
      fail($sformatf("link %0d carried data where the zero window of the dropped part start=%0d was due", g,
                     window.start));
    end
    if (window.policy == EXPECT_CUT && !window_zero[g]) begin
      fail($sformatf("link %0d window start=%0d was not cut short by an overrun", g, window.start));
    end
    if (window_zero[g]) begin
      windows_cut[g]++;
    end
    windows_done[g]++;
    windows_total[g]++;
    window_cycles[g] = cycle - window_first[g] + 1;
    last_ready[g] = window_ready[g];
    last_starved[g] = window_starved[g];
    window_open[g] = 1'b0;
    beat_index[g] = 0;
    void'(expect_q[g].pop_front());
  endfunction

  // An overrun zero-fills a window from its first word that was not requested, and that word had to be at the
  // limit of a pointer that cannot be ahead of the words accepted. Beat 0 of an odd start may lack its lower word.
  function automatic void check_limit(int g, logic [31:0] start, int beat, longint pointer);
    logic [30:0] word;
    logic [30:0] distance;
    bit before_origin;
    if (beat == 0) begin
      word = start[31:1];
    end else begin
      word = 31'((start + 32'(2 * beat + 1)) >> 1);
    end
    distance = 31'(pointer) - word;

    // until the pointer first reaches the limit after a core reset, a word before count 0 is past it too
    before_origin = pointer < OVERRUN_WORDS && !distance[30] && word > 31'(pointer);
    if (!before_origin && (distance[30] || distance < 31'(OVERRUN_WORDS))) begin
      fail($sformatf("link %0d window start=%0d zero from beat %0d, whose word %0d is %0d words behind the writer, %0d needed",
                     g, start, beat, word, $signed(distance), OVERRUN_WORDS));
    end
  endfunction

  function automatic void take_beat(int g, logic [63:0] data, logic last);
    window_t window;
    logic [63:0] want;
    int beat;
    if (expect_q[g].size() == 0) begin
      if (!stray_reported[g]) begin
        fail($sformatf("link %0d delivered a beat with no window outstanding (data %016x)", g, data));
      end
      stray_reported[g] = 1'b1;
      return;
    end
    window = expect_q[g][0];
    beat = beat_index[g];
    if (beat == 0) begin
      window_open[g] = 1'b1;
      window_zero[g] = 1'b0;
      window_data[g] = 1'b0;
      window_fault[g] = 1'b0;
      window_first_zero[g] = -1;
      window_crc[g] = 32'hFFFF_FFFF;
      window_first[g] = cycle;
      window_ready[g] = 0;
      window_starved[g] = 0;
    end
    want = beat_value(window.start, beat);
    if (data == 64'd0) begin
      if (!window_zero[g]) begin
        window_first_zero[g] = beat;
        if (window.policy == EXPECT_ZERO || window.policy == EXPECT_CUT || window.policy == EXPECT_LIMIT) begin
          check_limit(g, window.start, beat, window.pointer < 0 ? words_accepted : window.pointer);
        end
        if (beat < window.floor) begin
          fail($sformatf("link %0d window start=%0d zero from beat %0d, the words of %0d beats were requested", g,
                         window.start, beat, window.floor));
        end
      end
      window_zero[g] = 1'b1;
    end else begin
      window_data[g] = 1'b1;
      if (!window_fault[g] && $signed(32'(2 * words_accepted) - window.start - 32'(2 * beat + 2)) < 0) begin
        fail($sformatf("link %0d window start=%0d beat %0d delivered with %0d samples accepted", g, window.start,
                       beat, 2 * words_accepted));
        window_fault[g] = 1'b1;
      end else if (!window_fault[g] && window_zero[g]) begin
        fail($sformatf("link %0d window start=%0d beat %0d carries data after zero fill", g, window.start, beat));
        window_fault[g] = 1'b1;
      end else if (!window_fault[g] && data != want) begin
        fail($sformatf("link %0d window start=%0d beat %0d: got %016x, expected %016x", g, window.start, beat, data,
                       want));
        window_fault[g] = 1'b1;
      end
    end
    if (!window_fault[g] && last != (beat == BEATS - 1)) begin
      fail($sformatf("link %0d window start=%0d beat %0d: tlast=%0d", g, window.start, beat, last));
      window_fault[g] = 1'b1;
    end
    window_crc[g] = crc_beat(window_crc[g], data);
    beat_index[g] = beat + 1;
    if (beat == BEATS - 1) begin
      close_window(g);
    end
  endfunction

  function automatic void tick_links();
    logic [7:0] ready_next;
    for (int g = 0; g < GROUPS; g++) begin
      logic valid;
      logic ready;
      logic last;
      logic [63:0] data;
      valid = m_group_tvalid[g];
      ready = m_group_tready[g];
      last = m_group_tlast[g];
      data = m_group_tdata[64*g +: 64];
      if (!rst_n) begin
        if (core_reset_age < RESET_GRACE) begin
          clear_link(g);
        end else if (valid && !stray_reported[g]) begin
          fail($sformatf("link %0d tvalid during core reset", g));
          stray_reported[g] = 1'b1;
        end
        link_held[g] = 1'b0;
      end else begin
        if (link_held[g] && (!valid || data != held_data[g] || last != held_last[g])) begin
          fail($sformatf("link %0d withdrew or changed a beat that was not taken", g));
        end
        if (window_open[g] && ready) begin
          window_ready[g]++;
          if (!valid) begin
            window_starved[g]++;
          end
        end
        if (valid && ready) begin
          take_beat(g, data, last);
          beat_counter++;
          if (measure_on) begin
            measure_beats++;
          end
        end
        link_held[g] = valid && !ready;
        held_data[g] = data;
        held_last[g] = last;
      end

      case (ready_mode[g])
        READY_OFF: ready_next[g] = 1'b0;
        READY_RANDOM: ready_next[g] = $urandom_range(99) < ready_percent[g];
        READY_TOGGLE: ready_next[g] = !ready;
        READY_BURST: begin
          if (ready_run[g] <= 0) begin
            ready_run[g] = $urandom_range(64, 1);
            ready_next[g] = $urandom_range(99) < ready_percent[g];
          end else begin
            ready_next[g] = ready;
          end
          ready_run[g]--;
        end
        default: ready_next[g] = 1'b1;
      endcase
    end
    next_group_tready = ready_next;
  endfunction

  // passing bus, four stages whatever the resets do

  function automatic void tick_passbus();
    if (pass_filled >= 4) begin
      if (pass_out != pass_history[3]) begin
        fail($sformatf("pass_out differs from pass_in four cycles earlier (bits %0d differ)",
                       $countones(pass_out ^ pass_history[3])));
      end
      pass_checked++;
    end else begin
      pass_filled++;
    end
    pass_history[3] = pass_history[2];
    pass_history[2] = pass_history[1];
    pass_history[1] = pass_history[0];
    pass_history[0] = pass_in;
    next_pass_in = random_pass();
  endfunction

  // reset release, counted from the first rising edge that sees the pin high

  function automatic void tick_core_release();
    if (!core_pin_seen) begin
      core_edges = 0;
      sample_ready_edges = -1;
      desc_ready_edges = -1;
      core_release_judged = 1'b0;
    end else if (!core_release_judged) begin
      core_edges++;
      if (sample_ready_edges < 0 && s_sample_tready) begin
        sample_ready_edges = core_edges;
      end
      if (desc_ready_edges < 0 && s_desc_tready) begin
        desc_ready_edges = core_edges;
      end
      if (sample_ready_edges >= 0 && desc_ready_edges >= 0) begin
        core_release_judged = 1'b1;
        core_releases++;
        if (sample_ready_edges != CORE_RELEASE_EDGES || desc_ready_edges != CORE_RELEASE_EDGES) begin
          fail($sformatf("s_sample_tready rose %0d and s_desc_tready %0d clk edges after rst_n, %0d expected",
                         sample_ready_edges, desc_ready_edges, CORE_RELEASE_EDGES));
        end
      end else if (core_edges > CORE_READY_CYCLES + 1 && rst_n) begin
        core_release_judged = 1'b1;
        fail($sformatf("stream ports not ready %0d clk edges after rst_n rose", core_edges));
      end
    end
    core_pin_seen = rst_n;
  endfunction

  function automatic void tick_reg_release();
    if (!reg_pin_seen) begin
      reg_edges = 0;
      arready_edges = -1;
      awready_edges = -1;
      reg_release_judged = 1'b0;
    end else begin
      reg_edges++;
      if (awready_edges < 0 && s_axil_awready) begin
        awready_edges = reg_edges;
      end
      if (!reg_release_judged && s_axil_arready) begin
        arready_edges = reg_edges;
        reg_release_judged = 1'b1;
        reg_releases++;
        if (arready_edges != REG_RELEASE_EDGES) begin
          fail($sformatf("s_axil_arready rose %0d reg_clk edges after reg_rst_n, %0d expected", arready_edges,
                         REG_RELEASE_EDGES));
        end
      end else if (!reg_release_judged && reg_edges > REG_READY_CYCLES + 1 && reg_rst_n) begin
        reg_release_judged = 1'b1;
        fail($sformatf("s_axil_arready not ready %0d reg_clk edges after reg_rst_n rose", reg_edges));
      end
    end
    reg_pin_seen = reg_rst_n;
  endfunction

  // register port rules

  always @(reg_sample) begin
    if (!reg_rst_n && reg_reset_age >= RESET_GRACE) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        fail("AXI4-Lite ready or valid during register reset");
      end
    end
    if (reg_rst_n) begin
      if (b_held && !(s_axil_bvalid && s_axil_bresp == held_bresp)) begin
        fail("bvalid or bresp changed before bready");
      end
      if (r_held && !(s_axil_rvalid && s_axil_rdata == held_rdata && s_axil_rresp == held_rresp)) begin
        fail("rvalid, rdata or rresp changed before rready");
      end
      b_held = s_axil_bvalid && !s_axil_bready;
      r_held = s_axil_rvalid && !s_axil_rready;
      held_bresp = s_axil_bresp;
      held_rdata = s_axil_rdata;
      held_rresp = s_axil_rresp;
    end else begin
      b_held = 1'b0;
      r_held = 1'b0;
    end
    reg_reset_age = reg_rst_n ? 0 : reg_reset_age + 1;
    tick_reg_release();
  end

  // register access

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int bready_delay = 0);
    bit aw_done;
    bit w_done;
    int count;
    int delay;
    resp = 2'b11;
    @(reg_sample);
    next_awaddr = addr;
    next_awvalid = 1'b1;
    next_wdata = data;
    next_wstrb = strb;
    next_wvalid = 1'b1;
    next_bready = bready_delay == 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    count = 0;
    while (!(aw_done && w_done)) begin
      @(reg_sample);
      if (reg_rst_n && s_axil_awvalid && s_axil_awready && !aw_done) begin
        aw_done = 1'b1;
        next_awvalid = 1'b0;
        aw_time = $realtime;
      end
      if (reg_rst_n && s_axil_wvalid && s_axil_wready && !w_done) begin
        w_done = 1'b1;
        next_wvalid = 1'b0;
        if (!aw_done || aw_time != $realtime) begin
          fail($sformatf("write to %03x: wdata taken without its address in the same cycle", addr));
        end
      end else if (aw_done && !w_done) begin
        fail($sformatf("write to %03x: address taken without its data in the same cycle", addr));
      end
      count++;
      if (count > 400) begin
        fail($sformatf("write to %03x not accepted", addr));
        next_awvalid = 1'b0;
        next_wvalid = 1'b0;
        return;
      end
    end
    count = 0;
    delay = bready_delay;
    forever begin
      @(reg_sample);
      if (!reg_rst_n) begin
        next_bready = 1'b0;
        return;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        resp = s_axil_bresp;
        next_bready = 1'b0;
        return;
      end
      if (s_axil_bvalid) begin
        if (delay <= 1) begin
          next_bready = 1'b1;
        end
        delay--;
      end
      count++;
      if (count > 400) begin
        fail($sformatf("write to %03x: no response", addr));
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int rready_delay = 0);
    int count;
    int delay;
    data = 32'hDEAD_BEEF;
    resp = 2'b11;
    @(reg_sample);
    next_araddr = addr;
    next_arvalid = 1'b1;
    next_rready = rready_delay == 0;
    count = 0;
    forever begin
      @(reg_sample);
      if (reg_rst_n && s_axil_arvalid && s_axil_arready) begin
        next_arvalid = 1'b0;
        ar_time = $realtime;
        break;
      end
      count++;
      if (count > 400) begin
        fail($sformatf("read of %03x not accepted", addr));
        next_arvalid = 1'b0;
        return;
      end
    end
    count = 0;
    delay = rready_delay;
    forever begin
      @(reg_sample);
      if (!reg_rst_n) begin
        next_rready = 1'b0;
        return;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
        next_rready = 1'b0;
        return;
      end
      if (s_axil_rvalid) begin
        if (delay <= 1) begin
          next_rready = 1'b1;
        end
        delay--;
      end
      count++;
      if (count > 400) begin
        fail($sformatf("read of %03x: no response", addr));
        return;
      end
    end
  endtask

  // one channel waits alone for four cycles before the other joins it
  task automatic lone_write(bit address_first, logic [31:0] data);
    int count;
    @(reg_sample);
    next_awaddr = REG_GROUP_ENABLE;
    next_wdata = data;
    next_wstrb = 4'hF;
    next_bready = 1'b1;
    if (address_first) begin
      next_awvalid = 1'b1;
    end else begin
      next_wvalid = 1'b1;
    end
    repeat (4) begin
      @(reg_sample);
      if (s_axil_awready || s_axil_wready || s_axil_bvalid) begin
        fail($sformatf("write %s taken alone", address_first ? "address" : "data"));
      end
    end
    next_awvalid = 1'b1;
    next_wvalid = 1'b1;
    count = 0;
    forever begin
      @(reg_sample);
      if (s_axil_awready != s_axil_wready) begin
        fail("write address and data taken in different cycles");
      end
      if (s_axil_awready || s_axil_wready || count > 50) begin
        break;
      end
      count++;
    end
    next_awvalid = 1'b0;
    next_wvalid = 1'b0;
    count = 0;
    forever begin
      @(reg_sample);
      if (s_axil_bvalid || count > 50) begin
        break;
      end
      count++;
    end
    if (!s_axil_bvalid || s_axil_bresp != RESP_OKAY) begin
      fail("no OKAY response to a write whose channels arrived apart");
    end
    next_bready = 1'b0;
    enable_model = data[7:0];
    wait_cycles(2 * CROSSING_CYCLES);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("write to %03x answered %0d, OKAY expected", addr, resp));
    end
    if (addr[11:2] == REG_GROUP_ENABLE[11:2] && strb[0] && resp == RESP_OKAY) begin
      enable_model = data[7:0];
      wait_cycles(2 * CROSSING_CYCLES);
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("read of %03x answered %0d, OKAY expected", addr, resp));
    end
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data != want) begin
      fail($sformatf("%s: register %03x reads %08x, expected %08x", what, addr, data, want));
    end
  endtask

  task automatic read_wait_max(output int largest);
    logic [31:0] data;
    largest = 0;
    for (int k = 0; k < TILES; k++) begin
      read_reg(REG_BANK_WAIT_MAX + 12'(4 * k), data);
      note($sformatf("BANK_WAIT_MAX %0d = %0d", k, data));
      if (data[31:12] != 0) begin
        fail($sformatf("BANK_WAIT_MAX %0d has bits above 11 set: %08x", k, data));
      end
      if (int'(data) > largest) begin
        largest = int'(data);
      end
    end
  endtask

  // traffic helpers

  task automatic wait_cycles(int count);
    repeat (count) @(clk_sample);
  endtask

  task automatic wait_words(longint count);
    longint limit;
    limit = cycle + 400000;
    while (words_accepted < count) begin
      @(clk_sample);
      if (cycle > limit) begin
        fail($sformatf("sample source stuck at %0d words, waiting for %0d", words_accepted, count));
        return;
      end
    end
  endtask

  task automatic fill_words(longint count);
    source_mode = SOURCE_FULL;
    source_limit = count;
    wait_words(count);
    source_mode = SOURCE_OFF;
    source_limit = 64'h7FFF_FFFF_FFFF;
  endtask

  function automatic void push_part(int group, logic [31:0] start, int policy, bit last);
    part_t part;
    part.data = {29'd0, 3'(group), start};
    part.last = last;
    part.policy = policy;
    part.floor = 0;
    desc_queue.push_back(part);
  endfunction

  function automatic void push_window(int group, logic [31:0] start, int policy);
    push_part(group, start, policy, 1'b1);
  endfunction

  function automatic int outstanding_all();
    int count;
    count = desc_queue.size();
    for (int g = 0; g < GROUPS; g++) begin
      count += expect_q[g].size();
    end
    return count;
  endfunction

  task automatic wait_windows(longint limit = 200000);
    longint stop;
    stop = cycle + limit;
    while (outstanding_all() > 0) begin
      @(clk_sample);
      if (cycle > stop) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (expect_q[g].size() > 0) begin
            fail($sformatf("link %0d: %0d windows still outstanding, beat %0d of start=%0d", g, expect_q[g].size(),
                           beat_index[g], expect_q[g][0].start));
          end
        end
        if (desc_queue.size() > 0) begin
          fail($sformatf("%0d descriptor parts never accepted", desc_queue.size()));
        end
        return;
      end
    end
  endtask

  task automatic set_ready(int g, int mode, int percent = 100);
    ready_mode[g] = mode;
    ready_percent[g] = percent;
    ready_run[g] = 0;
  endtask

  task automatic set_ready_all(int mode, int percent = 100);
    for (int g = 0; g < GROUPS; g++) begin
      set_ready(g, mode, percent);
    end
  endtask

  function automatic void shuffle(output int order[GROUPS]);
    for (int i = 0; i < GROUPS; i++) begin
      order[i] = i;
    end
    for (int i = GROUPS - 1; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endfunction

  function automatic longint current_sample();
    return 2 * words_accepted;
  endfunction

  // register the state expected after all windows are out and the source has stopped
  task automatic check_counts(input string what);
    logic [31:0] data;
    for (int g = 0; g < GROUPS; g++) begin
      read_reg(REG_OVERRUN_COUNT + 12'(4 * g), data);
      if (data != 32'(windows_cut[g])) begin
        fail($sformatf("%s: OVERRUN_COUNT %0d reads %0d, %0d windows were zero-filled", what, g, data,
                       windows_cut[g]));
      end
    end
  endtask

  task automatic check_pointer(input string what);
    logic [31:0] data;
    source_mode = SOURCE_OFF;
    wait_cycles(40);
    read_reg(REG_SAMPLE_COUNT, data);
    if (data != 32'(2 * words_accepted)) begin
      fail($sformatf("%s: SAMPLE_COUNT reads %0d, %0d samples accepted", what, data, 2 * words_accepted));
    end
    read_reg(REG_WRITE_POINTER, data);
    if (data != 32'(2 * words_accepted)) begin
      fail($sformatf("%s: WRITE_POINTER reads %0d, %0d samples written", what, data, 2 * words_accepted));
    end
  endtask

  task automatic check_wait_bound(input string what);
    int largest;
    read_wait_max(largest);
    if (largest > WAIT_BOUND) begin
      fail($sformatf("%s: BANK_WAIT_MAX reads %0d, a wait is at most %0d cycles", what, largest, WAIT_BOUND));
    end
  endtask

  task automatic finish_test();
    wait_windows();
    wait_cycles(200);
    check_counts("end of run");
    check_pointer("end of run");
    check_wait_bound("end of run");
    if (core_releases == 0 || reg_releases == 0) begin
      fail($sformatf("reset release timed %0d times for rst_n and %0d for reg_rst_n", core_releases, reg_releases));
    end
  endtask

  // resets

  task automatic core_reset(int length = CORE_RESET_CYCLES);
    @(clk_sample);
    next_rst_n = 1'b0;
    repeat (length) @(clk_sample);
    next_rst_n = 1'b1;
    wait_core_ready("core reset");
  endtask

  // the register reset starts on a rising reg_clk edge, on the clk edge between two of them, or on the next clk edge
  task automatic reg_reset(int length = REG_RESET_CYCLES, int phase = 0);
    if (phase < 2) begin
      @(reg_sample);
    end
    if (phase != 0) begin
      @(clk_sample);
    end
    next_reg_rst_n = 1'b0;
    repeat (2 * length) @(clk_sample);
    next_reg_rst_n = 1'b1;
    reg_reset_end = $realtime;
    wait_cycles(2 * CROSSING_CYCLES);
  endtask

  // called in the cycle in which rst_n is released
  task automatic wait_core_ready(input string what);
    int count;
    count = 0;
    while (!(s_sample_tready && s_desc_tready)) begin
      @(clk_sample);
      count++;
      if (count > CORE_READY_CYCLES + 1) begin
        fail($sformatf("%s: stream ports not ready %0d cycles after rst_n rose", what, CORE_READY_CYCLES));
        return;
      end
    end
  endtask

  // both resets fall just after time zero so the synchronizers see an edge
  task automatic start_run();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(100ps);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (16) @(clk_sample);
    next_rst_n = 1'b1;
    next_reg_rst_n = 1'b1;
    repeat (8) @(clk_sample);
  endtask

  // sustained workload

  task automatic run_workload();
    int offset [GROUPS];
    int order [GROUPS];
    int first_symbol;
    int symbols;
    int measured;
    int largest;
    int wait_limit;
    real rate;
    first_symbol = (LAP_SAMPLES + SYMBOL_SAMPLES - 1) / SYMBOL_SAMPLES;
    measured = 2;
    symbols = first_symbol + measured;
    wait_limit = 0;
    void'($value$plusargs("wait_limit=%d", wait_limit));
    for (int g = 0; g < GROUPS; g++) begin
      offset[g] = $urandom_range(SPREAD_SAMPLES - 1, 0);
      note($sformatf("group %0d offset %0d", g, offset[g]));
    end
    set_ready_all(READY_ON);
    measure_from_words = longint'(first_symbol) * SYMBOL_SAMPLES / 2;
    measure_to_words = longint'(symbols) * SYMBOL_SAMPLES / 2;
    source_mode = SOURCE_PACED;

    // one descriptor per symbol, half a symbol ahead of its data
    for (int k = 0; k < symbols; k++) begin
      if (k > 0) begin
        wait_words(longint'(k) * SYMBOL_SAMPLES / 2 - SYMBOL_SAMPLES / 4);
      end
      shuffle(order);
      for (int i = 0; i < GROUPS; i++) begin
        push_part(order[i], 32'(k * SYMBOL_SAMPLES + PREFIX_SAMPLES + offset[order[i]]), EXPECT_DATA,
                  i == GROUPS - 1);
      end
    end
    wait_windows();
    if (!measure_done) begin
      fail("throughput window never closed");
    end
    rate = real'(2 * measure_beats) / real'(measure_last - measure_first);
    note($sformatf("%0d beats in %0d cycles over %0d symbols", measure_beats, measure_last - measure_first,
                   measured));
    $display("FIGURE output_samples_per_cycle %.4f", rate);
    $display("FIGURE sample_backlog_words %0d", backlog_max);
    if (backlog_max > INGEST_WORDS) begin
      fail($sformatf("the live beam waited on s_sample_tready: %0d words backlog", backlog_max));
    end
    source_mode = SOURCE_OFF;
    read_wait_max(largest);
    $display("FIGURE max_bank_wait_cycles %0d", largest);
    if (largest > WAIT_BOUND) begin
      fail($sformatf("a request waited %0d cycles at a bank in the sustained workload, at most %0d expected", largest,
                     WAIT_BOUND));
    end
    if (wait_limit > 0 && largest > wait_limit) begin
      fail($sformatf("a request waited %0d cycles at a bank, limit %0d", largest, wait_limit));
    end
    finish_test();
  endtask

  // peak link rate with three groups active

  task automatic run_peak();
    longint base;
    int groups [3];
    real rate;
    real peak;
    peak = 4.0;
    fill_words(6000);
    source_mode = SOURCE_PACED;
    set_ready_all(READY_ON);
    for (int round = 0; round < 3; round++) begin
      int count;
      count = round < 2 ? 3 : 2;
      base = 2 * (words_accepted - 2600);
      for (int i = 0; i < count; i++) begin
        groups[i] = 3 * round + i;
        push_part(groups[i], 32'(base + 600 * i + 2 * i + round), EXPECT_DATA, i == count - 1);
      end
      wait_windows();
      for (int i = 0; i < count; i++) begin
        rate = 2.0 * BEATS / real'(window_cycles[groups[i]]);
        note($sformatf("link %0d: 2048 beats in %0d cycles", groups[i], window_cycles[groups[i]]));
        if (rate < peak) begin
          peak = rate;
        end
      end
    end
    $display("FIGURE peak_samples_per_cycle %.4f", peak);
    if (peak < 1.98) begin
      fail($sformatf("peak link rate %.4f samples per cycle, 2 expected", peak));
    end

    // a skid buffer driven by ready must keep a beat waiting whenever ready returns
    set_ready(0, READY_RANDOM, 60);
    set_ready(1, READY_TOGGLE);
    set_ready(2, READY_BURST, 50);
    base = 2 * (words_accepted - 3000);
    push_part(0, 32'(base + 5), EXPECT_DATA, 1'b0);
    push_part(1, 32'(base + 900), EXPECT_DATA, 1'b0);
    push_part(2, 32'(base + 1802), EXPECT_DATA, 1'b1);
    wait_windows();
    for (int g = 0; g < 3; g++) begin
      note($sformatf("link %0d: ready in %0d cycles of its window, %0d without a beat", g, last_ready[g],
                     last_starved[g]));
      if (last_starved[g] * 50 > last_ready[g]) begin
        fail($sformatf("link %0d had no beat in %0d of %0d ready cycles", g, last_starved[g], last_ready[g]));
      end
    end
    set_ready_all(READY_ON);
    finish_test();
  endtask

  // all eight groups on written data

  task automatic run_capacity();
    longint first_cycle;
    longint first_beats;
    longint last_cycle;
    longint last_beats;
    bit started;
    real rate;
    fill_words(LAP_WORDS);
    set_ready_all(READY_ON);
    for (int g = 0; g < GROUPS; g++) begin
      push_part(g, 32'(RING_FLOOR + 1000 * g + (g % 2)), EXPECT_DATA, g == GROUPS - 1);
    end
    for (int g = 0; g < GROUPS; g++) begin
      push_part(g, 32'(RING_FLOOR + 1000 * g + (g % 2) + WINDOW_SAMPLES), EXPECT_DATA, g == GROUPS - 1);
    end

    // measure while every link is busy
    started = 1'b0;
    first_cycle = 0;
    first_beats = 0;
    forever begin
      bit all_busy;
      bit one_done;
      @(clk_sample);
      all_busy = 1'b1;
      one_done = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        if (windows_done[g] == 0 && !window_open[g]) begin
          all_busy = 1'b0;
        end
        if (windows_done[g] >= 2) begin
          one_done = 1'b1;
        end
      end
      if (all_busy && !started) begin
        started = 1'b1;
        first_cycle = cycle;
        first_beats = beat_counter;
      end
      if (one_done || cycle > 100000) begin
        break;
      end
    end
    last_cycle = cycle;
    last_beats = beat_counter;
    rate = real'(2 * (last_beats - first_beats)) / real'(last_cycle - first_cycle);
    $display("FIGURE capacity_samples_per_cycle %.4f", rate);
    if (rate < 3.46) begin
      fail($sformatf("capacity %.4f samples per cycle is below the sustained load", rate));
    end
    finish_test();
  endtask

  // sustained traffic with random links and one FFT stalled over four symbols

  task automatic run_stalls();
    int offset [GROUPS];
    int order [GROUPS];
    int symbols;
    int stalled;
    int stall_symbol;
    int clean_symbol;
    longint symbol_cycles;
    int policy;
    stalled = $urandom_range(GROUPS - 1, 0);
    symbols = 7;
    stall_symbol = 0;
    clean_symbol = 6;
    beam_words = 15;
    symbol_cycles = longint'(SYMBOL_SAMPLES / 2) * beam_cycles / beam_words;
    for (int g = 0; g < GROUPS; g++) begin
      offset[g] = $urandom_range(2000, 0);
      set_ready(g, g % 2 == 0 ? READY_BURST : READY_RANDOM, 60 + 5 * g);
    end
    note($sformatf("group %0d stalls for four and a half symbols", stalled));
    source_mode = SOURCE_PACED;
    fork
      begin
        for (int k = 0; k < symbols; k++) begin
          if (k > 0) begin
            wait_words(longint'(k) * SYMBOL_SAMPLES / 2 - SYMBOL_SAMPLES / 4);
          end
          shuffle(order);
          for (int i = 0; i < GROUPS; i++) begin
            policy = EXPECT_DATA;
            if (order[i] == stalled && k >= stall_symbol && k < clean_symbol) begin
              policy = EXPECT_ANY;
            end
            if (order[i] == stalled && k == stall_symbol) begin
              policy = EXPECT_CUT;
            end
            push_part(order[i], 32'(k * SYMBOL_SAMPLES + PREFIX_SAMPLES + offset[order[i]]), policy, i == GROUPS - 1);
          end
        end
      end
      begin
        // stall in the middle of the stalled group's first window
        while (!(windows_done[stalled] == stall_symbol && beat_index[stalled] >= 300)) begin
          @(clk_sample);
        end
        set_ready(stalled, READY_OFF);
        wait_cycles(int'(symbol_cycles * 9 / 2));
        set_ready(stalled, READY_RANDOM, 80);
      end
    join
    wait_windows();
    beam_words = 10;
    set_ready_all(READY_ON);
    finish_test();
  endtask

  task automatic run_windows();
    int order [GROUPS];
    longint now;
    longint start;
    longint lap;
    int residue;
    int kind;
    fill_words(3000);
    source_mode = SOURCE_RANDOM;
    source_percent = 50;
    desc_gap_percent = 30;
    for (int round = 0; round < 6; round++) begin
      wait_windows();
      for (int g = 0; g < GROUPS; g++) begin
        set_ready(g, (g + round) % 3 == 0 ? READY_RANDOM : READY_ON, 70);
      end
      now = current_sample();
      shuffle(order);
      for (int i = 0; i < GROUPS; i++) begin
        int g;
        g = order[i];
        residue = (g + 3 * round) % 8;
        kind = (g + round) % 4;
        case (kind)
          0: start = now - 3000 + $urandom_range(1000, 0);
          1: start = now - WINDOW_SAMPLES + 16;
          2: start = now + $urandom_range(1500, 0);
          default: begin
            lap = (now + 2000) / LAP_SAMPLES * LAP_SAMPLES;
            start = lap - 2048;
            if (start < now - 3000 || start > now + 1500) begin
              start = now - 1000;
            end
          end
        endcase
        if (start < 8) begin
          start = 8;
        end
        start = (start & ~longint'(7)) | residue;
        push_part(g, 32'(start), EXPECT_DATA, i == 3 || i == GROUPS - 1);
        if (round == 2 && i == 5) begin
          push_part(g, 32'(start + WINDOW_SAMPLES + 3), EXPECT_DATA, 1'b0);
        end
      end
    end
    wait_windows();
    desc_gap_percent = 0;
    set_ready_all(READY_ON);
    finish_test();
  endtask

  // Every reader stalls with its credits spent, and the writer then stops short of the limit of all of them.
  // It moves on one word at a time, and each word brings two readers to the limit. One of them has its FFT
  // take a few beats so that it issues its last word in the very cycle of that write, which leaves its next
  // word one word inside the limit. The other resumes only when all words are written and must be cut there.
  // An overrun count seen before the next write bounds the pointer that the reader used.
  task automatic edge_round(int round);
    longint limit;
    longint first;
    logic [31:0] count [GROUPS];
    logic [31:0] data;
    int odd;
    for (int g = 0; g < GROUPS; g++) begin
      read_reg(REG_OVERRUN_COUNT + 12'(4 * g), count[g]);
    end
    set_ready_all(READY_OFF);
    source_mode = SOURCE_OFF;
    wait_cycles(40);
    limit = words_accepted + EDGE_WRITES;
    for (int g = 0; g < GROUPS; g++) begin
      odd = (g / 2 + round) % 2;
      first = limit + g / 2 - OVERRUN_WORDS - EDGE_ISSUED - odd;
      push_part(g, 32'(2 * first + odd), (g + round) % 2 == 0 ? EXPECT_LIMIT : EXPECT_CUT, g == GROUPS - 1);
      desc_queue[$].floor = EDGE_ISSUED;
    end
    wait_cycles(200);
    fill_words(limit - 1);
    wait_cycles(40);

    for (int step = 0; step < GROUPS / 2; step++) begin
      int g;
      g = 2 * step + round % 2;
      source_mode = SOURCE_FULL;
      source_limit = limit + step;
      wait_cycles(EDGE_RESUME);
      set_ready(g, READY_ON);
      wait_cycles(EDGE_BURST);
      set_ready(g, READY_OFF);
      wait_cycles(40);
      for (int pair = 2 * step; pair < 2 * step + 2; pair++) begin
        read_reg(REG_OVERRUN_COUNT + 12'(4 * pair), data);
        if (data != count[pair] && expect_q[pair].size() > 0) begin
          expect_q[pair][0].pointer = words_accepted;
        end
      end
    end
    set_ready_all(READY_ON);
    wait_windows();
    source_mode = SOURCE_OFF;
    source_limit = 64'h7FFF_FFFF_FFFF;
  endtask

  // overruns at and past the margin

  task automatic run_overrun();
    longint word;
    set_ready_all(READY_ON);
    fill_words(9000);
    source_mode = SOURCE_OFF;
    wait_cycles(40);
    word = words_accepted;

    // exactly at the margin with a still write pointer
    push_window(0, 32'(2 * (word - OVERRUN_WORDS)), EXPECT_ZERO);
    push_window(1, 32'(2 * (word - OVERRUN_WORDS + 1)), EXPECT_DATA);
    push_window(2, 32'(2 * (word - OVERRUN_WORDS) + 1), EXPECT_ZERO);
    push_window(3, 32'(2 * (word - OVERRUN_WORDS + 1) + 1), EXPECT_DATA);
    wait_windows();

    // the word after the one issued reaches the limit, or stops one word inside it
    edge_round(0);
    edge_round(1);

    // writer catches up with slow readers
    source_mode = SOURCE_FULL;
    word = words_accepted;
    set_ready(4, READY_RANDOM, 35);
    push_window(4, 32'(2 * (word - 7000)), EXPECT_CUT);
    push_window(5, 32'(2 * (word - 5000) + 1), EXPECT_DATA);
    push_window(6, 32'(2 * (word - 8000)), EXPECT_ZERO);
    wait_windows();

    // a reader stalled until the writer laps it
    source_mode = SOURCE_OFF;
    word = words_accepted;
    set_ready(7, READY_OFF);
    push_window(7, 32'(2 * (word - 3000) + 1), EXPECT_CUT);
    while (beat_index[7] < 100) begin
      @(clk_sample);
      if (m_group_tvalid[7]) begin
        set_ready(7, READY_ON);
      end
    end
    set_ready(7, READY_OFF);
    source_mode = SOURCE_FULL;
    wait_words(word + 5000);
    set_ready(7, READY_ON);
    wait_windows();

    // every group reads recent data again
    set_ready_all(READY_ON);
    word = words_accepted;
    for (int g = 0; g < GROUPS; g++) begin
      push_part(g, 32'(2 * (word - 1500) + 3 * g), EXPECT_DATA, g == GROUPS - 1);
    end
    wait_windows();

    // starts far behind and far ahead of the pointer, each from a core reset
    far_starts(1'b0);
    far_starts(1'b1);

    // far starts held behind unwritten windows
    waiting_starts(1'b0);
    waiting_starts(1'b1);
    source_mode = SOURCE_OFF;
    core_reset();
    finish_test();
  endtask

  // A descriptor whose earliest start lies almost 2^31 samples behind the pointer is released at once and gives
  // its group a zero window. In the second form the same descriptor also carries a start almost 2^31 samples
  // ahead, whose window waits in its reader while the next descriptor's group is served.
  task automatic far_starts(bit ahead);
    longint base;
    longint offered;
    longint stop;
    logic [31:0] behind;
    logic [31:0] count [GROUPS];

    source_mode = SOURCE_OFF;
    core_reset();
    fill_words(9000);
    wait_cycles(40);
    for (int g = 1; g <= 3; g++) begin
      read_reg(REG_OVERRUN_COUNT + 12'(4 * g), count[g]);
    end
    base = current_sample();
    behind = 32'(FAR_SAMPLES - (ahead ? 1000 : 64));
    push_part(1, 32'(base) - behind, EXPECT_ZERO, !ahead);
    if (ahead) begin
      push_part(3, 32'(base + FAR_SAMPLES - 1000), EXPECT_DATA, 1'b1);
    end
    push_window(2, 32'(base + 600), EXPECT_DATA);
    source_mode = SOURCE_PACED;

    // released without waiting for the pointer
    offered = cycle;
    while (beat_index[1] == 0 && windows_done[1] == 0 && cycle - offered <= RELEASE_CYCLES) begin
      @(clk_sample);
    end
    if (beat_index[1] == 0 && windows_done[1] == 0) begin
      fail($sformatf("start=%0d, %0d samples behind the pointer: no beat on link 1 within %0d cycles",
                     32'(base) - behind, behind, RELEASE_CYCLES));
    end else begin
      note($sformatf("first beat on link 1 %0d cycles after its descriptor was offered", cycle - offered));
    end

    stop = cycle + FAR_WAIT_CYCLES;
    while ((expect_q[1].size() > 0 || expect_q[2].size() > 0) && cycle < stop) begin
      @(clk_sample);
    end
    for (int g = 1; g <= 2; g++) begin
      if (expect_q[g].size() > 0) begin
        fail($sformatf("link %0d: window start=%0d not delivered within %0d cycles, beat %0d", g, expect_q[g][0].start,
                       FAR_WAIT_CYCLES, beat_index[g]));
      end
    end
    expect_reg(REG_OVERRUN_COUNT + 12'h4, count[1] + 32'd1, "zero window of a start far behind the pointer");
    expect_reg(REG_OVERRUN_COUNT + 12'h8, count[2], "window after a start far behind the pointer");

    // the window far ahead holds its reader, so four more parts wait and a fifth is dropped
    if (ahead) begin
      if (beat_index[3] != 0 || windows_done[3] != 0) begin
        fail($sformatf("link 3 sent %0d beats of a window whose start is %0d samples ahead", beat_index[3],
                       FAR_SAMPLES - 1000));
      end
      source_mode = SOURCE_OFF;
      base = current_sample();
      for (int i = 0; i <= CMD_DEPTH; i++) begin
        push_part(3, 32'(base - 3000 + 64 * i), i < CMD_DEPTH ? EXPECT_DATA : EXPECT_DROP, i == CMD_DEPTH);
      end
      wait_parts();
      expect_reg(REG_OVERRUN_COUNT + 12'hC, count[3] + 32'd1, "parts behind a window far ahead");
    end
  endtask

  // A start taken almost 2^31 samples behind the pointer keeps that judgement while it waits. In the first form
  // its descriptor waits in the top behind one whose data is not yet written, and in the second its command waits
  // in the reader behind such a window. Once reached it must give a zero window at once, and not turn into a
  // start almost 2^31 samples ahead.
  task automatic waiting_starts(bit in_reader);
    longint base;
    longint offered;
    longint ended;
    longint stop;
    logic [31:0] behind;
    logic [31:0] count [GROUPS];
    logic [7:0] zeroed;
    int lead_group;
    int far_group;
    int far_index;
    bit reported;

    source_mode = SOURCE_OFF;
    core_reset();
    fill_words(9000);
    wait_cycles(300);
    for (int g = 0; g < GROUPS; g++) begin
      read_reg(REG_OVERRUN_COUNT + 12'(4 * g), count[g]);
    end
    base = current_sample();
    behind = 32'(FAR_SAMPLES - 64);
    if (in_reader) begin
      push_part(3, 32'(base + 3000), EXPECT_DATA, 1'b0);
      push_part(1, 32'(base) - behind, EXPECT_ZERO, 1'b1);
      push_window(3, 32'(base) - behind, EXPECT_ZERO);
      push_window(3, 32'(base + 9000), EXPECT_DATA);
      zeroed = 8'b0000_1010;
      lead_group = 3;
      far_group = 3;
      far_index = 1;
    end else begin
      push_window(1, 32'(base + 3000), EXPECT_DATA);
      push_window(2, 32'(base) - behind, EXPECT_ZERO);
      push_window(4, 32'(base + 3600), EXPECT_DATA);
      zeroed = 8'b0000_0100;
      lead_group = 1;
      far_group = 2;
      far_index = 0;
    end

    // every part taken before the pointer moves
    offered = cycle;
    while (desc_queue.size() > 0 && cycle - offered <= RELEASE_CYCLES) begin
      @(clk_sample);
    end
    if (desc_queue.size() > 0) begin
      fail($sformatf("%0d descriptor parts not taken within %0d cycles with both FIFOs empty", desc_queue.size(),
                     RELEASE_CYCLES));
    end

    // The zero windows are judged against the pointer at which their parts were taken. By their first beat the
    // start lies more than 2^30 words behind, which the limit check would read as ahead.
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < expect_q[g].size(); i++) begin
        if (expect_q[g][i].policy == EXPECT_ZERO) begin
          expect_q[g][i].pointer = words_accepted;
        end
      end
    end
    source_mode = SOURCE_FULL;

    // zero window as soon as the far start is reached
    ended = -1;
    reported = 1'b0;
    stop = cycle + FAR_WAIT_CYCLES;
    while (outstanding_all() > 0 && cycle < stop) begin
      @(clk_sample);
      if (ended < 0 && windows_done[lead_group] > 0) begin
        ended = cycle;
      end
      if (!reported && ended >= 0 && cycle - ended > RELEASE_CYCLES && windows_done[far_group] == far_index
          && beat_index[far_group] == 0) begin
        fail($sformatf("link %0d: start=%0d, taken %0d samples behind, held %0d cycles after link %0d's window ended",
                       far_group, 32'(base) - behind, behind, RELEASE_CYCLES, lead_group));
        reported = 1'b1;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (expect_q[g].size() > 0) begin
        fail($sformatf("link %0d: window start=%0d not delivered within %0d cycles, beat %0d", g, expect_q[g][0].start,
                       FAR_WAIT_CYCLES, beat_index[g]));
      end
    end
    source_mode = SOURCE_OFF;
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(REG_OVERRUN_COUNT + 12'(4 * g), count[g] + 32'(zeroed[g]),
                 in_reader ? "far start waiting in its reader" : "far start waiting in the top");
    end
  endtask

  // registers

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] read_data;
    logic [1:0] read_resp;
    int coincident;
    logic [11:0] unmapped [12];
    longint word;
    int largest;
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h03C, 12'h060, 12'h064, 12'h080, 12'h104,
                 12'h804, 12'hFFC};

    // reset values
    expect_reg(REG_ID, ID_VALUE, "reset");
    expect_reg(REG_GROUP_ENABLE, 32'h0000_00FF, "reset");
    expect_reg(REG_WAIT_CLEAR, 32'h0, "reset");
    expect_reg(REG_SAMPLE_COUNT, 32'h0, "reset");
    expect_reg(REG_WRITE_POINTER, 32'h0, "reset");
    for (int k = 0; k < TILES; k++) begin
      expect_reg(REG_BANK_WAIT_MAX + 12'(4 * k), 32'h0, "reset");
    end
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(REG_OVERRUN_COUNT + 12'(4 * g), 32'h0, "reset");
    end

    // unmapped addresses
    for (int i = 0; i < 12; i++) begin
      axi_read(unmapped[i], data, resp);
      if (resp != RESP_SLVERR || data != 0) begin
        fail($sformatf("read of unmapped %03x gave %08x resp %0d", unmapped[i], data, resp));
      end
      axi_write(unmapped[i], 32'h0, 4'hF, resp);
      if (resp != RESP_SLVERR) begin
        fail($sformatf("write to unmapped %03x answered %0d", unmapped[i], resp));
      end
    end
    expect_reg(REG_GROUP_ENABLE, 32'h0000_00FF, "after unmapped writes");

    // address bits 1:0 are ignored
    expect_reg(REG_ID + 12'h3, ID_VALUE, "unaligned read");
    write_reg(REG_GROUP_ENABLE + 12'h2, 32'h0000_003C);
    expect_reg(REG_GROUP_ENABLE + 12'h1, 32'h0000_003C, "unaligned write");
    write_reg(REG_GROUP_ENABLE, 32'h0000_00FF);

    // byte lanes
    write_reg(REG_GROUP_ENABLE, 32'hFFFF_FF5A);
    expect_reg(REG_GROUP_ENABLE, 32'h0000_005A, "full write");
    write_reg(REG_GROUP_ENABLE, 32'h0000_00C3, 4'h0);
    expect_reg(REG_GROUP_ENABLE, 32'h0000_005A, "write without strobes");
    write_reg(REG_GROUP_ENABLE, 32'h0000_0000, 4'hE);
    expect_reg(REG_GROUP_ENABLE, 32'h0000_005A, "write to upper lanes");
    write_reg(REG_GROUP_ENABLE, 32'hFFFF_FFA5, 4'h1);
    expect_reg(REG_GROUP_ENABLE, 32'h0000_00A5, "write to lane 0");
    axi_write(REG_GROUP_ENABLE, 32'h0000_00FF, 4'hF, resp, 5);
    enable_model = 8'hFF;
    axi_read(REG_GROUP_ENABLE, data, resp, 7);
    if (data != 32'hFF || resp != RESP_OKAY) begin
      fail($sformatf("slow ready: GROUP_ENABLE reads %08x resp %0d", data, resp));
    end

    // read-only registers ignore writes
    write_reg(REG_ID, 32'h0);
    write_reg(REG_SAMPLE_COUNT, 32'h1234);
    write_reg(REG_WRITE_POINTER, 32'h1234);
    write_reg(REG_BANK_WAIT_MAX, 32'h0FFF);
    write_reg(REG_OVERRUN_COUNT + 12'h4, 32'h0FFF);
    expect_reg(REG_ID, ID_VALUE, "after write");
    expect_reg(REG_SAMPLE_COUNT, 32'h0, "after write");
    expect_reg(REG_WRITE_POINTER, 32'h0, "after write");
    expect_reg(REG_BANK_WAIT_MAX, 32'h0, "after write");
    expect_reg(REG_OVERRUN_COUNT + 12'h4, 32'h0, "after write");

    // address or data alone is not taken
    lone_write(1'b1, 32'h0000_0011);
    expect_reg(REG_GROUP_ENABLE, 32'h0000_0011, "address first");
    lone_write(1'b0, 32'h0000_00FF);
    expect_reg(REG_GROUP_ENABLE, 32'h0000_00FF, "data first");

    // a read taken in the cycle of a write to the same register returns the old value
    coincident = 0;
    for (int delay = 0; delay < 3; delay++) begin
      logic [31:0] old_value;
      old_value = enable_model;
      fork
        axi_write(REG_GROUP_ENABLE, 32'(8'h81 + delay), 4'hF, resp);
        begin
          repeat (delay) @(reg_sample);
          axi_read(REG_GROUP_ENABLE, read_data, read_resp);
        end
      join
      enable_model = 8'(8'h81 + delay);
      if (aw_time == ar_time) begin
        coincident++;
        if (read_data != old_value) begin
          fail($sformatf("read beside a write returned %08x, the old value %08x expected", read_data, old_value));
        end
      end
      expect_reg(REG_GROUP_ENABLE, 32'(8'h81 + delay), "after read beside write");
    end
    if (coincident == 0) begin
      note("no read was taken in the cycle of a write");
    end
    write_reg(REG_GROUP_ENABLE, 32'h0000_00F0);

    // disabled groups drop their parts without counting
    set_ready_all(READY_ON);
    fill_words(8400);
    word = words_accepted;
    for (int g = 0; g < GROUPS; g++) begin
      push_part(g, 32'(2 * (word - 2100) + 5 * g), EXPECT_DATA, g == GROUPS - 1);
    end
    wait_windows();
    for (int g = 0; g < GROUPS; g++) begin
      if (windows_done[g] != (g >= 4 ? 1 : 0)) begin
        fail($sformatf("group %0d delivered %0d windows with GROUP_ENABLE f0", g, windows_done[g]));
      end
    end
    write_reg(REG_GROUP_ENABLE, 32'h0000_00FF);

    // overrun counts per group
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < g % 3 + 1; i++) begin
        push_window(g, 32'(2 * (word - OVERRUN_WORDS - 100 * i - 7) + g), EXPECT_ZERO);
      end
    end
    wait_windows();
    check_counts("overrun counts");

    // bank waits under contention
    for (int g = 0; g < GROUPS; g++) begin
      push_part(g, 32'(2 * (word - 2500) + 16 * g), EXPECT_DATA, g == GROUPS - 1);
    end
    source_mode = SOURCE_FULL;
    wait_windows();
    source_mode = SOURCE_OFF;
    wait_cycles(40);
    read_wait_max(largest);
    if (largest == 0) begin
      fail("eight readers and the writer on four tiles left BANK_WAIT_MAX at zero");
    end
    if (largest > WAIT_BOUND) begin
      fail($sformatf("eight readers and the writer gave BANK_WAIT_MAX %0d, at most %0d expected", largest, WAIT_BOUND));
    end

    // a register reset alone keeps the core figures
    begin
      logic [31:0] waits [TILES];
      logic [31:0] counts [GROUPS];
      for (int k = 0; k < TILES; k++) begin
        read_reg(REG_BANK_WAIT_MAX + 12'(4 * k), waits[k]);
      end
      for (int g = 0; g < GROUPS; g++) begin
        read_reg(REG_OVERRUN_COUNT + 12'(4 * g), counts[g]);
      end
      reg_reset();
      enable_model = 8'hFF;
      for (int k = 0; k < TILES; k++) begin
        expect_reg(REG_BANK_WAIT_MAX + 12'(4 * k), waits[k], "register reset alone");
      end
      for (int g = 0; g < GROUPS; g++) begin
        expect_reg(REG_OVERRUN_COUNT + 12'(4 * g), counts[g], "register reset alone");
      end
    end

    // clear one tile at a time
    for (int k = 0; k < TILES; k++) begin
      logic [31:0] previous [TILES];
      for (int t = 0; t < TILES; t++) begin
        read_reg(REG_BANK_WAIT_MAX + 12'(4 * t), previous[t]);
      end
      write_reg(REG_WAIT_CLEAR, 32'(1 << k), 4'h0);
      wait_cycles(16);
      expect_reg(REG_BANK_WAIT_MAX + 12'(4 * k), previous[k], "WAIT_CLEAR without strobes");
      write_reg(REG_WAIT_CLEAR, 32'(1 << k));
      wait_cycles(16);
      for (int t = 0; t < TILES; t++) begin
        expect_reg(REG_BANK_WAIT_MAX + 12'(4 * t), t == k ? 32'h0 : previous[t], $sformatf("WAIT_CLEAR of tile %0d", k));
      end
    end
    expect_reg(REG_WAIT_CLEAR, 32'h0, "WAIT_CLEAR read");

    // one reader at a time on a still stream, so every request is granted as it arrives
    write_reg(REG_WAIT_CLEAR, 32'hF);
    wait_cycles(16);
    word = words_accepted;
    for (int i = 0; i < 3; i++) begin
      int g;
      g = 3 * i + 1;
      wait_cycles($urandom_range(500, 1));
      push_window(g, 32'(2 * (word - 2100 - 700 * i) + i), EXPECT_DATA);
      wait_windows();
      for (int k = 0; k < TILES; k++) begin
        expect_reg(REG_BANK_WAIT_MAX + 12'(4 * k), 32'(UNCONTENDED_WAIT), $sformatf("uncontended reads of link %0d", g));
      end
    end

    // core figures read zero while the core is in reset, reg values stay
    write_reg(REG_GROUP_ENABLE, 32'h0000_007E);
    word = words_accepted;
    push_part(1, 32'(2 * (word - 2000)), EXPECT_DATA, 1'b0);
    push_part(2, 32'(2 * (word - 2500)), EXPECT_DATA, 1'b1);
    source_mode = SOURCE_FULL;
    wait_windows();
    begin
      int overruns;
      overruns = 0;
      for (int g = 0; g < GROUPS; g++) begin
        overruns += windows_cut[g];
      end
      if (overruns == 0) begin
        fail("no overrun count left for the core reset to clear");
      end
    end

    // past 1023 dropped parts per group, counted exactly; the core reset clears the zero windows still pending
    write_reg(REG_GROUP_ENABLE, 32'h0000_00FF);
    source_mode = SOURCE_OFF;
    wait_cycles(40);
    word = words_accepted;
    begin
      int done [GROUPS];
      for (int g = 0; g < GROUPS; g++) begin
        done[g] = windows_done[g];
        push_part(g, 32'(2 * (word - 3000) + 16 * g), EXPECT_DATA, g == GROUPS - 1);
      end
      stall_mid_window(done);
    end
    for (int i = 1; i <= CMD_DEPTH; i++) begin
      for (int g = 0; g < GROUPS; g++) begin
        push_part(g, 32'(2 * (word - 3000) + 512 * i + 16 * g), EXPECT_DATA, g == GROUPS - 1);
      end
    end
    for (int i = 0; i < MANY_DROPS; i++) begin
      for (int g = 0; g < GROUPS; g++) begin
        push_part(g, 32'(2 * (word - 2000) + 2 * i + g), EXPECT_DROP, g == GROUPS - 1);
      end
    end
    wait_parts();
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(REG_OVERRUN_COUNT + 12'(4 * g), 32'(windows_cut[g] + MANY_DROPS), "parts dropped past 1023");
    end
    write_reg(REG_GROUP_ENABLE, 32'h0000_007E);
    source_mode = SOURCE_FULL;
    fork
      core_reset(400);
      begin
        wait_cycles(12);
        expect_reg(REG_SAMPLE_COUNT, 32'h0, "core in reset");
        expect_reg(REG_WRITE_POINTER, 32'h0, "core in reset");
        for (int k = 0; k < TILES; k++) begin
          expect_reg(REG_BANK_WAIT_MAX + 12'(4 * k), 32'h0, "core in reset");
        end
        for (int g = 0; g < GROUPS; g++) begin
          expect_reg(REG_OVERRUN_COUNT + 12'(4 * g), 32'h0, "core in reset");
        end
        expect_reg(REG_GROUP_ENABLE, 32'h0000_007E, "core in reset");
        expect_reg(REG_ID, ID_VALUE, "core in reset");
      end
    join
    wait_core_ready("after core reset");
    set_ready_all(READY_ON);

    // a core reset alone clears them
    source_mode = SOURCE_OFF;
    wait_cycles(2 * CROSSING_CYCLES);
    for (int k = 0; k < TILES; k++) begin
      expect_reg(REG_BANK_WAIT_MAX + 12'(4 * k), 32'h0, "after core reset alone");
    end
    check_counts("after core reset alone");
    write_reg(REG_GROUP_ENABLE, 32'h0000_00FF);
    fill_words(3000);
    for (int g = 0; g < GROUPS; g++) begin
      push_part(g, 32'(7 * g), EXPECT_DATA, g == GROUPS - 1);
    end
    wait_windows();
    finish_test();
  endtask

  // resets alone, together and across transfers

  task automatic random_traffic(int cycles);
    longint stop;
    longint now;
    stop = cycle + cycles;
    source_mode = SOURCE_RANDOM;
    source_percent = 60;
    for (int g = 0; g < GROUPS; g++) begin
      set_ready(g, READY_RANDOM, 50 + 6 * g);
    end
    while (cycle < stop) begin
      wait_cycles($urandom_range(300, 50));
      now = current_sample();
      if (now > 6000 && outstanding_all() < 6) begin
        int g;
        g = $urandom_range(GROUPS - 1, 0);
        if (enable_model[g]) begin
          push_window(g, 32'(now - $urandom_range(5000, 4096)), EXPECT_ANY);
        end
      end
    end
  endtask

  task automatic run_resets();
    longint word;
    logic [31:0] data;
    logic [1:0] resp;

    // random state, then a core reset at its minimum length in mid-traffic
    write_reg(REG_GROUP_ENABLE, 32'h0000_00DF);
    random_traffic(6000);
    word = words_accepted;
    push_window(6, 32'(2 * (word - OVERRUN_WORDS - 500)), EXPECT_ZERO);
    set_ready(7, READY_OFF);
    for (int i = 0; i < 7; i++) begin
      push_window(7, 32'(2 * (word - 3000) + 64 * i), EXPECT_ANY);
    end
    wait_cycles(300);
    set_ready_all(READY_ON);
    set_ready(7, READY_OFF);
    source_mode = SOURCE_FULL;
    fork
      core_reset();
      begin
        wait_cycles(RESET_GRACE + 3);
        push_window(0, 32'd0, EXPECT_DATA);
        push_window(1, 32'd1, EXPECT_DATA);
        push_window(7, 32'd2, EXPECT_DATA);
      end
    join
    wait_core_ready("core reset in mid-traffic");
    set_ready(7, READY_ON);
    wait_windows();
    expect_reg(REG_GROUP_ENABLE, 32'h0000_00DF, "after core reset");
    check_counts("after core reset");

    // a quiet core reset clears every figure
    source_mode = SOURCE_OFF;
    core_reset();
    wait_core_ready("quiet core reset");
    wait_cycles(20);
    expect_reg(REG_SAMPLE_COUNT, 32'h0, "quiet core reset");
    expect_reg(REG_WRITE_POINTER, 32'h0, "quiet core reset");
    for (int k = 0; k < TILES; k++) begin
      expect_reg(REG_BANK_WAIT_MAX + 12'(4 * k), 32'h0, "quiet core reset");
    end
    check_counts("quiet core reset");

    // register reset alone, on both clk phases, while windows stream
    fill_words(4000);
    source_mode = SOURCE_RANDOM;
    for (int phase = 0; phase < 2; phase++) begin
      word = words_accepted;
      for (int g = 0; g < GROUPS; g++) begin
        if (g != 5) begin
          push_part(g, 32'(2 * (word - 2200) + 3 * g + phase), EXPECT_DATA, 1'b0);
        end
      end
      push_part(0, 32'(2 * (word - 2000)), EXPECT_DATA, 1'b1);
      wait_cycles(500);
      fork
        reg_reset(REG_RESET_CYCLES, phase);
        begin
          // offered through the reset, taken in its first ready cycle
          while (reg_rst_n) begin
            @(clk_sample);
          end
          wait_cycles(3);
          axi_read(REG_GROUP_ENABLE, data, resp);
          if (data != 32'hFF || resp != RESP_OKAY) begin
            fail($sformatf("first read after register reset gave %08x resp %0d", data, resp));
          end
          if (ar_time - reg_reset_end > real'((4 * REG_READY_CYCLES + 5) * period_ps) / 2000.0) begin
            fail($sformatf("first read after register reset taken %0.3f ns after reg_rst_n rose",
                           ar_time - reg_reset_end));
          end
        end
      join
      enable_model = 8'hFF;
      wait_windows();
      write_reg(REG_GROUP_ENABLE, 32'h0000_00DF);
    end
    check_pointer("after register resets");
    check_counts("after register resets");

    // a write and a read offered through a register reset are taken at its release
    fork
      reg_reset();
      begin
        logic [1:0] write_resp;
        while (reg_rst_n) begin
          @(clk_sample);
        end
        fork
          axi_write(REG_GROUP_ENABLE, 32'h0000_00B7, 4'hF, write_resp);
          axi_read(REG_ID, data, resp);
        join
        if (write_resp != RESP_OKAY || resp != RESP_OKAY || data != ID_VALUE) begin
          fail($sformatf("transfers held through a register reset gave bresp %0d, rresp %0d, rdata %08x", write_resp,
                         resp, data));
        end
      end
    join
    if (awready_edges != REG_RELEASE_EDGES) begin
      fail($sformatf("s_axil_awready rose %0d reg_clk edges after reg_rst_n with a write waiting, %0d expected",
                     awready_edges, REG_RELEASE_EDGES));
    end
    enable_model = 8'hB7;
    expect_reg(REG_GROUP_ENABLE, 32'h0000_00B7, "write held through a register reset");
    write_reg(REG_GROUP_ENABLE, 32'h0000_00DF);

    // both resets together at their minimum lengths
    source_mode = SOURCE_FULL;
    word = words_accepted;
    push_window(3, 32'(2 * (word - 1000)), EXPECT_ANY);
    wait_cycles(300);
    fork
      core_reset();
      reg_reset();
      begin
        wait_cycles(RESET_GRACE + 3);
        push_window(2, 32'd5, EXPECT_DATA);
        push_window(4, 32'd6, EXPECT_DATA);
      end
    join
    enable_model = 8'hFF;
    wait_windows();
    expect_reg(REG_GROUP_ENABLE, 32'h0000_00FF, "after both resets");
    check_counts("after both resets");

    // register reset in each cycle after a write of GROUP_ENABLE is taken, seen by two groups it had disabled
    wait_words(3000);
    source_mode = SOURCE_OFF;
    for (int offset = 0; offset < 8; offset++) begin
      realtime taken;
      taken = aw_time;
      fork
        write_reg(REG_GROUP_ENABLE, 32'h0000_000F);
        begin
          while (aw_time == taken) begin
            @(clk_sample);
          end
          repeat (offset) @(clk_sample);
          reg_reset(REG_RESET_CYCLES, 2);
        end
      join
      enable_model = 8'hFF;
      expect_reg(REG_GROUP_ENABLE, 32'h0000_00FF, $sformatf("register reset %0d cycles after a write", offset));
      word = words_accepted;
      push_part(offset % 4, 32'(2 * (word - 2100) + 11 * offset), EXPECT_DATA, 1'b0);
      push_part(4 + offset % 4, 32'(2 * (word - 2600) + 13 * offset), EXPECT_DATA, 1'b1);

      // the next write of GROUP_ENABLE waits until these parts have reached their readers
      while (desc_queue.size() > 0) begin
        @(clk_sample);
      end
      wait_cycles(2 * CROSSING_CYCLES);
    end
    wait_windows();
    source_mode = SOURCE_FULL;

    // register reset in each cycle of a write and of a read
    for (int offset = 0; offset < 8; offset++) begin
      fork
        axi_write(REG_GROUP_ENABLE, 32'h0000_0033, 4'hF, resp, 2);
        begin
          repeat (offset) @(clk_sample);
          reg_reset(REG_RESET_CYCLES, 2);
        end
      join
      // a write held through the reset is taken after it
      enable_model = aw_time > reg_reset_end ? 8'h33 : 8'hFF;
      expect_reg(REG_GROUP_ENABLE, 32'(enable_model), $sformatf("register reset %0d cycles into a write", offset));
      write_reg(REG_GROUP_ENABLE, 32'h0000_00FF);
      fork
        axi_read(REG_SAMPLE_COUNT, data, resp, 2);
        begin
          repeat (offset) @(clk_sample);
          reg_reset(REG_RESET_CYCLES, 2);
        end
      join
      expect_reg(REG_ID, ID_VALUE, $sformatf("register reset %0d cycles into a read", offset));
    end

    // core reset in each cycle of a register read of a core figure and of WAIT_CLEAR
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          axi_read(REG_SAMPLE_COUNT, data, resp);
          if (resp != RESP_OKAY) begin
            fail($sformatf("read of SAMPLE_COUNT beside a core reset answered %0d", resp));
          end
        end
        begin
          repeat (offset) @(clk_sample);
          core_reset();
        end
      join
      fork
        write_reg(REG_WAIT_CLEAR, 32'hF);
        begin
          repeat (offset) @(clk_sample);
          core_reset();
        end
      join
      wait_core_ready("core reset beside a register transfer");
    end
    source_mode = SOURCE_OFF;
    wait_cycles(20);
    expect_reg(REG_SAMPLE_COUNT, 32'(2 * words_accepted), "after core resets beside transfers");
    fill_words(3000);
    for (int g = 0; g < GROUPS; g++) begin
      push_part(g, 32'(13 * g), EXPECT_DATA, g == GROUPS - 1);
    end
    wait_windows();

    // a start before count 0 after a core reset, with every row holding a word of the earlier stream
    set_ready_all(READY_ON);
    fill_words(9000);
    core_reset();
    fill_words(3607);
    wait_cycles(40);
    // every reader, since each holds its own check
    for (int g = 0; g < GROUPS; g++) begin
      push_part(g, 32'(-329 + 64 * (g - 3)), EXPECT_ZERO, g == GROUPS - 1);
    end
    wait_windows(20000);
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(REG_OVERRUN_COUNT + 12'(4 * g), 32'd1, $sformatf("start before count 0 after a core reset, group %0d", g));
    end

    // once the pointer has passed the limit, the distance alone decides
    fill_words(OVERRUN_WORDS + 100);
    wait_cycles(40);
    read_reg(REG_OVERRUN_COUNT + 12'hC, data);
    push_part(5, 32'(2 * (words_accepted - OVERRUN_WORDS + 80) + 1), EXPECT_DATA, 1'b0);
    push_part(3, 32'(-329), EXPECT_ZERO, 1'b1);
    wait_windows(20000);
    expect_reg(REG_OVERRUN_COUNT + 12'hC, data + 32'd1, "start before count 0 past the limit");
    expect_reg(REG_OVERRUN_COUNT + 12'h14, 32'd1, "start inside the limit");
    finish_test();
  endtask

  task automatic run_passbus();
    set_ready_all(READY_RANDOM, 50);
    source_mode = SOURCE_RANDOM;
    wait_cycles(1500);
    core_reset();
    wait_cycles(200);
    reg_reset(REG_RESET_CYCLES, 1);
    wait_cycles(1500);
    if (pass_checked < 3000) begin
      fail($sformatf("passing bus compared in %0d cycles only", pass_checked));
    end
    set_ready_all(READY_ON);
    finish_test();
  endtask

  // credits at their limits

  task automatic run_credits();
    int done [GROUPS];
    fill_words(LAP_WORDS);
    set_ready_all(READY_ON);

    // every reader on the same tile at once
    for (int g = 0; g < GROUPS; g++) begin
      push_part(g, 32'(2000 + 64 * g), EXPECT_DATA, g == GROUPS - 1);
    end
    wait_windows();

    // four FFTs stall with full return queues while the others go on
    for (int g = 0; g < GROUPS; g++) begin
      push_part(g, 32'(RING_FLOOR + 600 * g + g), EXPECT_DATA, g == GROUPS - 1);
    end
    for (int g = 4; g < GROUPS; g++) begin
      push_part(g, 32'(RING_FLOOR + 600 * g + g + 5000), EXPECT_DATA, g == GROUPS - 1);
    end
    while (beat_index[0] < 100 || beat_index[3] < 100) begin
      @(clk_sample);
    end
    for (int g = 0; g < 4; g++) begin
      set_ready(g, READY_OFF);
      done[g] = windows_done[g];
    end
    for (int g = 4; g < GROUPS; g++) begin
      done[g] = windows_done[g];
    end
    wait_cycles(6000);
    for (int g = 0; g < GROUPS; g++) begin
      if (g < 4 && windows_done[g] != done[g]) begin
        fail($sformatf("stalled link %0d finished a window", g));
      end
      if (g >= 4 && windows_done[g] < done[g] + 2) begin
        fail($sformatf("link %0d finished %0d windows while links 0 to 3 stalled, 2 expected", g,
                       windows_done[g] - done[g]));
      end
    end
    set_ready_all(READY_ON);
    wait_windows();

    // short random stalls everywhere
    for (int g = 0; g < GROUPS; g++) begin
      set_ready(g, READY_BURST, 30 + 8 * g);
      push_part(g, 32'(RING_FLOOR + 8 + 4 * g), EXPECT_DATA, g == GROUPS - 1);
    end
    wait_windows();
    set_ready_all(READY_ON);
    finish_test();
  endtask

  // each link stops taking beats a hundred beats into the window after the given count
  task automatic stall_mid_window(input int done [GROUPS]);
    bit stalled [GROUPS];
    int count;
    longint limit;
    count = 0;
    limit = cycle + 20000;
    for (int g = 0; g < GROUPS; g++) begin
      stalled[g] = 1'b0;
    end
    while (count < GROUPS) begin
      @(clk_sample);
      for (int g = 0; g < GROUPS; g++) begin
        if (!stalled[g] && windows_done[g] == done[g] && beat_index[g] >= 100) begin
          set_ready(g, READY_OFF);
          stalled[g] = 1'b1;
          count++;
        end
      end
      if (cycle > limit) begin
        fail($sformatf("only %0d links reached the middle of their window", count));
        return;
      end
    end
  endtask

  // every part has been taken and has reached its reader
  task automatic wait_parts();
    longint limit;
    limit = cycle + 40000;
    while (desc_queue.size() > 0) begin
      @(clk_sample);
      if (cycle > limit) begin
        fail($sformatf("%0d descriptor parts never accepted", desc_queue.size()));
        return;
      end
    end
    wait_cycles(40);
  endtask

  // with the stream stopped, each link has sent every beat whose samples were accepted, and no more
  task automatic check_written_beats(input logic [31:0] starts [GROUPS], input string what);
    int written;
    for (int g = 0; g < GROUPS; g++) begin
      written = $signed(32'(2 * words_accepted) - starts[g]) / 2;
      if (expect_q[g].size() == 0 || expect_q[g][0].start != starts[g]) begin
        fail($sformatf("%s: link %0d is not on the window start=%0d", what, g, starts[g]));
      end else if (beat_index[g] != written) begin
        fail($sformatf("%s: link %0d sent %0d beats of start=%0d, %0d samples accepted give %0d", what, g,
                       beat_index[g], starts[g], 2 * words_accepted, written));
      end
    end
  endtask

  // laps, early descriptors, the origin and dropped parts

  task automatic run_laps();
    longint word;
    longint past;
    longint base;
    longint held_before;
    int drops [GROUPS];
    int done [GROUPS];
    longint stop;
    logic [31:0] starts [GROUPS];
    set_ready_all(READY_ON);

    // the origin is the first sample after rst_n
    expect_reg(REG_SAMPLE_COUNT, 32'h0, "before the first sample");
    push_window(3, 32'd0, EXPECT_DATA);
    push_window(4, 32'd1, EXPECT_DATA);
    fill_words(8400);
    wait_windows();

    // a past lap and a future lap at the same 14-bit position
    source_mode = SOURCE_FULL;
    word = words_accepted;
    past = 2 * (word - 7800);
    push_window(0, 32'(past), EXPECT_ZERO);
    push_window(1, 32'(past + LAP_SAMPLES), EXPECT_DATA);

    // fourteen descriptors ahead of the data are held, not dropped
    base = past + LAP_SAMPLES + 1024;
    held_before = desc_held_cycles;
    for (int i = 0; i < 14; i++) begin
      push_window((i + 3) % GROUPS, 32'(base + 2048 * i + i % 4), EXPECT_DATA);
    end
    wait_windows();
    if (desc_held_cycles == held_before) begin
      fail("s_desc_tready never held back the early descriptors");
    end
    check_counts("after early descriptors");

    // every group drops one to three parts while its FFT stalls in mid-window
    // Most windows here are overrun ones, which need no bank reads and so keep the run short.
    source_mode = SOURCE_OFF;
    wait_cycles(40);
    word = words_accepted;
    past = word - OVERRUN_WORDS - 2000;
    for (int g = 0; g < GROUPS; g++) begin
      drops[g] = 3 - g % 3;
      done[g] = windows_done[g];
      if (g % 2 == 0) begin
        push_part(g, 32'(2 * (word - 4000) + 8 * g), EXPECT_DATA, g == GROUPS - 1);
      end else begin
        push_part(g, 32'(2 * past + 8 * g + 1), EXPECT_ZERO, g == GROUPS - 1);
      end
    end
    stall_mid_window(done);
    for (int i = 1; i <= CMD_DEPTH; i++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if ((g + i) % 4 == 0) begin
          push_part(g, 32'(2 * (word - 4000) + 512 * i + 8 * g + (g + i) % 2), EXPECT_DATA, g == GROUPS - 1);
        end else begin
          push_part(g, 32'(2 * past + 512 * i + 8 * g), EXPECT_ZERO, g == GROUPS - 1);
        end
      end
    end
    wait_parts();
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(REG_OVERRUN_COUNT + 12'(4 * g), 32'(windows_cut[g] + g % 2), $sformatf("%0d parts queued behind a stalled FFT",
                 CMD_DEPTH));
    end
    for (int i = 0; i < 3; i++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (i < drops[g]) begin
          push_window(g, 32'(2 * (word - 3500) + 256 * i + 3 * g), EXPECT_DROP);
        end
      end
    end
    wait_parts();
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(REG_OVERRUN_COUNT + 12'(4 * g), 32'(windows_cut[g] + g % 2 + drops[g]), $sformatf("%0d parts dropped",
                 drops[g]));
    end

    // the zero windows follow the queued ones and precede the next accepted part
    stop = cycle + 10000;
    set_ready_all(READY_ON);
    for (int g = 0; g < GROUPS; g++) begin
      while (windows_done[g] == done[g] && cycle < stop) begin
        @(clk_sample);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      push_part(g, 32'(2 * (word - 2600) + 5 * g), EXPECT_DATA, g == GROUPS - 1);
    end
    wait_windows(30000);
    check_counts("after dropped parts");

    // every reader catches up with a write pointer that stands still, one lap after the rows were written
    source_mode = SOURCE_OFF;
    wait_cycles(40);
    word = words_accepted;
    for (int g = 0; g < GROUPS; g++) begin
      starts[g] = 32'(2 * (word - 40 - 24 * g) + g % 2);
      push_part(g, starts[g], EXPECT_DATA, g == GROUPS - 1);
    end
    wait_cycles(PAUSE_CYCLES);
    check_written_beats(starts, "readers at a still write pointer");

    // single words far apart, each one taken up by every reader before the next is written
    for (int i = 0; i < 24; i++) begin
      fill_words(words_accepted + 1);
      wait_cycles(32);
    end
    wait_cycles(100);
    check_written_beats(starts, "readers behind single words");

    // the stream stops again while the readers follow it
    source_mode = SOURCE_RANDOM;
    source_percent = 35;
    wait_words(word + 700);
    source_mode = SOURCE_OFF;
    wait_cycles(PAUSE_CYCLES);
    check_written_beats(starts, "readers behind a paused stream");
    source_mode = SOURCE_FULL;
    wait_windows();
    source_mode = SOURCE_OFF;

    // the origin restarts after a core reset
    core_reset();
    wait_core_ready("laps");
    wait_cycles(20);
    expect_reg(REG_SAMPLE_COUNT, 32'h0, "after core reset");
    push_window(5, 32'd0, EXPECT_DATA);
    push_window(6, 32'd3, EXPECT_DATA);
    fill_words(2100);
    wait_windows();
    finish_test();
  endtask

  // main

  initial begin
    int seed;
    next_rst_n = 1'b0;
    next_reg_rst_n = 1'b0;
    next_sample_tvalid = 1'b0;
    next_sample_tdata = 64'd0;
    next_desc_tvalid = 1'b0;
    next_desc_tdata = 64'd0;
    next_desc_tlast = 1'b0;
    next_group_tready = 8'hFF;
    next_awaddr = 12'd0;
    next_awvalid = 1'b0;
    next_wdata = 32'd0;
    next_wstrb = 4'd0;
    next_wvalid = 1'b0;
    next_bready = 1'b0;
    next_araddr = 12'd0;
    next_arvalid = 1'b0;
    next_rready = 1'b0;
    next_pass_in = '0;
    s_sample_tvalid = 1'b0;
    s_sample_tdata = 64'd0;
    s_desc_tvalid = 1'b0;
    s_desc_tdata = 64'd0;
    s_desc_tlast = 1'b0;
    m_group_tready = 8'hFF;
    s_axil_awaddr = 12'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 12'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    pass_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    for (int g = 0; g < GROUPS; g++) begin
      clear_link(g);
      windows_total[g] = 0;
      set_ready(g, READY_ON);
    end
    for (int i = 0; i < 256; i++) begin
      logic [31:0] value;
      value = 32'(i);
      for (int b = 0; b < 8; b++) begin
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
      end
      crc_table[i] = value;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case (test_name)
      "workload": watchdog_cycles = 150000;
      "stalls": watchdog_cycles = 150000;
      "overrun": watchdog_cycles = 160000;
      default: watchdog_cycles = 120000;
    endcase

    start_run();
    case (test_name)
      "workload": run_workload();
      "peak": run_peak();
      "capacity": run_capacity();
      "stalls": run_stalls();
      "windows": run_windows();
      "overrun": run_overrun();
      "registers": run_registers();
      "resets": run_resets();
      "passbus": run_passbus();
      "credits": run_credits();
      "laps": run_laps();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    begin
      int windows;
      windows = 0;
      for (int g = 0; g < GROUPS; g++) begin
        windows += windows_total[g];
      end
      note($sformatf("%0d windows checked, %0d passing-bus cycles compared", windows, pass_checked));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s errors=%0d", test_name, errors);
    end
    $finish;
  end

endmodule
