module duisburg_taa(clk, rst_n, reg_clk, reg_rst_n, scan_en, scan_mode, s_axil_arvalid, s_axil_arready, s_axil_rdata, figure, group_tvalid, m_group_tvalid);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input reg_clk;
  wire reg_clk;
  input reg_rst_n;
  wire reg_rst_n;
  input scan_en;
  wire scan_en;
  input scan_mode;
  wire scan_mode;
  input s_axil_arvalid;
  wire s_axil_arvalid;
  output s_axil_arready;
  wire s_axil_arready;
  output [1:0] s_axil_rdata;
  wire [1:0] s_axil_rdata;
  input [1:0] figure;
  wire [1:0] figure;
  input group_tvalid;
  wire group_tvalid;
  output m_group_tvalid;
  wire m_group_tvalid;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire core_sync_n;
  wire register_sync_n;
  wire top_rst_n;
  wire register_rst_n;
  wire \u_core_sync.stage1 ;
  wire \u_register_sync.stage1 ;
  wire \u_reg_block.core_active ;
  wire \u_reg_block.arready_q ;
  wire \u_reg_block.read_take ;
  wire \u_reg_block.read_clk ;
  wire [1:0] \u_reg_block.read_value ;

  TIEHIx1_ASAP7_75t_R _14_ (
    .H(_00_)
  );
  INVx1_ASAP7_75t_R _15_ (
    .A(scan_mode),
    .Y(_01_)
  );

  DFFASRHQNx1_ASAP7_75t_L \u_core_sync.stage1$_DFF_PN0_  (
    .CLK(clk),
    .D(_00_),
    .QN(_02_),
    .RESETN(rst_n),
    .SETN(_00_)
  );
  INVx1_ASAP7_75t_R _16_ (
    .A(_02_),
    .Y(\u_core_sync.stage1 )
  );
  DFFASRHQNx1_ASAP7_75t_L \u_core_sync.stage2$_DFF_PN0_  (
    .CLK(clk),
    .D(\u_core_sync.stage1 ),
    .QN(_03_),
    .RESETN(rst_n),
    .SETN(_00_)
  );
  NAND2x1_ASAP7_75t_R _17_ (
    .A(_01_),
    .B(_03_),
    .Y(_04_)
  );
  OA21x2_ASAP7_75t_R _18_ (
    .A1(rst_n),
    .A2(_01_),
    .B(_04_),
    .Y(core_sync_n)
  );

  DFFASRHQNx1_ASAP7_75t_L \u_register_sync.stage1$_DFF_PN0_  (
    .CLK(reg_clk),
    .D(_00_),
    .QN(_05_),
    .RESETN(reg_rst_n),
    .SETN(_00_)
  );
  INVx1_ASAP7_75t_R _19_ (
    .A(_05_),
    .Y(\u_register_sync.stage1 )
  );
  DFFASRHQNx1_ASAP7_75t_L \u_register_sync.stage2$_DFF_PN0_  (
    .CLK(reg_clk),
    .D(\u_register_sync.stage1 ),
    .QN(_06_),
    .RESETN(reg_rst_n),
    .SETN(_00_)
  );
  NAND2x1_ASAP7_75t_R _20_ (
    .A(_01_),
    .B(_06_),
    .Y(_07_)
  );
  OA21x2_ASAP7_75t_R _21_ (
    .A1(reg_rst_n),
    .A2(_01_),
    .B(_07_),
    .Y(register_sync_n)
  );

  DFFHQNx1_ASAP7_75t_L \u_reset_station.top_rst_n$_DFF_P_  (
    .CLK(clk),
    .D(core_sync_n),
    .QN(_08_)
  );
  INVx1_ASAP7_75t_R _22_ (
    .A(_08_),
    .Y(top_rst_n)
  );
  DFFHQNx1_ASAP7_75t_L \u_reset_station.register_rst_n$_DFF_P_  (
    .CLK(reg_clk),
    .D(register_sync_n),
    .QN(_09_)
  );
  INVx1_ASAP7_75t_R _23_ (
    .A(_09_),
    .Y(register_rst_n)
  );

  assign \u_reg_block.core_active  = core_sync_n;
  DFFHQNx1_ASAP7_75t_L \u_reg_block.arready_q$_DFF_P_  (
    .CLK(reg_clk),
    .D(register_rst_n),
    .QN(_10_)
  );
  INVx1_ASAP7_75t_R _24_ (
    .A(_10_),
    .Y(\u_reg_block.arready_q )
  );
  AND2x2_ASAP7_75t_R _25_ (
    .A(\u_reg_block.arready_q ),
    .B(register_sync_n),
    .Y(s_axil_arready)
  );
  AND2x2_ASAP7_75t_R _26_ (
    .A(s_axil_arvalid),
    .B(\u_reg_block.arready_q ),
    .Y(\u_reg_block.read_take )
  );
  ICGx1_ASAP7_75t_R \u_reg_block.u_read_gate.u_icg  (
    .CLK(reg_clk),
    .ENA(\u_reg_block.read_take ),
    .SE(scan_en),
    .GCLK(\u_reg_block.read_clk )
  );
  AND2x2_ASAP7_75t_R _27_ (
    .A(figure[0]),
    .B(\u_reg_block.core_active ),
    .Y(\u_reg_block.read_value [0])
  );
  AND2x2_ASAP7_75t_R _28_ (
    .A(figure[1]),
    .B(top_rst_n),
    .Y(\u_reg_block.read_value [1])
  );
  DFFHQNx1_ASAP7_75t_L \u_reg_block.rdata_q[0]$_DFF_P_  (
    .CLK(\u_reg_block.read_clk ),
    .D(\u_reg_block.read_value [0]),
    .QN(_11_)
  );
  DFFHQNx1_ASAP7_75t_L \u_reg_block.rdata_q[1]$_DFF_P_  (
    .CLK(\u_reg_block.read_clk ),
    .D(\u_reg_block.read_value [1]),
    .QN(_12_)
  );
  INVx1_ASAP7_75t_R _29_ (
    .A(_11_),
    .Y(s_axil_rdata[0])
  );
  INVx1_ASAP7_75t_R _30_ (
    .A(_12_),
    .Y(s_axil_rdata[1])
  );

  AND2x2_ASAP7_75t_R _31_ (
    .A(group_tvalid),
    .B(core_sync_n),
    .Y(m_group_tvalid)
  );
endmodule
