module taa_return_arbiter
  import taa_pkg::*;
#(
  parameter int READER_W = $clog2(NUM_READERS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [NUM_READERS-1:0]        queue_valid,
  input  logic [WORD_W*NUM_READERS-1:0] queue_data,
  output logic [NUM_READERS-1:0]        queue_pop,

  input  logic [NUM_READERS-1:0]        landing_credit,

  output logic                          ret_valid,
  output logic [READER_W-1:0]           ret_reader,
  output logic [WORD_W-1:0]             ret_data
);

  localparam int CREDIT_W = $clog2(LANDING_DEPTH + 1);

  logic [NUM_READERS-1:0] credit_held;
  logic [NUM_READERS-1:0] ready;
  logic [NUM_READERS-1:0] after_last_q;
  logic [NUM_READERS-1:0] masked;
  logic [NUM_READERS-1:0] first_masked;
  logic [NUM_READERS-1:0] first_any;
  logic                   seen_masked;
  logic                   seen_any;
  logic [NUM_READERS-1:0] later;
  logic                   seen_select;
  logic [NUM_READERS-1:0] select;
  logic                   send;
  logic [READER_W-1:0]    select_reader;
  logic [WORD_W-1:0]      select_data;
  logic                   bus_clk;
  logic                   ret_valid_q;
  logic [READER_W-1:0]    ret_reader_q;
  logic [WORD_W-1:0]      ret_data_q;

  // landing credits per reader
  for (genvar reader = 0; reader < NUM_READERS; reader++) begin : g_credit
    logic [CREDIT_W-1:0] credit_q;

    assign credit_held[reader] = credit_q != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= CREDIT_W'(LANDING_DEPTH);
      end else if (landing_credit[reader] && !select[reader]) begin
        credit_q <= credit_q + 1'b1;
      end else if (select[reader] && !landing_credit[reader]) begin
        credit_q <= credit_q - 1'b1;
      end
    end
  end

  // round robin among readers with a word and a credit
  assign ready = queue_valid & credit_held;
  assign masked = ready & after_last_q;

  always_comb begin
    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (int reader = 0; reader < NUM_READERS; reader++) begin
      first_masked[reader] = masked[reader] & !seen_masked;
      first_any[reader] = ready[reader] & !seen_any;
      seen_masked = seen_masked | masked[reader];
      seen_any = seen_any | ready[reader];
    end
  end

  assign select = (|masked) ? first_masked : first_any;
  assign send = |ready;
  assign queue_pop = select;

  always_comb begin
    seen_select = 1'b0;
    for (int reader = 0; reader < NUM_READERS; reader++) begin
      later[reader] = seen_select;
      seen_select = seen_select | select[reader];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last_q <= '1;
    end else if (send) begin
      after_last_q <= later;
    end
  end

  // second level of the return multiplexer
  always_comb begin
    select_reader = '0;
    select_data = '0;
    for (int reader = 0; reader < NUM_READERS; reader++) begin
      select_reader = select_reader | ({READER_W{select[reader]}} & READER_W'(reader));
      select_data = select_data | ({WORD_W{select[reader]}} & queue_data[WORD_W*reader +: WORD_W]);
    end
  end

  // return bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= send;
    end
  end

  taa_clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (send | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      ret_reader_q <= '0;
    end else begin
      ret_reader_q <= select_reader;
    end
  end

  always_ff @(posedge bus_clk) begin
    ret_data_q <= select_data;
  end

  assign ret_valid = ret_valid_q;
  assign ret_reader = ret_reader_q;
  assign ret_data = ret_data_q;

endmodule
