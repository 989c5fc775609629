module taa_reg_block
  import taa_pkg::*;
(
  input  logic                              reg_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              port_enable,
  input  logic                              core_active,

  input  logic [11:0]                       s_axil_awaddr,
  input  logic                              s_axil_awvalid,
  output logic                              s_axil_awready,
  input  logic [31:0]                       s_axil_wdata,
  input  logic [3:0]                        s_axil_wstrb,
  input  logic                              s_axil_wvalid,
  output logic                              s_axil_wready,
  output logic [1:0]                        s_axil_bresp,
  output logic                              s_axil_bvalid,
  input  logic                              s_axil_bready,
  input  logic [11:0]                       s_axil_araddr,
  input  logic                              s_axil_arvalid,
  output logic                              s_axil_arready,
  output logic [31:0]                       s_axil_rdata,
  output logic [1:0]                        s_axil_rresp,
  output logic                              s_axil_rvalid,
  input  logic                              s_axil_rready,

  output logic [NUM_READERS-1:0]            group_enable,
  output logic [NUM_TILES-1:0]              wait_clear,
  input  logic [COUNT_W-1:0]                sample_count,
  input  logic [WCOUNT_W-1:0]               write_pointer,
  input  logic [NUM_TILES*WAIT_W-1:0]       wait_max,
  input  logic [NUM_READERS*OVERRUN_W-1:0]  overrun_count
);

  localparam logic [31:0] BLOCK_ID = 32'h7AA0_0100;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_GROUP_ENABLE = 10'h001;
  localparam logic [9:0] ADDR_WAIT_CLEAR = 10'h002;
  localparam logic [9:0] ADDR_SAMPLE_COUNT = 10'h003;
  localparam logic [9:0] ADDR_WRITE_POINTER = 10'h004;
  localparam logic [7:0] ADDR_BANK_WAIT_MAX = 8'h02;
  localparam logic [6:0] ADDR_OVERRUN_COUNT = 7'h02;

  logic                   write_ready_q;
  logic                   write_take;
  logic [9:0]             write_word;
  logic                   write_wait_max;
  logic                   write_overrun_count;
  logic                   write_mapped;
  logic                   bvalid_q;
  logic [1:0]             bresp_q;
  logic                   group_enable_load;
  logic [NUM_READERS-1:0] group_enable_q;
  logic [NUM_TILES-1:0]   wait_clear_q;

  logic                   arready_q;
  logic                   read_take;
  logic [9:0]             read_word;
  logic                   read_wait_max;
  logic                   read_overrun_count;
  logic [1:0]             read_tile;
  logic [2:0]             read_group;
  logic [31:0]            read_value;
  logic                   read_mapped;
  logic                   rvalid_q;
  logic [1:0]             rresp_q;
  logic [31:0]            rdata_q;

  logic [COUNT_W-1:0]     sample_count_q;
  logic [WCOUNT_W-1:0]    write_pointer_q;
  logic [WAIT_W-1:0]      wait_max_held [NUM_TILES];
  logic [OVERRUN_W-1:0]   overrun_count_held [NUM_READERS];

  logic                   group_clk;
  logic                   read_clk;

  // write channel
  // ready rises in the cycle after both aw and w are valid, so the two are
  // taken together and no port sees a combinational path from valid to ready
  assign s_axil_awready = write_ready_q & port_enable;
  assign s_axil_wready = write_ready_q & port_enable;
  // port_enable falls with the reset pin and without a clock, so it gates the
  // ports alone and no register reads it. A handshake inside at the edge at
  // which the pin falls is cleared by the reset at the next edge, and the
  // outputs to the core are held at their reset values meanwhile
  assign write_take = s_axil_awvalid & s_axil_wvalid & write_ready_q;
  assign write_word = s_axil_awaddr[11:2];
  assign write_wait_max = write_word[9:2] == ADDR_BANK_WAIT_MAX;
  assign write_overrun_count = write_word[9:3] == ADDR_OVERRUN_COUNT;

  always_comb begin
    write_mapped = 1'b0;
    if (write_word == ADDR_ID || write_word == ADDR_GROUP_ENABLE || write_word == ADDR_WAIT_CLEAR) begin
      write_mapped = 1'b1;
    end else if (write_word == ADDR_SAMPLE_COUNT || write_word == ADDR_WRITE_POINTER) begin
      write_mapped = 1'b1;
    end else if (write_wait_max || write_overrun_count) begin
      write_mapped = 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      write_ready_q <= !write_ready_q & !bvalid_q & s_axil_awvalid & s_axil_wvalid;
      if (write_take) begin
        bvalid_q <= 1'b1;
        bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axil_bready && bvalid_q) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign s_axil_bvalid = bvalid_q & port_enable;
  assign s_axil_bresp = bresp_q;

  // group enable
  assign group_enable_load = (write_take & (write_word == ADDR_GROUP_ENABLE) & s_axil_wstrb[0]) | !rst_n;

  taa_clock_gate u_group_gate (
    .clk        (reg_clk),
    .enable     (group_enable_load),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      group_enable_q <= '1;
    end else begin
      group_enable_q <= s_axil_wdata[NUM_READERS-1:0];
    end
  end

  assign group_enable = group_enable_q | {NUM_READERS{!rst_n}};

  // wait monitor clear, one reg_clk cycle
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      wait_clear_q <= '0;
    end else if (write_take && write_word == ADDR_WAIT_CLEAR && s_axil_wstrb[0]) begin
      wait_clear_q <= s_axil_wdata[NUM_TILES-1:0];
    end else begin
      wait_clear_q <= '0;
    end
  end

  assign wait_clear = wait_clear_q & {NUM_TILES{rst_n}};

  // core figures
  always_ff @(posedge reg_clk) begin
    sample_count_q <= sample_count;
    write_pointer_q <= write_pointer;
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_wait
    logic [WAIT_W-1:0] wait_max_q;

    always_ff @(posedge reg_clk) begin
      wait_max_q <= wait_max[tile*WAIT_W +: WAIT_W];
    end

    assign wait_max_held[tile] = wait_max_q;
  end

  for (genvar group = 0; group < NUM_READERS; group++) begin : g_overrun
    logic [OVERRUN_W-1:0] overrun_count_q;

    always_ff @(posedge reg_clk) begin
      overrun_count_q <= overrun_count[group*OVERRUN_W +: OVERRUN_W];
    end

    assign overrun_count_held[group] = overrun_count_q;
  end

  // read channel
  // the register is sampled at the address handshake, so a write taken in the
  // same cycle is not yet visible. Core figures read zero while core_active,
  // a clk register of the reset station, is low
  assign s_axil_arready = arready_q & port_enable;
  assign read_take = s_axil_arvalid & arready_q;
  assign read_word = s_axil_araddr[11:2];
  assign read_wait_max = read_word[9:2] == ADDR_BANK_WAIT_MAX;
  assign read_overrun_count = read_word[9:3] == ADDR_OVERRUN_COUNT;
  assign read_tile = read_word[1:0];
  assign read_group = read_word[2:0];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_word == ADDR_ID) begin
      read_value = BLOCK_ID;
    end else if (read_word == ADDR_GROUP_ENABLE) begin
      read_value[NUM_READERS-1:0] = group_enable_q;
    end else if (read_word == ADDR_WAIT_CLEAR) begin
      read_value = '0;
    end else if (read_word == ADDR_SAMPLE_COUNT) begin
      read_value = core_active ? sample_count_q : '0;
    end else if (read_word == ADDR_WRITE_POINTER) begin
      read_value = core_active ? {write_pointer_q, 1'b0} : '0;
    end else if (read_wait_max) begin
      read_value[WAIT_W-1:0] = core_active ? wait_max_held[read_tile] : '0;
    end else if (read_overrun_count) begin
      read_value[OVERRUN_W-1:0] = core_active ? overrun_count_held[read_group] : '0;
    end else begin
      read_mapped = 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else if (read_take) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b1;
    end else if (rvalid_q && s_axil_rready) begin
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
    end else if (!rvalid_q) begin
      arready_q <= 1'b1;
    end
  end

  taa_clock_gate u_read_gate (
    .clk        (reg_clk),
    .enable     (read_take | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
      rresp_q <= RESP_OKAY;
    end else begin
      rdata_q <= read_value;
      rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign s_axil_rvalid = rvalid_q & port_enable;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = rresp_q;

endmodule
