module hcl_sram_2p (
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

  logic [31:0] port_a_unused;

  // port A writes, port B reads; the delay selects stay high as the datasheet asks
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(port_a_unused),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_mode),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_wdata),
    .A_BIST_BM(32'hffffffff),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_addr),
    .B_DIN(32'h00000000),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM(32'h00000000),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_mode),
    .B_BIST_MEN(bist_men),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(32'h00000000),
    .B_BIST_BM(32'h00000000)
  );

endmodule
