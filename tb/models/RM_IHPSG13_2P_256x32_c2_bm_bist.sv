module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  wire [31:0] core_a_dout;
  wire [31:0] core_b_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (core_a_dout),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM),
    .B_CLK      (B_CLK),
    .B_MEN      (B_MEN),
    .B_WEN      (B_WEN),
    .B_REN      (B_REN),
    .B_ADDR     (B_ADDR),
    .B_DLY      (B_DLY),
    .B_DIN      (B_DIN),
    .B_DOUT     (core_b_dout),
    .B_BM       (B_BM),
    .B_BIST_CLK (B_BIST_CLK),
    .B_BIST_EN  (B_BIST_EN),
    .B_BIST_MEN (B_BIST_MEN),
    .B_BIST_WEN (B_BIST_WEN),
    .B_BIST_REN (B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN (B_BIST_DIN),
    .B_BIST_BM  (B_BIST_BM)
  );

  // stuck read data bit
  // +sram_fault=TEXT selects every instance whose path contains TEXT, and +sram_fault_bit=N the read data bit
  // held at one on both ports. The bit sticks from +sram_fault_from_ns on, else from time 0, so that one run can
  // test the BIST clean first and faulty afterwards. Without +sram_fault the model behaves as the kit's functional
  // model.
  reg [31:0] stuck_mask = 32'h0;
  string     fault_target = "";
  int        fault_bit = 0;
  int        fault_from_ns = 0;

  function automatic bit path_contains(string path, string text);
    for (int start = 0; start + text.len() <= path.len(); start++)
      if (path.substr(start, start + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  initial
    if ($value$plusargs("sram_fault=%s", fault_target) && fault_target.len() > 0
        && path_contains($sformatf("%m"), fault_target)) begin
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_from_ns=%d", fault_from_ns));
      if (fault_from_ns > 0)
        #(fault_from_ns * 1ns);
      stuck_mask = 32'h1 << fault_bit;
      $display("sram fault: read data bit %0d stuck at one in %m from %0d ns", fault_bit, fault_from_ns);
    end

  assign A_DOUT = core_a_dout | stuck_mask;
  assign B_DOUT = core_b_dout | stuck_mask;

endmodule
