module hcl_snapshot_core #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request_sync,
  input  logic [WIDTH-1:0] status_in,
  output logic [WIDTH-1:0] held_status,
  output logic             acknowledge
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      held_status <= '0;
    end else begin
      acknowledge <= request_sync;
      if (request_sync && !acknowledge) begin
        held_status <= status_in;
      end
    end
  end

endmodule
