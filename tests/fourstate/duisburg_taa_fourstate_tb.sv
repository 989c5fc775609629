module duisburg_taa_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int UNDRIVEN_CYCLES = 4;
  localparam int IDLE_CYCLES = 64;
  localparam int DRAIN_CYCLES = 128;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int SAMPLE_WORDS = 2112;
  localparam int PROBES = 39;
  localparam logic [63:0] SAMPLE_STEP = 64'h9E37_79B9_7F4A_7C15;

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
  logic [527:0] pass_in;
  logic [527:0] pass_out;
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

  // probe results
  string probe_name [PROBES];
  int unknown_cycles [PROBES];
  int active_cycles [PROBES];
  longint cycle = 0;
  bit checking = 0;
  bit traffic = 0;
  int sample_words = 0;
  int windows_done = 0;

  // clocks, reg_clk rising with every second clk edge
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #0.472;
      clk = 1'b1;
      reg_clk = !reg_clk;
      #0.471;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("FOURSTATE WATCHDOG at cycle %0d, %0d words sent, %0d windows done", cycle, sample_words, windows_done);
      report();
      $fatal(1, "FOURSTATE FAIL watchdog");
    end
  end

  // idle inputs
  initial begin
    s_sample_tvalid = 1'b0;
    s_sample_tdata = '0;
    s_desc_tvalid = 1'b0;
    s_desc_tdata = '0;
    s_desc_tlast = 1'b0;
    m_group_tready = '1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    pass_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  function automatic void probe(int index, string name, logic [63:0] value);
    probe_name[index] = name;
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        $display("FOURSTATE UNKNOWN %s = %h at cycle %0d", name, value, cycle);
      end
      unknown_cycles[index]++;
    end else if (value != '0) begin
      active_cycles[index]++;
    end
  endfunction

  // every registered value is stable at the falling edge
  always @(negedge clk) begin
    if (checking) begin
      probe(0, "s_sample_tready", s_sample_tready);
      probe(1, "s_desc_tready", s_desc_tready);
      probe(2, "m_group_tvalid", m_group_tvalid);
      probe(3, "m_group_tlast", m_group_tlast);
      probe(4, "s_axil_awready", s_axil_awready);
      probe(5, "s_axil_wready", s_axil_wready);
      probe(6, "s_axil_bvalid", s_axil_bvalid);
      probe(7, "s_axil_bresp", s_axil_bresp);
      probe(8, "s_axil_arready", s_axil_arready);
      probe(9, "s_axil_rvalid", s_axil_rvalid);
      probe(10, "s_axil_rresp", s_axil_rresp);
      probe(11, "u_reset_station outputs", {dut.top_rst_n, dut.tile_rst_n, dut.extract_rst_n, dut.register_rst_n});
      probe(12, "wr_valid", dut.wr_valid);
      probe(13, "queue_valid", dut.queue_valid);
      probe(14, "u_command_station.desc_valid", dut.u_command_station.desc_valid);
      probe(15, "u_request_station.tile_valid", dut.u_request_station.tile_valid);
      probe(16, "u_return_station.ret_valid", dut.u_return_station.ret_valid);
      probe(17, "u_credit_station.tile_credit", dut.u_credit_station.tile_credit);
      probe(18, "u_config_station.cfg_group_enable", dut.u_config_station.cfg_group_enable);
      probe(19, "u_config_station.cfg_wait_clear", dut.u_config_station.cfg_wait_clear);
      probe(20, "u_tile0.wr_done", dut.u_tile0.wr_done);
      probe(21, "u_tile0.ret_valid", dut.u_tile0.ret_valid);
      probe(22, "u_tile0.ret_reader", dut.u_tile0.ret_reader);
      probe(23, "u_tile1.wr_done", dut.u_tile1.wr_done);
      probe(24, "u_tile1.ret_valid", dut.u_tile1.ret_valid);
      probe(25, "u_tile1.ret_reader", dut.u_tile1.ret_reader);
      probe(26, "u_tile2.wr_done", dut.u_tile2.wr_done);
      probe(27, "u_tile2.ret_valid", dut.u_tile2.ret_valid);
      probe(28, "u_tile2.ret_reader", dut.u_tile2.ret_reader);
      probe(29, "u_tile3.wr_done", dut.u_tile3.wr_done);
      probe(30, "u_tile3.ret_valid", dut.u_tile3.ret_valid);
      probe(31, "u_tile3.ret_reader", dut.u_tile3.ret_reader);
      probe(32, "u_extract.rd_req_valid", dut.u_extract.rd_req_valid);
      probe(33, "u_extract.ret_credit", dut.u_extract.ret_credit);
      probe(34, "u_extract.m_group_tvalid", dut.u_extract.m_group_tvalid);
      probe(35, "u_extract.m_group_tlast", dut.u_extract.m_group_tlast);
      probe(36, "u_tile*.mon_wait_max", {dut.u_tile0.mon_wait_max, dut.u_tile1.mon_wait_max,
                                         dut.u_tile2.mon_wait_max, dut.u_tile3.mon_wait_max});
      probe(37, "ingest_wptr", dut.ingest_wptr);
      probe(38, "sample_count", dut.sample_count);
    end
  end

  // sample source
  always @(posedge clk) begin
    if (s_sample_tvalid && s_sample_tready) begin
      sample_words <= sample_words + 1;
      s_sample_tdata <= s_sample_tdata + SAMPLE_STEP;
    end
    s_sample_tvalid <= traffic && sample_words + (s_sample_tvalid && s_sample_tready) < SAMPLE_WORDS;
  end

  // group 5 stalls one beat in three
  always @(posedge clk) begin
    m_group_tready[5] <= !traffic || cycle % 3 != 0;
  end

  always @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      if (m_group_tvalid[group] === 1'b1 && m_group_tready[group] && m_group_tlast[group] === 1'b1) begin
        windows_done++;
      end
    end
  end

  // descriptor packets, one part per beat
  task automatic send_part(input logic [2:0] group, input logic [31:0] start, input logic last);
    s_desc_tdata <= {29'd0, group, start};
    s_desc_tlast <= last;
    s_desc_tvalid <= 1'b1;
    do begin
      @(posedge clk);
    end while (!s_desc_tready);
    s_desc_tvalid <= 1'b0;
    s_desc_tlast <= 1'b0;
    s_desc_tdata <= '0;
  endtask

  // register accesses
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    s_axil_awaddr <= address;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    do begin
      @(posedge reg_clk);
    end while (!s_axil_awready);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_wstrb <= '0;
    do begin
      @(posedge reg_clk);
    end while (!s_axil_bvalid);
  endtask

  task automatic read_register(input logic [11:0] address);
    @(posedge reg_clk);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    do begin
      @(posedge reg_clk);
    end while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    do begin
      @(posedge reg_clk);
    end while (!s_axil_rvalid);
  endtask

  function automatic bit needs_traffic(int index);
    case (index)
      2, 3, 6, 9, 12, 16, 20, 21, 32, 33, 35: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic report();
    int failed = 0;
    int idle = 0;
    for (int index = 0; index < PROBES; index++) begin
      $display("FOURSTATE PROBE %-36s unknown_cycles=%0d active_cycles=%0d", probe_name[index],
               unknown_cycles[index], active_cycles[index]);
      if (unknown_cycles[index] != 0) begin
        failed++;
      end
    end

    // the traffic must have reached these, or the check proves little
    for (int index = 0; index < PROBES; index++) begin
      if (needs_traffic(index) && active_cycles[index] == 0) begin
        $display("FOURSTATE IDLE %s never asserted", probe_name[index]);
        idle++;
      end
    end
    $display("FOURSTATE END cycles=%0d", cycle);
    if (failed != 0 || idle != 0) begin
      $fatal(1, "FOURSTATE FAIL %0d of %0d probes unknown after reset, %0d never asserted", failed, PROBES, idle);
    end
  endtask

  initial begin
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    repeat (UNDRIVEN_CYCLES) @(negedge clk);

    // both resets at their minimum length, asserted just after a reg_clk edge
    do begin
      @(negedge clk);
    end while (!reg_clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge clk);
        reg_rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    // a little traffic
    traffic = 1'b1;
    send_part(3'd0, 32'd0, 1'b0);
    send_part(3'd5, 32'd1, 1'b1);
    write_register(12'h004, 32'h0000_00FF);
    read_register(12'h000);
    read_register(12'h100);
    write_register(12'h008, 32'h0000_000F);
    write_register(12'h100, 32'h0000_0001);
    read_register(12'h00C);
    wait (sample_words == SAMPLE_WORDS && windows_done == 2);
    @(negedge clk);
    traffic = 1'b0;

    repeat (DRAIN_CYCLES) @(posedge clk);
    report();
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
