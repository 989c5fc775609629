module taa_bank_arbiter
  import taa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   write_valid,
  input  logic [NUM_READERS-1:0] read_valid,

  output logic                   write_grant,
  output logic [NUM_READERS-1:0] read_pick,
  output logic [NUM_READERS-1:0] read_grant,

  output logic                   write_done,
  output logic [NUM_READERS-1:0] read_issued
);

  logic [NUM_READERS-1:0] after_last_q;
  logic [NUM_READERS-1:0] masked;
  logic [NUM_READERS-1:0] first_masked;
  logic [NUM_READERS-1:0] first_any;
  logic                   seen_masked;
  logic                   seen_any;
  logic [NUM_READERS-1:0] later;
  logic                   seen_grant;
  logic                   write_done_q;
  logic [NUM_READERS-1:0] read_issued_q;

  // the write queue head wins
  assign write_grant = write_valid;

  // round robin among readers, starting after the last one granted
  assign masked = read_valid & after_last_q;

  always_comb begin
    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (int reader = 0; reader < NUM_READERS; reader++) begin
      first_masked[reader] = masked[reader] & !seen_masked;
      first_any[reader] = read_valid[reader] & !seen_any;
      seen_masked = seen_masked | masked[reader];
      seen_any = seen_any | read_valid[reader];
    end
  end

  assign read_pick = (|masked) ? first_masked : first_any;
  assign read_grant = read_pick & {NUM_READERS{!write_valid}};

  // readers above the one granted now come first next time
  always_comb begin
    seen_grant = 1'b0;
    for (int reader = 0; reader < NUM_READERS; reader++) begin
      later[reader] = seen_grant;
      seen_grant = seen_grant | read_grant[reader];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last_q <= '1;
    end else if (|read_grant) begin
      after_last_q <= later;
    end
  end

  // registered grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done_q <= 1'b0;
      read_issued_q <= '0;
    end else begin
      write_done_q <= write_grant;
      read_issued_q <= read_grant;
    end
  end

  assign write_done = write_done_q;
  assign read_issued = read_issued_q;

endmodule
