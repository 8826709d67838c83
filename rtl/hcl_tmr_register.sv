module hcl_tmr_register #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             write,
  input  logic [2:0]       write_mask,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value,
  output logic             corrected
);

  logic [WIDTH-1:0] copy [3];
  logic [2:0]       differs;

  assign value = (copy[0] & copy[1]) | (copy[0] & copy[2]) | (copy[1] & copy[2]);

  // a copy being written in this cycle is not scrubbed
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      differs[index] = (copy[index] != value) && !(write && write_mask[index]);
    end
  end

  assign corrected = |differs;

  for (genvar index = 0; index < 3; index++) begin : g_copy
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        copy[index] <= RESET_VALUE;
      end else if (write && write_mask[index]) begin
        copy[index] <= write_data;
      end else if (differs[index]) begin
        copy[index] <= value;
      end
    end
  end

endmodule
