module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 1024
);

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string pattern_file;

  scan_dut u_dut (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // shift clock, 100 MHz
  always #5 clk = !clk;

  // scan_out is read 1 ns after scan_in changes, so a chain of n flops shows bit t at cycle t + n
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $fatal(1, "SCAN FAIL no +pattern file");
    end
    $readmemb(pattern_file, pattern);
    $display("SCAN START chains=%0d cycles=%0d", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #1;
      $display("CAPTURE %b", scan_out);
      @(negedge clk);
    end
    $display("SCAN END");
    $finish;
  end

endmodule
