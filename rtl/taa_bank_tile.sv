module taa_bank_tile
  import taa_pkg::*;
#(
  parameter int READER_W = $clog2(NUM_READERS)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                           scan_mode,
  input  logic [SCAN_TILE-1:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_TILE-1:0]           scan_out,

  input  logic                           wr_valid,
  input  logic [INDEX_W-1:0]             wr_index,
  input  logic [WORD_W-1:0]              wr_data,
  output logic                           wr_done,

  input  logic [NUM_READERS-1:0]         rd_req_valid,
  input  logic [INDEX_W*NUM_READERS-1:0] rd_req_index,

  output logic                           ret_valid,
  output logic [READER_W-1:0]            ret_reader,
  output logic [WORD_W-1:0]              ret_data,
  input  logic [NUM_READERS-1:0]         ret_credit,

  input  logic [PASS_W-1:0]              pass_in,
  output logic [PASS_W-1:0]              pass_out,

  input  logic                           cfg_wait_clear,
  output logic [WAIT_W-1:0]              mon_wait_max
);

  logic                           rst_n_q;
  logic                           wr_valid_q;
  logic [INDEX_W-1:0]             wr_index_q;
  logic [WORD_W-1:0]              wr_data_q;
  logic                           write_input_clk;
  logic [NUM_READERS-1:0]         rd_req_valid_q;
  logic [INDEX_W*NUM_READERS-1:0] rd_req_index_q;
  logic [NUM_READERS-1:0]         ret_credit_q;
  logic                           wait_clear_q;

  logic [STAMP_W-1:0]             arrival_stamp;
  logic                           write_valid;
  logic [INDEX_W-1:0]             write_index;
  logic [WORD_W-1:0]              write_data;
  logic [STAMP_W-1:0]             write_stamp;
  logic [NUM_READERS-1:0]         read_valid;
  logic [INDEX_W*NUM_READERS-1:0] read_index;
  logic [STAMP_W*NUM_READERS-1:0] read_stamp;

  logic                           write_grant;
  logic [NUM_READERS-1:0]         read_pick;
  logic [NUM_READERS-1:0]         read_grant;
  logic [NUM_READERS-1:0]         read_issued;
  logic [WORD_W-1:0]              read_data;

  logic [NUM_READERS-1:0]         queue_valid;
  logic [WORD_W*NUM_READERS-1:0]  queue_data;
  logic [NUM_READERS-1:0]         queue_pop;

  // scan chains are stitched after the floorplan
  assign scan_out = '0;

  // edge registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wr_valid_q <= 1'b0;
      rd_req_valid_q <= '0;
      ret_credit_q <= '0;
      wait_clear_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      rd_req_valid_q <= rd_req_valid;
      ret_credit_q <= ret_credit;
      wait_clear_q <= cfg_wait_clear;
    end
  end

  taa_clock_gate u_write_input_gate (
    .clk        (clk),
    .enable     (wr_valid),
    .test_enable(scan_en),
    .gated_clk  (write_input_clk)
  );

  always_ff @(posedge write_input_clk) begin
    wr_index_q <= wr_index;
    wr_data_q <= wr_data;
  end

  for (genvar reader = 0; reader < NUM_READERS; reader++) begin : g_request_input
    logic request_clk;
    logic [INDEX_W-1:0] index_q;

    taa_clock_gate u_gate (
      .clk        (clk),
      .enable     (rd_req_valid[reader]),
      .test_enable(scan_en),
      .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
      index_q <= rd_req_index[INDEX_W*reader +: INDEX_W];
    end

    assign rd_req_index_q[INDEX_W*reader +: INDEX_W] = index_q;
  end

  // write queue and request FIFOs
  taa_write_queue u_write_queue (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .scan_en   (scan_en),
    .push      (wr_valid_q),
    .push_index(wr_index_q),
    .push_data (wr_data_q),
    .push_stamp(arrival_stamp),
    .pop       (write_grant),
    .head_valid(write_valid),
    .head_index(write_index),
    .head_data (write_data),
    .head_stamp(write_stamp)
  );

  for (genvar reader = 0; reader < NUM_READERS; reader++) begin : g_reader
    taa_request_fifo u_request_fifo (
      .clk       (clk),
      .rst_n     (rst_n_q),
      .scan_en   (scan_en),
      .push      (rd_req_valid_q[reader]),
      .push_index(rd_req_index_q[INDEX_W*reader +: INDEX_W]),
      .push_stamp(arrival_stamp),
      .pop       (read_grant[reader]),
      .head_valid(read_valid[reader]),
      .head_index(read_index[INDEX_W*reader +: INDEX_W]),
      .head_stamp(read_stamp[STAMP_W*reader +: STAMP_W])
    );

    taa_return_queue u_return_queue (
      .clk       (clk),
      .rst_n     (rst_n_q),
      .scan_en   (scan_en),
      .push      (read_issued[reader]),
      .push_data (read_data),
      .pop       (queue_pop[reader]),
      .head_valid(queue_valid[reader]),
      .head_data (queue_data[WORD_W*reader +: WORD_W])
    );
  end

  // one access per cycle
  taa_bank_arbiter u_bank_arbiter (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .write_valid(write_valid),
    .read_valid (read_valid),
    .write_grant(write_grant),
    .read_pick  (read_pick),
    .read_grant (read_grant),
    .write_done (wr_done),
    .read_issued(read_issued)
  );

  taa_macro_array u_macro_array (
    .clk        (clk),
    .write_grant(write_grant),
    .write_index(write_index),
    .write_data (write_data),
    .read_pick  (read_pick),
    .read_index (read_index),
    .read_data  (read_data)
  );

  // return bus
  taa_return_arbiter u_return_arbiter (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .queue_valid   (queue_valid),
    .queue_data    (queue_data),
    .queue_pop     (queue_pop),
    .landing_credit(ret_credit_q),
    .ret_valid     (ret_valid),
    .ret_reader    (ret_reader),
    .ret_data      (ret_data)
  );

  taa_wait_monitor u_wait_monitor (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .clear        (wait_clear_q),
    .grant        ({write_grant, read_grant}),
    .head_stamp   ({write_stamp, read_stamp}),
    .arrival_stamp(arrival_stamp),
    .wait_max     (mon_wait_max)
  );

  taa_pass_stage u_pass_stage (
    .clk     (clk),
    .pass_in (pass_in),
    .pass_out(pass_out)
  );

endmodule
