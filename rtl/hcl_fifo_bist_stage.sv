module hcl_fifo_bist_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_mode,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_wdata,
  output logic [63:0] read_word,

  output logic        stage_mode,
  output logic        stage_wen,
  output logic        stage_ren,
  output logic [7:0]  stage_addr,
  output logic [31:0] stage_wdata,
  input  logic [63:0] stage_read_word
);

  // the data word repeats one pair of bits, widened here
  logic [1:0] wdata_pair;

  assign stage_wdata = {16{wdata_pair}};

  // broadcast toward the FIFO SRAMs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_mode <= 1'b0;
      stage_wen <= 1'b0;
      stage_ren <= 1'b0;
      stage_addr <= '0;
      wdata_pair <= '0;
    end else begin
      stage_mode <= bist_mode;
      stage_wen <= bist_wen;
      stage_ren <= bist_ren;
      stage_addr <= bist_addr;
      wdata_pair <= bist_wdata;
    end
  end

  // read word back to the compare, without reset like the FIFO's own read register
  always_ff @(posedge clk) begin
    read_word <= stage_read_word;
  end

endmodule
