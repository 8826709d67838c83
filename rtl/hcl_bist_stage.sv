module hcl_bist_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_hold,
  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_wdata,
  input  logic [1:0]  bist_expect,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        part_idle,
  output logic [3:0]  part_fail,

  output logic        stage_hold,
  output logic        stage_mode,
  output logic        stage_men,
  output logic        stage_wen,
  output logic        stage_ren,
  output logic [7:0]  stage_addr,
  output logic [31:0] stage_wdata,
  output logic [31:0] stage_expect,
  output logic        stage_check,
  output logic        stage_clear,
  input  logic        stage_idle,
  input  logic [3:0]  stage_fail
);

  // march data words repeat one pair of bits, so only the pair crosses the strip and is widened here
  logic [1:0] wdata_pair;
  logic [1:0] expect_pair;

  assign stage_wdata = {16{wdata_pair}};
  assign stage_expect = {16{expect_pair}};

  // broadcast toward the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_hold <= 1'b0;
      stage_mode <= 1'b0;
      stage_men <= 1'b0;
      stage_wen <= 1'b0;
      stage_ren <= 1'b0;
      stage_addr <= '0;
      wdata_pair <= '0;
      expect_pair <= '0;
      stage_check <= 1'b0;
      stage_clear <= 1'b0;
    end else begin
      stage_hold <= bist_hold;
      stage_mode <= bist_mode;
      stage_men <= bist_men;
      stage_wen <= bist_wen;
      stage_ren <= bist_ren;
      stage_addr <= bist_addr;
      wdata_pair <= bist_wdata;
      expect_pair <= bist_expect;
      stage_check <= bist_check;
      stage_clear <= bist_clear;
    end
  end

  // status back to the controller
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_idle <= 1'b0;
      part_fail <= '0;
    end else begin
      part_idle <= stage_idle;
      part_fail <= stage_fail;
    end
  end

endmodule
