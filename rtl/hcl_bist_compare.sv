module hcl_bist_compare (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_hold,
  input  logic             bist_check,
  input  logic [31:0]      bist_expect,
  input  logic [3:0][31:0] read_data,
  output logic [3:0]       bist_fail
);

  logic hold_seen;
  logic start;

  assign start = bist_hold && !hold_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_seen <= 1'b0;
      bist_fail <= '0;
    end else begin
      hold_seen <= bist_hold;
      for (int region = 0; region < 4; region++) begin
        if (start) begin
          bist_fail[region] <= 1'b0;
        end else if (bist_check && read_data[region] != bist_expect) begin
          bist_fail[region] <= 1'b1;
        end
      end
    end
  end

endmodule
