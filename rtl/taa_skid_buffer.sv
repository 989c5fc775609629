module taa_skid_buffer
  import taa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [WORD_W-1:0] in_data,
  input  logic              in_last,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [WORD_W-1:0] out_data,
  output logic              out_last
);

  logic              out_valid_q;
  logic [WORD_W-1:0] out_data_q;
  logic              out_last_q;
  logic              skid_valid_q;
  logic [WORD_W-1:0] skid_data_q;
  logic              skid_last_q;
  logic              skid_clk;
  logic              out_open;
  logic              take_skid;
  logic              take_in;

  // out_ready comes late from the link and only drives the selects below.
  // The output register is therefore held by its select and not by a clock gate.
  assign out_open = out_ready | !out_valid_q;
  assign take_skid = out_open & skid_valid_q;
  assign take_in = out_open & !skid_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_open) begin
      out_valid_q <= skid_valid_q | in_valid;
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_q | in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data_q <= ({WORD_W{take_skid}} & skid_data_q) | ({WORD_W{take_in}} & in_data) | ({WORD_W{!out_open}} & out_data_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last_q <= 1'b0;
    end else begin
      out_last_q <= (take_skid & skid_last_q) | (take_in & in_valid & in_last) | (!out_open & out_last_q);
    end
  end

  // skid entry, loaded with every offered beat while it is empty
  taa_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (in_valid && !skid_valid_q),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
    skid_last_q <= in_last;
  end

  assign in_ready = !skid_valid_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_last = out_last_q;

endmodule
