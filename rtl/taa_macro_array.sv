module taa_macro_array
  import taa_pkg::*;
(
  input  logic                           clk,

  input  logic                           write_grant,
  input  logic [INDEX_W-1:0]             write_index,
  input  logic [WORD_W-1:0]              write_data,
  input  logic [NUM_READERS-1:0]         read_pick,
  input  logic [INDEX_W*NUM_READERS-1:0] read_index,

  output logic [WORD_W-1:0]              read_data
);

  localparam int MACRO_W = $clog2(MACROS_PER_TILE);
  localparam int ROW_W = INDEX_W - MACRO_W;

  logic [MACROS_PER_TILE-1:0] write_macro;
  logic [MACROS_PER_TILE-1:0] read_macro [NUM_READERS];
  logic [ROW_W-1:0]           read_row;
  logic [MACROS_PER_TILE-1:0] read_enable;
  logic [ROW_W-1:0]           address;
  logic [MACROS_PER_TILE-1:0] chip_enable;
  logic [MACROS_PER_TILE-1:0] read_macro_q;
  logic [WORD_W-1:0]          macro_data [MACROS_PER_TILE];

  // macro decode of every head, beside the arbitration
  always_comb begin
    for (int macro = 0; macro < MACROS_PER_TILE; macro++) begin
      write_macro[macro] = write_index[ROW_W +: MACRO_W] == MACRO_W'(macro);
      for (int reader = 0; reader < NUM_READERS; reader++) begin
        read_macro[reader][macro] = read_index[INDEX_W*reader + ROW_W +: MACRO_W] == MACRO_W'(macro);
      end
    end
  end

  // The reader pick is not gated by the write. The write takes over in the last gate
  // instead, which keeps that gate off the longer reader path.
  always_comb begin
    read_row = '0;
    read_enable = '0;
    for (int reader = 0; reader < NUM_READERS; reader++) begin
      read_row = read_row | ({ROW_W{read_pick[reader]}} & read_index[INDEX_W*reader +: ROW_W]);
      read_enable = read_enable | ({MACROS_PER_TILE{read_pick[reader]}} & read_macro[reader]);
    end
  end

  assign address = write_grant ? write_index[ROW_W-1:0] : read_row;
  assign chip_enable = write_grant ? write_macro : read_enable;

  // macros
  taa_sram u_macro0 (
    .clk         (clk),
    .chip_enable (chip_enable[0]),
    .write_enable(write_grant),
    .address     (address),
    .write_data  (write_data),
    .read_data   (macro_data[0])
  );

  taa_sram u_macro1 (
    .clk         (clk),
    .chip_enable (chip_enable[1]),
    .write_enable(write_grant),
    .address     (address),
    .write_data  (write_data),
    .read_data   (macro_data[1])
  );

  taa_sram u_macro2 (
    .clk         (clk),
    .chip_enable (chip_enable[2]),
    .write_enable(write_grant),
    .address     (address),
    .write_data  (write_data),
    .read_data   (macro_data[2])
  );

  taa_sram u_macro3 (
    .clk         (clk),
    .chip_enable (chip_enable[3]),
    .write_enable(write_grant),
    .address     (address),
    .write_data  (write_data),
    .read_data   (macro_data[3])
  );

  taa_sram u_macro4 (
    .clk         (clk),
    .chip_enable (chip_enable[4]),
    .write_enable(write_grant),
    .address     (address),
    .write_data  (write_data),
    .read_data   (macro_data[4])
  );

  taa_sram u_macro5 (
    .clk         (clk),
    .chip_enable (chip_enable[5]),
    .write_enable(write_grant),
    .address     (address),
    .write_data  (write_data),
    .read_data   (macro_data[5])
  );

  taa_sram u_macro6 (
    .clk         (clk),
    .chip_enable (chip_enable[6]),
    .write_enable(write_grant),
    .address     (address),
    .write_data  (write_data),
    .read_data   (macro_data[6])
  );

  taa_sram u_macro7 (
    .clk         (clk),
    .chip_enable (chip_enable[7]),
    .write_enable(write_grant),
    .address     (address),
    .write_data  (write_data),
    .read_data   (macro_data[7])
  );

  // read data of the macro enabled in the previous cycle
  always_ff @(posedge clk) begin
    read_macro_q <= chip_enable;
  end

  always_comb begin
    read_data = '0;
    for (int macro = 0; macro < MACROS_PER_TILE; macro++) begin
      read_data = read_data | ({WORD_W{read_macro_q[macro]}} & macro_data[macro]);
    end
  end

endmodule
