module hcl_sram_2p #(
  parameter bit PORT_BIST = 1'b0
) (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  // collar for the BIST through the functional ports
  logic        port_a_enable;
  logic [7:0]  port_a_addr;
  logic [31:0] port_a_data;
  logic        port_b_enable;
  logic [7:0]  port_b_addr;

  assign port_a_enable = bist_mode ? bist_wen : write_enable;
  assign port_a_addr = bist_mode ? bist_addr : write_addr;
  assign port_a_data = bist_mode ? bist_wdata : write_data;
  assign port_b_enable = bist_mode ? bist_ren : read_enable;
  assign port_b_addr = bist_mode ? bist_addr : read_addr;

  // With PORT_BIST set, the pins that carry no signal are tied to the value of their neighbours on the pin edge:
  // ones among the data pins and zeros among the address and control pins. The BIST clocks are tied low, since
  // the macro takes them only while its BIST enables are high.
  localparam logic [31:0] DATA_TIE = PORT_BIST ? 32'hffffffff : 32'h00000000;

  logic [31:0] port_a_unused;

  // port A writes, port B reads; the delay selects stay high as the datasheet asks
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(PORT_BIST ? port_a_enable : write_enable),
    .A_WEN(PORT_BIST ? port_a_enable : write_enable),
    .A_REN(1'b0),
    .A_ADDR(PORT_BIST ? port_a_addr : write_addr),
    .A_DIN(PORT_BIST ? port_a_data : write_data),
    .A_DLY(1'b1),
    .A_DOUT(port_a_unused),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(PORT_BIST ? 1'b0 : clk),
    .A_BIST_EN(PORT_BIST ? 1'b0 : bist_mode),
    .A_BIST_MEN(PORT_BIST ? 1'b0 : bist_men),
    .A_BIST_WEN(PORT_BIST ? 1'b0 : bist_wen),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(PORT_BIST ? 8'h00 : bist_addr),
    .A_BIST_DIN(PORT_BIST ? DATA_TIE : bist_wdata),
    .A_BIST_BM(32'hffffffff),
    .B_CLK(clk),
    .B_MEN(PORT_BIST ? port_b_enable : read_enable),
    .B_WEN(1'b0),
    .B_REN(PORT_BIST ? port_b_enable : read_enable),
    .B_ADDR(PORT_BIST ? port_b_addr : read_addr),
    .B_DIN(DATA_TIE),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM(DATA_TIE),
    .B_BIST_CLK(PORT_BIST ? 1'b0 : clk),
    .B_BIST_EN(PORT_BIST ? 1'b0 : bist_mode),
    .B_BIST_MEN(PORT_BIST ? 1'b0 : bist_men),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(PORT_BIST ? 1'b0 : bist_ren),
    .B_BIST_ADDR(PORT_BIST ? 8'h00 : bist_addr),
    .B_BIST_DIN(DATA_TIE),
    .B_BIST_BM(DATA_TIE)
  );

endmodule
