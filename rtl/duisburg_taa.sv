module duisburg_taa
  import taa_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             reg_clk,
  input  logic                             reg_rst_n,

  input  logic                             s_sample_tvalid,
  output logic                             s_sample_tready,
  input  logic [WORD_W-1:0]                s_sample_tdata,

  input  logic                             s_desc_tvalid,
  output logic                             s_desc_tready,
  input  logic [WORD_W-1:0]                s_desc_tdata,
  input  logic                             s_desc_tlast,

  output logic [NUM_READERS-1:0]           m_group_tvalid,
  input  logic [NUM_READERS-1:0]           m_group_tready,
  output logic [NUM_READERS*WORD_W-1:0]    m_group_tdata,
  output logic [NUM_READERS-1:0]           m_group_tlast,

  input  logic [11:0]                      s_axil_awaddr,
  input  logic                             s_axil_awvalid,
  output logic                             s_axil_awready,
  input  logic [31:0]                      s_axil_wdata,
  input  logic [3:0]                       s_axil_wstrb,
  input  logic                             s_axil_wvalid,
  output logic                             s_axil_wready,
  output logic [1:0]                       s_axil_bresp,
  output logic                             s_axil_bvalid,
  input  logic                             s_axil_bready,
  input  logic [11:0]                      s_axil_araddr,
  input  logic                             s_axil_arvalid,
  output logic                             s_axil_arready,
  output logic [31:0]                      s_axil_rdata,
  output logic [1:0]                       s_axil_rresp,
  output logic                             s_axil_rvalid,
  input  logic                             s_axil_rready,

  input  logic [PASS_W-1:0]                pass_in,
  output logic [PASS_W-1:0]                pass_out,

  input  logic                             scan_en,
  input  logic                             scan_mode,
  input  logic [SCAN_TOP-1:0]              scan_in,
  output logic [SCAN_TOP-1:0]              scan_out
);

  localparam int READER_W = $clog2(NUM_READERS);
  localparam int GROUP_W = $clog2(NUM_READERS);
  localparam int PART_W = GROUP_W + COUNT_W;
  localparam int SCAN_PARTITIONS = NUM_TILES * SCAN_TILE + SCAN_EXTRACT;

  // resets
  logic                             core_sync_n;
  logic                             register_sync_n;
  logic                             top_rst_n;
  logic [NUM_TILES-1:0]             tile_rst_n;
  logic                             extract_rst_n;
  logic                             register_rst_n;

  // writes
  logic [NUM_TILES-1:0]             wr_valid;
  logic [INDEX_W-1:0]               wr_index;
  logic [WORD_W-1:0]                wr_data;
  logic [NUM_TILES-1:0]             wr_done;
  logic [WCOUNT_W-1:0]              ingest_wptr;
  logic [COUNT_W-1:0]               sample_count;

  // descriptors
  logic                             queue_valid;
  logic [GROUP_W-1:0]               queue_group;
  logic [COUNT_W-1:0]               queue_start;
  logic                             desc_valid;
  logic [GROUP_W-1:0]               desc_group;
  logic [COUNT_W-1:0]               desc_start;
  logic [WCOUNT_W-1:0]              wptr_count;

  // read requests and returns
  logic [NUM_READERS-1:0]           reader_req_valid;
  logic [2*NUM_READERS-1:0]         reader_req_tile;
  logic [INDEX_W*NUM_READERS-1:0]   reader_req_index;
  logic [NUM_TILES*NUM_READERS-1:0] tile_req_valid;
  logic [INDEX_W*NUM_READERS-1:0]   tile_req_index;
  logic [NUM_TILES-1:0]             tile_ret_valid;
  logic [READER_W*NUM_TILES-1:0]    tile_ret_reader;
  logic [WORD_W*NUM_TILES-1:0]      tile_ret_data;
  logic [NUM_TILES-1:0]             extract_ret_valid;
  logic [READER_W*NUM_TILES-1:0]    extract_ret_reader;
  logic [WORD_W*NUM_TILES-1:0]      extract_ret_data;
  logic [NUM_TILES*NUM_READERS-1:0] reader_credit;
  logic [NUM_TILES*NUM_READERS-1:0] tile_credit;

  // configuration and monitors
  logic [NUM_READERS-1:0]           register_group_enable;
  logic [NUM_TILES-1:0]             register_wait_clear;
  logic [NUM_READERS-1:0]           cfg_group_enable;
  logic [NUM_TILES-1:0]             cfg_wait_clear;
  logic [NUM_TILES*WAIT_W-1:0]      tile_wait_max;
  logic [NUM_READERS*OVERRUN_W-1:0] extract_overrun_count;
  logic [NUM_TILES*WAIT_W-1:0]      mon_wait_max;
  logic [NUM_READERS*OVERRUN_W-1:0] mon_overrun_count;

  // partition links
  logic [NUM_READERS-1:0]           group_tvalid;
  logic [PASS_W-1:0]                pass_west [NUM_TILES];
  logic [PASS_W-1:0]                pass_east [NUM_TILES];
  logic [SCAN_PARTITIONS-1:0]       partition_scan_out;

  // reset synchronizers and stations
  taa_reset_sync u_core_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_sync_n)
  );

  taa_reset_sync u_register_sync (
    .clk        (reg_clk),
    .async_rst_n(reg_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (register_sync_n)
  );

  taa_reset_station u_reset_station (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .core_sync_n    (core_sync_n),
    .register_sync_n(register_sync_n),
    .top_rst_n      (top_rst_n),
    .tile_rst_n     (tile_rst_n),
    .extract_rst_n  (extract_rst_n),
    .register_rst_n (register_rst_n)
  );

  // sample ingest
  taa_ingest u_ingest (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .port_enable    (core_sync_n),
    .s_sample_tvalid(s_sample_tvalid),
    .s_sample_tready(s_sample_tready),
    .s_sample_tdata (s_sample_tdata),
    .wr_valid       (wr_valid),
    .wr_index       (wr_index),
    .wr_data        (wr_data),
    .wr_done        (wr_done),
    .wptr_count     (ingest_wptr),
    .sample_count   (sample_count)
  );

  // descriptor queue
  taa_desc_queue u_desc_queue (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .port_enable  (core_sync_n),
    .s_desc_tvalid(s_desc_tvalid),
    .s_desc_tready(s_desc_tready),
    .s_desc_tdata (s_desc_tdata[PART_W-1:0]),
    .s_desc_tlast (s_desc_tlast),
    .wptr_count   (ingest_wptr),
    .desc_valid   (queue_valid),
    .desc_group   (queue_group),
    .desc_start   (queue_start)
  );

  taa_command_station u_command_station (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .queue_valid(queue_valid),
    .queue_group(queue_group),
    .queue_start(queue_start),
    .ingest_wptr(ingest_wptr),
    .desc_valid (desc_valid),
    .desc_group (desc_group),
    .desc_start (desc_start),
    .wptr_count (wptr_count)
  );

  // register block
  // the figures' read gate is a clk register of the reset station, so it is
  // timed like the figures themselves
  taa_reg_block u_reg_block (
    .reg_clk       (reg_clk),
    .rst_n         (register_rst_n),
    .scan_en       (scan_en),
    .port_enable   (register_sync_n),
    .core_active   (top_rst_n),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .group_enable  (register_group_enable),
    .wait_clear    (register_wait_clear),
    .sample_count  (sample_count),
    .write_pointer (ingest_wptr),
    .wait_max      (mon_wait_max),
    .overrun_count (mon_overrun_count)
  );

  taa_config_station u_config_station (
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .register_group_enable(register_group_enable),
    .register_wait_clear  (register_wait_clear),
    .tile_wait_max        (tile_wait_max),
    .extract_overrun_count(extract_overrun_count),
    .cfg_group_enable     (cfg_group_enable),
    .cfg_wait_clear       (cfg_wait_clear),
    .mon_wait_max         (mon_wait_max),
    .mon_overrun_count    (mon_overrun_count)
  );

  // stations between tiles and extract
  taa_request_station u_request_station (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .reader_valid(reader_req_valid),
    .reader_tile (reader_req_tile),
    .reader_index(reader_req_index),
    .tile_valid  (tile_req_valid),
    .tile_index  (tile_req_index)
  );

  taa_return_station u_return_station (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .tile_valid (tile_ret_valid),
    .tile_reader(tile_ret_reader),
    .tile_data  (tile_ret_data),
    .ret_valid  (extract_ret_valid),
    .ret_reader (extract_ret_reader),
    .ret_data   (extract_ret_data)
  );

  taa_credit_station u_credit_station (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .reader_credit(reader_credit),
    .tile_credit  (tile_credit)
  );

  // bank tiles, west to east along the passing bus
  assign pass_west[0] = pass_in;
  assign pass_west[1] = pass_east[0];
  assign pass_west[2] = pass_east[1];
  assign pass_west[3] = pass_east[2];
  assign pass_out = pass_east[3];

  taa_bank_tile u_tile0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[0*SCAN_TILE +: SCAN_TILE]),
    .scan_out      (partition_scan_out[0*SCAN_TILE +: SCAN_TILE]),
    .wr_valid      (wr_valid[0]),
    .wr_index      (wr_index),
    .wr_data       (wr_data),
    .wr_done       (wr_done[0]),
    .rd_req_valid  (tile_req_valid[0*NUM_READERS +: NUM_READERS]),
    .rd_req_index  (tile_req_index),
    .ret_valid     (tile_ret_valid[0]),
    .ret_reader    (tile_ret_reader[0*READER_W +: READER_W]),
    .ret_data      (tile_ret_data[0*WORD_W +: WORD_W]),
    .ret_credit    (tile_credit[0*NUM_READERS +: NUM_READERS]),
    .pass_in       (pass_west[0]),
    .pass_out      (pass_east[0]),
    .cfg_wait_clear(cfg_wait_clear[0]),
    .mon_wait_max  (tile_wait_max[0*WAIT_W +: WAIT_W])
  );

  taa_bank_tile u_tile1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[1*SCAN_TILE +: SCAN_TILE]),
    .scan_out      (partition_scan_out[1*SCAN_TILE +: SCAN_TILE]),
    .wr_valid      (wr_valid[1]),
    .wr_index      (wr_index),
    .wr_data       (wr_data),
    .wr_done       (wr_done[1]),
    .rd_req_valid  (tile_req_valid[1*NUM_READERS +: NUM_READERS]),
    .rd_req_index  (tile_req_index),
    .ret_valid     (tile_ret_valid[1]),
    .ret_reader    (tile_ret_reader[1*READER_W +: READER_W]),
    .ret_data      (tile_ret_data[1*WORD_W +: WORD_W]),
    .ret_credit    (tile_credit[1*NUM_READERS +: NUM_READERS]),
    .pass_in       (pass_west[1]),
    .pass_out      (pass_east[1]),
    .cfg_wait_clear(cfg_wait_clear[1]),
    .mon_wait_max  (tile_wait_max[1*WAIT_W +: WAIT_W])
  );

  taa_bank_tile u_tile2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[2*SCAN_TILE +: SCAN_TILE]),
    .scan_out      (partition_scan_out[2*SCAN_TILE +: SCAN_TILE]),
    .wr_valid      (wr_valid[2]),
    .wr_index      (wr_index),
    .wr_data       (wr_data),
    .wr_done       (wr_done[2]),
    .rd_req_valid  (tile_req_valid[2*NUM_READERS +: NUM_READERS]),
    .rd_req_index  (tile_req_index),
    .ret_valid     (tile_ret_valid[2]),
    .ret_reader    (tile_ret_reader[2*READER_W +: READER_W]),
    .ret_data      (tile_ret_data[2*WORD_W +: WORD_W]),
    .ret_credit    (tile_credit[2*NUM_READERS +: NUM_READERS]),
    .pass_in       (pass_west[2]),
    .pass_out      (pass_east[2]),
    .cfg_wait_clear(cfg_wait_clear[2]),
    .mon_wait_max  (tile_wait_max[2*WAIT_W +: WAIT_W])
  );

  taa_bank_tile u_tile3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3*SCAN_TILE +: SCAN_TILE]),
    .scan_out      (partition_scan_out[3*SCAN_TILE +: SCAN_TILE]),
    .wr_valid      (wr_valid[3]),
    .wr_index      (wr_index),
    .wr_data       (wr_data),
    .wr_done       (wr_done[3]),
    .rd_req_valid  (tile_req_valid[3*NUM_READERS +: NUM_READERS]),
    .rd_req_index  (tile_req_index),
    .ret_valid     (tile_ret_valid[3]),
    .ret_reader    (tile_ret_reader[3*READER_W +: READER_W]),
    .ret_data      (tile_ret_data[3*WORD_W +: WORD_W]),
    .ret_credit    (tile_credit[3*NUM_READERS +: NUM_READERS]),
    .pass_in       (pass_west[3]),
    .pass_out      (pass_east[3]),
    .cfg_wait_clear(cfg_wait_clear[3]),
    .mon_wait_max  (tile_wait_max[3*WAIT_W +: WAIT_W])
  );

  // extract
  taa_extract u_extract (
    .clk              (clk),
    .rst_n            (extract_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[NUM_TILES*SCAN_TILE +: SCAN_EXTRACT]),
    .scan_out         (partition_scan_out[NUM_TILES*SCAN_TILE +: SCAN_EXTRACT]),
    .rd_req_valid     (reader_req_valid),
    .rd_req_tile      (reader_req_tile),
    .rd_req_index     (reader_req_index),
    .ret_valid        (extract_ret_valid),
    .ret_reader       (extract_ret_reader),
    .ret_data         (extract_ret_data),
    .ret_credit       (reader_credit),
    .desc_valid       (desc_valid),
    .desc_group       (desc_group),
    .desc_start       (desc_start),
    .wptr_count       (wptr_count),
    .m_group_tvalid   (group_tvalid),
    .m_group_tready   (m_group_tready),
    .m_group_tdata    (m_group_tdata),
    .m_group_tlast    (m_group_tlast),
    .cfg_group_enable (cfg_group_enable),
    .mon_overrun_count(extract_overrun_count)
  );

  // outputs stay idle from the moment the core reset is asserted
  assign m_group_tvalid = group_tvalid & {NUM_READERS{core_sync_n}};

  // scan, the top chains are inserted later
  assign scan_out = {{SCAN_TOP_OWN{1'b0}}, partition_scan_out};

endmodule
