module taa_wait_monitor
  import taa_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             clear,

  input  logic [NUM_READERS:0]             grant,
  input  logic [STAMP_W*(NUM_READERS+1)-1:0] head_stamp,

  output logic [STAMP_W-1:0]               arrival_stamp,
  output logic [WAIT_W-1:0]                wait_max
);

  logic [STAMP_W-1:0] now_q;
  logic [STAMP_W-1:0] granted_stamp;
  logic [STAMP_W-1:0] granted_stamp_q;
  logic               granted_q;
  logic [WAIT_W-1:0]  wait_cycles;
  logic [WAIT_W-1:0]  wait_max_q;

  // cycle count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + 1'b1;
    end
  end

  // an entry written in this cycle can be granted in the next, which is its arrival
  assign arrival_stamp = now_q + 1'b1;

  // stamp of the grant
  always_comb begin
    granted_stamp = '0;
    for (int source = 0; source <= NUM_READERS; source++) begin
      granted_stamp = granted_stamp | ({STAMP_W{grant[source]}} & head_stamp[STAMP_W*source +: STAMP_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q <= 1'b0;
    end else begin
      granted_q <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    granted_stamp_q <= granted_stamp;
  end

  // The count is one cycle past the grant here, and adding ~stamp (-stamp - 1) takes that
  // cycle off. Waits stay far below 4096 cycles (64 at most), so the difference modulo
  // 2^12 is exact and never needs to saturate.
  assign wait_cycles = now_q + ~granted_stamp_q;

  // longest wait
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      wait_max_q <= '0;
    end else if (granted_q && wait_cycles > wait_max_q) begin
      wait_max_q <= wait_cycles;
    end
  end

  assign wait_max = wait_max_q;

endmodule
