module hcl_apply_core #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request_sync,
  input  logic [WIDTH-1:0] held_data,
  output logic             acknowledge,
  output logic             reload_request,
  output logic [WIDTH-1:0] config_out,
  output logic             loaded
);

  logic capture;

  assign capture = request_sync && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      reload_request <= 1'b1;
      loaded <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (capture) begin
        reload_request <= 1'b0;
        loaded <= 1'b1;
      end
    end
  end

  // no reset, so the configuration survives a core reset
  always_ff @(posedge clk) begin
    if (capture) begin
      config_out <= held_data;
    end
  end

endmodule
