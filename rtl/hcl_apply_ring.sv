module hcl_apply_ring #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit RELOAD = 1'b1
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             start,
  input  logic             reload_request,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] held_data,
  output logic             request,
  input  logic             acknowledge_sync,
  output logic             pending
);

  logic wanted;
  logic restore;
  logic idle;
  logic abandon;

  assign idle = !request && !acknowledge_sync;

  // held data and request have no reset, so a ring reset cannot change them
  // under a capture in the core; restore reloads the reset value once idle
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      restore <= 1'b1;
    end else if (idle || abandon) begin
      restore <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      wanted <= 1'b0;
    end else if (start) begin
      wanted <= 1'b1;
    end else if (idle && !restore) begin
      wanted <= 1'b0;
    end
  end

  // the request can power up high over random data: drop it while the core
  // waits for its reload, since that core is in reset or has already
  // captured within one ring_clk cycle
  assign abandon = restore && reload_request && !acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (abandon) begin
      request <= 1'b0;
      held_data <= RESET_VALUE;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end else if (idle && restore) begin
      held_data <= RESET_VALUE;
    end else if (idle && wanted) begin
      held_data <= data_in;
      request <= 1'b1;
    end else if (RELOAD && idle && reload_request) begin
      request <= 1'b1;
    end
  end

  assign pending = wanted || request || acknowledge_sync;

endmodule
