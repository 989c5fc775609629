module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int READERS = 8;
  localparam int TILES = 4;
  localparam int BEATS = 2048;
  localparam int FILL_WORDS = 8192;
  localparam int FIRST_START = 1100;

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
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic [527:0] pass_out;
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
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .pass_in        (528'd0),
    .pass_out       (pass_out),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (22'd0),
    .scan_out       (scan_out)
  );

  // probes at the extract's partition ports
  wire [7:0] request_valid = dut.u_extract.rd_req_valid;
  wire [15:0] request_tile = dut.u_extract.rd_req_tile;
  wire [3:0] return_valid = dut.u_extract.ret_valid;
  wire [11:0] return_reader = dut.u_extract.ret_reader;

  event tick;
  longint cycle = 0;
  longint words = 0;
  int beats = 0;
  int errors = 0;
  bit writing = 0;
  longint issued [READERS][TILES][$];
  int reads [READERS][TILES];
  int fastest [READERS][TILES];
  int slowest [READERS][TILES];

  // outputs are sampled a quarter period before the rising edge, inputs change on the falling edge
  initial begin
    real period_ns;
    int period_ps;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk = 1'b0;
    reg_clk = 1'b0;
    #((period_ps - period_ps / 4) * 1ps);
    forever begin
      -> tick;
      #((period_ps / 4) * 1ps);
      clk = 1'b1;
      reg_clk = !reg_clk;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
      #((period_ps - period_ps / 2 - period_ps / 4) * 1ps);
    end
  end

  // a request register loaded on edge n is seen here before edge n + 1, and a return seen before edge m is
  // loaded into the landing register on edge m, so the latency is m - n
  always @(tick) begin
    cycle++;
    if (s_sample_tvalid && s_sample_tready) begin
      words++;
    end
    if (m_group_tvalid != 0) begin
      beats += $countones(m_group_tvalid);
    end
    for (int r = 0; r < READERS; r++) begin
      if (request_valid[r]) begin
        issued[r][request_tile[2*r +: 2]].push_back(cycle - 1);
      end
    end
    for (int k = 0; k < TILES; k++) begin
      if (return_valid[k]) begin
        int r;
        int latency;
        r = int'(return_reader[3*k +: 3]);
        if (issued[r][k].size() == 0) begin
          $display("LATENCY FAIL return from tile %0d to reader %0d without a request", k, r);
          errors++;
        end else begin
          latency = int'(cycle - issued[r][k].pop_front());
          reads[r][k]++;
          if (latency < fastest[r][k]) begin
            fastest[r][k] = latency;
          end
          if (latency > slowest[r][k]) begin
            slowest[r][k] = latency;
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    s_sample_tvalid = writing && words < FILL_WORDS;
    s_sample_tdata = 64'(words);
  end

  initial begin
    longint stop;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    s_sample_tvalid = 1'b0;
    s_sample_tdata = 64'd0;
    s_desc_tvalid = 1'b0;
    s_desc_tdata = 64'd0;
    s_desc_tlast = 1'b0;
    m_group_tready = 8'hFF;
    for (int r = 0; r < READERS; r++) begin
      for (int k = 0; k < TILES; k++) begin
        reads[r][k] = 0;
        fastest[r][k] = 1 << 30;
        slowest[r][k] = 0;
      end
    end
    #(100ps);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (16) @(tick);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (16) @(tick);

    // fill the window, then leave the tiles to one reader at a time
    writing = 1'b1;
    stop = cycle + 4 * FILL_WORDS;
    while (words < FILL_WORDS && cycle < stop) begin
      @(tick);
    end
    writing = 1'b0;
    repeat (64) @(tick);

    for (int r = 0; r < READERS; r++) begin
      int target;
      target = beats + BEATS;
      @(negedge clk);
      s_desc_tdata = {29'd0, 3'(r), 32'(FIRST_START + 2 * TILES * r + r % 2)};
      s_desc_tlast = 1'b1;
      s_desc_tvalid = 1'b1;
      forever begin
        @(tick);
        if (s_desc_tready) begin
          break;
        end
      end
      @(negedge clk);
      s_desc_tvalid = 1'b0;
      stop = cycle + 4 * BEATS;
      while (beats < target && cycle < stop) begin
        @(tick);
      end
      if (beats < target) begin
        $display("LATENCY FAIL reader %0d delivered %0d of %0d beats", r, beats - (target - BEATS), BEATS);
        errors++;
      end
      repeat (64) @(tick);
    end

    for (int r = 0; r < READERS; r++) begin
      for (int k = 0; k < TILES; k++) begin
        if (issued[r][k].size() > 0) begin
          $display("LATENCY FAIL reader %0d tile %0d: %0d requests never returned", r, k, issued[r][k].size());
          errors++;
        end
        $display("LATENCY reader=%0d tile=%0d reads=%0d min=%0d max=%0d", r, k, reads[r][k],
                 reads[r][k] > 0 ? fastest[r][k] : -1, slowest[r][k]);
      end
    end
    $display("LATENCY END errors=%0d cycles=%0d", errors, cycle);
    $finish;
  end

endmodule
