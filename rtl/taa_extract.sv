module taa_extract
  import taa_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                         scan_mode,
  input  logic [SCAN_EXTRACT-1:0]                      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_EXTRACT-1:0]                      scan_out,

  output logic [NUM_READERS-1:0]                       rd_req_valid,
  output logic [2*NUM_READERS-1:0]                     rd_req_tile,
  output logic [INDEX_W*NUM_READERS-1:0]               rd_req_index,

  input  logic [NUM_TILES-1:0]                         ret_valid,
  input  logic [$clog2(NUM_READERS)*NUM_TILES-1:0]     ret_reader,
  input  logic [WORD_W*NUM_TILES-1:0]                  ret_data,
  output logic [NUM_TILES*NUM_READERS-1:0]             ret_credit,

  input  logic                                         desc_valid,
  input  logic [$clog2(NUM_READERS)-1:0]               desc_group,
  input  logic [COUNT_W-1:0]                           desc_start,
  input  logic [WCOUNT_W-1:0]                          wptr_count,

  output logic [NUM_READERS-1:0]                       m_group_tvalid,
  input  logic [NUM_READERS-1:0]                       m_group_tready,
  output logic [WORD_W*NUM_READERS-1:0]                m_group_tdata,
  output logic [NUM_READERS-1:0]                       m_group_tlast,

  input  logic [NUM_READERS-1:0]                       cfg_group_enable,
  output logic [OVERRUN_W*NUM_READERS-1:0]             mon_overrun_count
);

  localparam int READER_W = $clog2(NUM_READERS);

  logic                                rst_n_q;
  logic                                desc_valid_q;
  logic [READER_W-1:0]                 desc_group_q;
  logic [COUNT_W-1:0]                  desc_start_q;
  logic [WCOUNT_W-1:0]                 wptr_q;
  logic [NUM_READERS-1:0]              enable_q;
  logic [NUM_TILES-1:0]                land_valid_q;
  logic [READER_W*NUM_TILES-1:0]       land_reader;
  logic [WORD_W*NUM_TILES-1:0]         land_data;
  logic [NUM_TILES*NUM_READERS-1:0]    reader_credit;

  // partition edge
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      desc_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_group_q <= desc_group;
    desc_start_q <= desc_start;
    wptr_q <= wptr_count;
    enable_q <= cfg_group_enable;
  end

  // landing register, one per return bus
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      land_valid_q <= '0;
    end else begin
      land_valid_q <= ret_valid;
    end
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_land
    logic                land_clk;
    logic [READER_W-1:0] reader_q;
    logic [WORD_W-1:0]   data_q;

    taa_clock_gate u_gate (
      .clk        (clk),
      .enable     (ret_valid[tile]),
      .test_enable(scan_en),
      .gated_clk  (land_clk)
    );

    always_ff @(posedge land_clk) begin
      reader_q <= ret_reader[READER_W*tile +: READER_W];
      data_q <= ret_data[WORD_W*tile +: WORD_W];
    end

    assign land_reader[READER_W*tile +: READER_W] = reader_q;
    assign land_data[WORD_W*tile +: WORD_W] = data_q;
  end

  // group readers
  for (genvar reader = 0; reader < NUM_READERS; reader++) begin : g_reader
    logic                 part_valid;
    logic [NUM_TILES-1:0] landed;
    logic [NUM_TILES-1:0] credit;

    assign part_valid = desc_valid_q && desc_group_q == READER_W'(reader) && enable_q[reader];

    for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
      assign landed[tile] = land_valid_q[tile] && land_reader[READER_W*tile +: READER_W] == READER_W'(reader);
      assign reader_credit[NUM_READERS*tile + reader] = credit[tile];
    end

    taa_group_reader u_reader (
      .clk          (clk),
      .rst_n        (rst_n_q),
      .scan_en      (scan_en),
      .part_valid   (part_valid),
      .part_start   (desc_start_q),
      .wptr         (wptr_q),
      .req_valid    (rd_req_valid[reader]),
      .req_tile     (rd_req_tile[2*reader +: 2]),
      .req_index    (rd_req_index[INDEX_W*reader +: INDEX_W]),
      .landed       (landed),
      .land_data    (land_data),
      .credit       (credit),
      .tvalid       (m_group_tvalid[reader]),
      .tready       (m_group_tready[reader]),
      .tdata        (m_group_tdata[WORD_W*reader +: WORD_W]),
      .tlast        (m_group_tlast[reader]),
      .overrun_count(mon_overrun_count[OVERRUN_W*reader +: OVERRUN_W])
    );
  end

  assign ret_credit = reader_credit;

  // scan chains are stitched by the flow, and scan_mode has no use here
  assign scan_out = '0;

endmodule
