module taa_group_reader
  import taa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        part_valid,
  input  logic [COUNT_W-1:0]          part_start,
  input  logic [WCOUNT_W-1:0]         wptr,

  output logic                        req_valid,
  output logic [1:0]                  req_tile,
  output logic [INDEX_W-1:0]          req_index,

  input  logic [NUM_TILES-1:0]        landed,
  input  logic [WORD_W*NUM_TILES-1:0] land_data,
  output logic [NUM_TILES-1:0]        credit,

  output logic                        tvalid,
  input  logic                        tready,
  output logic [WORD_W-1:0]           tdata,
  output logic                        tlast,

  output logic [OVERRUN_W-1:0]        overrun_count
);

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_NEXT,
    SEQ_WINDOW
  } sequence_t;

  logic                        command_full;
  logic                        command_valid;
  logic [COUNT_W-1:0]          command_start;
  logic [DROP_W-1:0]           command_drops;
  logic                        command_past;
  logic                        accept;
  logic                        drop;
  logic [DROP_W-1:0]           pending_q;

  sequence_t                   state_q;
  logic [DROP_W-1:0]           zero_left_q;
  logic                        odd_q;
  logic [1:0]                  tile_q;
  logic                        last_window_q;
  logic                        command_take;
  logic                        window_start;
  logic                        zero_window;
  logic                        fetch_begin;
  logic                        window_done;

  logic                        issue;
  logic                        fetching;
  logic                        overrun;

  logic [NUM_TILES-1:0]        select;
  logic [NUM_TILES-1:0]        head_valid;
  logic [WORD_W*NUM_TILES-1:0] head_data;
  logic [NUM_TILES-1:0]        pop;
  logic [NUM_TILES-1:0]        credit_q;

  logic                        beat_valid;
  logic                        beat_ready;
  logic [WORD_W-1:0]           beat_data;
  logic                        beat_last;

  logic [OVERRUN_W:0]          overrun_sum;
  logic [OVERRUN_W-1:0]        overrun_q;

  // parts and drops
  assign accept = part_valid && !command_full;
  assign drop = part_valid && command_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else if (accept) begin
      pending_q <= '0;
    end else if (drop && pending_q != '1) begin
      pending_q <= pending_q + 1'b1;
    end
  end

  taa_command_fifo u_command (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wptr      (wptr),
    .push      (accept),
    .push_start(part_start),
    .push_drops(pending_q),
    .full      (command_full),
    .pop       (command_take),
    .head_valid(command_valid),
    .head_start(command_start),
    .head_drops(command_drops),
    .head_past (command_past)
  );

  // window sequence
  // A command leaves the FIFO when its first window starts, which is its first
  // zero window if it carries drops.
  assign command_take = state_q == SEQ_IDLE && command_valid;
  assign window_start = state_q == SEQ_NEXT;
  assign zero_window = zero_left_q != '0;
  assign fetch_begin = window_start && !zero_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= SEQ_IDLE;
    end else begin
      case (state_q)
        SEQ_IDLE: begin
          if (command_valid) begin
            state_q <= SEQ_NEXT;
          end
        end
        SEQ_NEXT: begin
          state_q <= SEQ_WINDOW;
        end
        default: begin
          if (window_done && last_window_q) begin
            state_q <= SEQ_IDLE;
          end else if (window_done) begin
            state_q <= SEQ_NEXT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_take) begin
      zero_left_q <= command_drops;
      odd_q <= command_start[0];
      tile_q <= command_start[2:1];
    end else if (window_start && zero_window) begin
      zero_left_q <= zero_left_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      last_window_q <= !zero_window;
    end
  end

  // requests
  taa_request_issue u_issue (
    .clk        (clk),
    .rst_n      (rst_n),
    .wptr       (wptr),
    .load       (command_take),
    .load_word  (command_start[COUNT_W-1:1]),
    .load_past  (command_past),
    .begin_fetch(fetch_begin),
    .begin_odd  (odd_q),
    .landed     (landed),
    .issue      (issue),
    .fetching   (fetching),
    .overrun    (overrun),
    .req_valid  (req_valid),
    .req_tile   (req_tile),
    .req_index  (req_index)
  );

  // landing fifos, one per tile
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_landing
    taa_landing_fifo u_landing (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (landed[tile]),
      .push_data (land_data[WORD_W*tile +: WORD_W]),
      .select    (select[tile]),
      .pop       (pop[tile]),
      .head_valid(head_valid[tile]),
      .head_data (head_data[WORD_W*tile +: WORD_W])
    );
  end

  // landing credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= pop;
    end
  end

  assign credit = credit_q;

  // beats
  taa_window_aligner u_aligner (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (window_start),
    .start_fetch(fetch_begin),
    .start_odd  (odd_q && !zero_window),
    .start_tile (tile_q),
    .done       (window_done),
    .fetching   (fetching),
    .issue      (issue),
    .select     (select),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_last  (beat_last)
  );

  taa_skid_buffer u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (beat_valid),
    .in_ready (beat_ready),
    .in_data  (beat_data),
    .in_last  (beat_last),
    .out_valid(tvalid),
    .out_ready(tready),
    .out_data (tdata),
    .out_last (tlast)
  );

  // overrun count, drops and overrun windows
  assign overrun_sum = {1'b0, overrun_q} + (OVERRUN_W + 1)'(drop) + (OVERRUN_W + 1)'(overrun);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_q <= '0;
    end else if (overrun_sum[OVERRUN_W]) begin
      overrun_q <= '1;
    end else begin
      overrun_q <= overrun_sum[OVERRUN_W-1:0];
    end
  end

  assign overrun_count = overrun_q;

endmodule
