module hcl_snapshot_ring #(
  parameter int WIDTH = 16
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             start,
  output logic             request,
  input  logic             acknowledge_sync,
  input  logic [WIDTH-1:0] held_status,
  output logic [WIDTH-1:0] status_out,
  output logic             pending
);

  logic wanted;
  logic idle;

  assign idle = !request && !acknowledge_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      wanted <= 1'b0;
      request <= 1'b0;
      status_out <= '0;
    end else begin
      if (start) begin
        wanted <= 1'b1;
      end else if (idle) begin
        wanted <= 1'b0;
      end
      if (request && acknowledge_sync) begin
        request <= 1'b0;
        status_out <= held_status;
      end else if (idle && wanted) begin
        request <= 1'b1;
      end
    end
  end

  assign pending = wanted || request || acknowledge_sync;

endmodule
