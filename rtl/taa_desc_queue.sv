module taa_desc_queue
  import taa_pkg::*;
#(
  parameter int GROUP_W = $clog2(NUM_READERS),
  parameter int PART_W = GROUP_W + COUNT_W
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                port_enable,

  input  logic                s_desc_tvalid,
  output logic                s_desc_tready,
  input  logic [PART_W-1:0]   s_desc_tdata,
  input  logic                s_desc_tlast,

  input  logic [WCOUNT_W-1:0] wptr_count,

  output logic                desc_valid,
  output logic [GROUP_W-1:0]  desc_group,
  output logic [COUNT_W-1:0]  desc_start
);

  localparam int PART_AW = $clog2(DESC_PARTS);
  localparam int SLOT_AW = $clog2(DESC_SLOTS);
  localparam int SIZE_W = $clog2(NUM_READERS);

  logic                 take;
  logic                 ready_q;
  logic                 ready_next;
  logic                 beat_valid_q;
  logic                 beat_last_q;
  logic [PART_W-1:0]    beat_q;
  logic [COUNT_W-1:0]   beat_start;

  logic [PART_AW:0]     parts_held_q;
  logic [PART_AW:0]     parts_kept;
  logic [PART_AW:0]     parts_grown;
  logic [SLOT_AW:0]     slots_held_q;
  logic [SLOT_AW:0]     slots_kept;
  logic [SLOT_AW:0]     slots_grown;
  logic                 room_idle;
  logic                 room_part;
  logic                 room_last;

  logic                 first_q;
  logic [SIZE_W-1:0]    size_q;
  logic [COUNT_W-1:0]   earliest_q;
  logic [COUNT_W-1:0]   earliest_gap;
  logic [COUNT_W-1:0]   beat_distance;
  logic [COUNT_W-1:0]   earliest_distance;
  logic                 beat_earlier;
  logic                 beat_due;
  logic                 beat_past;
  logic                 earliest_due;
  logic                 earliest_due_q;
  logic                 close_q;

  logic [PART_W-1:0]    part_entry [DESC_PARTS];
  logic [PART_AW-1:0]   part_write_q;
  logic [DESC_PARTS-1:0] part_head_q;
  logic [PART_W-1:0]    head_part;
  logic [DESC_PARTS-1:0] part_load;
  logic [DESC_PARTS-1:0] part_past_q;
  logic [PART_AW-1:0]   part_scan_q;
  logic [15:0]          part_scan_high;
  logic [15:0]          part_scan_gap;
  logic                 part_scan_past;
  logic                 head_past;

  logic [COUNT_W-1:0]   slot_earliest [DESC_SLOTS];
  logic [SIZE_W-1:0]    slot_size [DESC_SLOTS];
  logic [SLOT_AW-1:0]   slot_write_q;
  logic [SLOT_AW-1:0]   slot_read_q;
  logic [SLOT_AW:0]     slot_fill_q;
  logic [DESC_SLOTS-1:0] slot_load;
  logic [DESC_SLOTS-1:0] slot_due_q;
  logic [SLOT_AW-1:0]   slot_scan_q;
  logic [COUNT_W-1:0]   slot_scan_distance;
  logic                 slot_scan_due;

  logic [COUNT_W-1:0]   written_samples;
  logic [COUNT_W-1:0]   release_distance;
  logic                 release_ok_q;
  logic                 release_now;
  logic                 issuing_q;
  logic [SIZE_W-1:0]    remaining_q;
  logic                 part_pop;

  logic                 desc_valid_q;
  logic [PART_W-1:0]    desc_part_q;
  logic [COUNT_W-1:0]   far_start;

  logic                 beat_clk;
  logic                 earliest_clk;
  logic                 desc_clk;
  logic                 head_clk;

  // input register
  // port_enable falls with the reset pin and without a clock, so it gates the
  // port alone. Inside, a part offered at the edge at which the pin falls may
  // still be taken; the reset clears it at the next edge
  assign s_desc_tready = ready_q & port_enable;
  assign take = s_desc_tvalid & ready_q;

  taa_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= s_desc_tdata;
    beat_last_q <= s_desc_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= take;
    end
  end

  assign beat_start = beat_q[COUNT_W-1:0];

  // space reserved at the handshake
  // ready is registered and the input register delays each part by a cycle, so
  // space is counted from the handshake until the part leaves the queue
  assign parts_kept = parts_held_q - (PART_AW + 1)'(part_pop);
  assign parts_grown = parts_kept + 1'b1;
  assign slots_kept = slots_held_q - (SLOT_AW + 1)'(release_now);
  assign slots_grown = slots_kept + 1'b1;

  assign room_idle = (parts_kept < (PART_AW + 1)'(DESC_PARTS)) & (slots_kept < (SLOT_AW + 1)'(DESC_SLOTS));
  assign room_part = (parts_grown < (PART_AW + 1)'(DESC_PARTS)) & (slots_kept < (SLOT_AW + 1)'(DESC_SLOTS));
  assign room_last = (parts_grown < (PART_AW + 1)'(DESC_PARTS)) & (slots_grown < (SLOT_AW + 1)'(DESC_SLOTS));

  always_comb begin
    ready_next = room_idle;
    if (take) begin
      ready_next = s_desc_tlast ? room_last : room_part;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      parts_held_q <= '0;
      slots_held_q <= '0;
    end else begin
      ready_q <= ready_next;
      parts_held_q <= take ? parts_grown : parts_kept;
      slots_held_q <= (take && s_desc_tlast) ? slots_grown : slots_kept;
    end
  end

  // part fifo
  for (genvar entry = 0; entry < DESC_PARTS; entry++) begin : g_part
    logic part_clk;
    logic [PART_W-1:0] part_q;

    assign part_load[entry] = beat_valid_q & (part_write_q == PART_AW'(entry));

    taa_clock_gate u_gate (
      .clk        (clk),
      .enable     (part_load[entry]),
      .test_enable(scan_en),
      .gated_clk  (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_q <= beat_q;
    end

    always_ff @(posedge clk) begin
      if (part_load[entry]) begin
        part_past_q[entry] <= beat_past;
      end else if (part_scan_past && part_scan_q == PART_AW'(entry)) begin
        part_past_q[entry] <= 1'b1;
      end
    end

    assign part_entry[entry] = part_q;
  end

  // parts far behind the pointer
  // A part may wait behind older descriptors for up to 2^31 samples, and its
  // start would then wrap to one ahead of the pointer. A part that lies at
  // least 2^30 samples behind is marked when it is taken, and the waiting
  // parts are checked in turn, one per cycle, on the upper half of the start
  // alone. That check marks a part only between 2^30 and 1.5 * 2^30 samples
  // behind, so the rounding of the lower half can neither mark a part that is
  // less than 2^30 behind nor one that lies ahead.
  assign beat_past = beat_distance[COUNT_W-1:COUNT_W-2] == 2'b10
                   || beat_distance == {2'b11, (COUNT_W - 2)'(0)};
  assign part_scan_high = part_entry[part_scan_q][COUNT_W-1:16];
  assign part_scan_gap = part_scan_high - written_samples[COUNT_W-1:16];
  assign part_scan_past = part_scan_gap[15:13] == 3'b101;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_scan_q <= '0;
    end else begin
      part_scan_q <= part_scan_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_write_q <= '0;
    end else begin
      part_write_q <= part_write_q + PART_AW'(beat_valid_q);
    end
  end

  // the head is one-hot to keep the select fanout of the part mux low
  taa_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (part_pop | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      part_head_q <= DESC_PARTS'(1);
    end else begin
      part_head_q <= {part_head_q[DESC_PARTS-2:0], part_head_q[DESC_PARTS-1]};
    end
  end

  always_comb begin
    head_part = '0;
    for (int entry = 0; entry < DESC_PARTS; entry++) begin
      head_part = head_part | ({PART_W{part_head_q[entry]}} & part_entry[entry]);
    end
  end

  // earliest start of the descriptor being received
  // Every legal start lies within 2^31 samples of the write pointer, so each
  // start is taken as its signed 32-bit distance from the pointer and the
  // earliest is the one with the smaller distance. Two parts may lie 2^32 - 1
  // samples apart, so the difference of the starts alone decides only where
  // the two distances have the same sign.
  assign beat_distance = beat_start - written_samples;
  assign earliest_distance = earliest_q - written_samples;
  assign earliest_gap = beat_start - earliest_q;
  assign beat_earlier = (beat_distance[COUNT_W-1] != earliest_distance[COUNT_W-1])
                      ? beat_distance[COUNT_W-1] : earliest_gap[COUNT_W-1];

  // A descriptor is due once one of its starts has come within RELEASE_LEAD
  // samples of the pointer, and stays due however long it then waits. The
  // earliest start is checked every cycle while its packet is received, so
  // it is marked before its distance can wrap.
  assign beat_due = beat_distance[COUNT_W-1]
                  | (beat_distance[COUNT_W-2:0] <= (COUNT_W - 1)'(RELEASE_LEAD));
  assign earliest_due = earliest_due_q
                      | earliest_distance[COUNT_W-1]
                      | (earliest_distance[COUNT_W-2:0] <= (COUNT_W - 1)'(RELEASE_LEAD));

  taa_clock_gate u_earliest_gate (
    .clk        (clk),
    .enable     (beat_valid_q),
    .test_enable(scan_en),
    .gated_clk  (earliest_clk)
  );

  always_ff @(posedge earliest_clk) begin
    if (first_q || beat_earlier) begin
      earliest_q <= beat_start;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      earliest_due_q <= beat_due | (!first_q & earliest_due);
    end else begin
      earliest_due_q <= earliest_due;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b1;
      size_q <= '0;
      close_q <= 1'b0;
    end else begin
      close_q <= beat_valid_q & beat_last_q;
      if (beat_valid_q) begin
        first_q <= beat_last_q;
        size_q <= first_q ? '0 : size_q + 1'b1;
      end
    end
  end

  // descriptor fifo
  // the slot is written a cycle after the last part, from the finished earliest
  // start
  for (genvar entry = 0; entry < DESC_SLOTS; entry++) begin : g_slot
    logic slot_clk;
    logic [COUNT_W-1:0] earliest_held_q;
    logic [SIZE_W-1:0] size_held_q;

    assign slot_load[entry] = close_q & (slot_write_q == SLOT_AW'(entry));

    taa_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_load[entry]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      earliest_held_q <= earliest_q;
      size_held_q <= size_q;
    end

    always_ff @(posedge clk) begin
      if (slot_load[entry]) begin
        slot_due_q[entry] <= earliest_due;
      end else if (slot_scan_due && slot_scan_q == SLOT_AW'(entry)) begin
        slot_due_q[entry] <= 1'b1;
      end
    end

    assign slot_earliest[entry] = earliest_held_q;
    assign slot_size[entry] = size_held_q;
  end

  // waiting descriptors checked in turn, one per cycle
  assign slot_scan_distance = slot_earliest[slot_scan_q] - written_samples;
  assign slot_scan_due = slot_scan_distance[COUNT_W-1]
                       | (slot_scan_distance[COUNT_W-2:0] <= (COUNT_W - 1)'(RELEASE_LEAD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_scan_q <= '0;
    end else begin
      slot_scan_q <= slot_scan_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write_q <= '0;
      slot_read_q <= '0;
      slot_fill_q <= '0;
    end else begin
      slot_write_q <= slot_write_q + SLOT_AW'(close_q);
      slot_read_q <= slot_read_q + SLOT_AW'(release_now);
      if (close_q && !release_now) begin
        slot_fill_q <= slot_fill_q + 1'b1;
      end else if (release_now && !close_q) begin
        slot_fill_q <= slot_fill_q - 1'b1;
      end
    end
  end

  // release
  // The head is released once it is due or its earliest start lies at most
  // RELEASE_LEAD samples ahead of the write pointer. The signed 32-bit
  // distance of the start from the pointer is compared with the constant, so
  // no sum can overflow, and the due mark covers a start whose distance has
  // wrapped while it waited. The compare result is registered and dropped for
  // one cycle whenever the head slot changes.
  assign written_samples = {wptr_count, 1'b0};
  assign release_distance = slot_earliest[slot_read_q] - written_samples;
  assign release_now = release_ok_q & !issuing_q;
  assign part_pop = release_now | issuing_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_ok_q <= 1'b0;
      issuing_q <= 1'b0;
      remaining_q <= '0;
    end else begin
      release_ok_q <= (slot_fill_q != '0) & !release_now
                    & (slot_due_q[slot_read_q]
                       | release_distance[COUNT_W-1]
                       | (release_distance[COUNT_W-2:0] <= (COUNT_W - 1)'(RELEASE_LEAD)));
      if (release_now) begin
        issuing_q <= slot_size[slot_read_q] != '0;
        remaining_q <= slot_size[slot_read_q];
      end else if (issuing_q) begin
        issuing_q <= remaining_q != SIZE_W'(1);
        remaining_q <= remaining_q - 1'b1;
      end
    end
  end

  // parts out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= part_pop;
    end
  end

  taa_clock_gate u_desc_gate (
    .clk        (clk),
    .enable     (part_pop),
    .test_enable(scan_en),
    .gated_clk  (desc_clk)
  );

  // A marked part leaves with a start 7 * 2^28 samples behind the pointer,
  // which the reader takes as past the overrun limit. The three low bits are
  // kept, so the zero window has the odd flag and tile of the original start.
  assign head_past = |(part_head_q & part_past_q);
  assign far_start = {written_samples[COUNT_W-1:28] - 4'd7, written_samples[27:3], head_part[2:0]};

  always_ff @(posedge desc_clk) begin
    desc_part_q <= head_past ? {head_part[PART_W-1:COUNT_W], far_start} : head_part;
  end

  assign desc_valid = desc_valid_q;
  assign desc_group = desc_part_q[PART_W-1:COUNT_W];
  assign desc_start = desc_part_q[COUNT_W-1:0];

endmodule
