`timescale 1ns/1ps

module hcl_part_netlist_tb;

  real core_half = 3.75;
  real ring_half = 25.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in;

  wire [3:0] mx_ready;
  wire [1:0] rec_valid;
  wire rec_merge;
  wire [63:0] rec_data;
  wire rec_next;
  wire edge_w_valid;
  wire [23:0] edge_w_hit;
  wire [3:0] edge_w_label;
  wire edge_w_new;
  wire edge_w_clear;
  wire edge_e_valid;
  wire [23:0] edge_e_hit;
  wire [3:0] edge_e_label;
  wire edge_e_new;
  wire edge_e_clear;
  wire ring_out;
  wire bist_idle;
  wire [3:0] bist_fail;
  wire [15:0] scan_out;

  hcl_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .part_id(2'd1),
    .mx_valid(4'd0),
    .mx_hit(96'd0),
    .mx_ready(mx_ready),
    .rec_valid(rec_valid),
    .rec_merge(rec_merge),
    .rec_data(rec_data),
    .rec_next(rec_next),
    .rec_hold(1'b0),
    .edge_w_valid(edge_w_valid),
    .edge_w_hit(edge_w_hit),
    .edge_w_label(edge_w_label),
    .edge_w_new(edge_w_new),
    .edge_w_clear(edge_w_clear),
    .edge_w_room(1'b1),
    .edge_e_valid(edge_e_valid),
    .edge_e_hit(edge_e_hit),
    .edge_e_label(edge_e_label),
    .edge_e_new(edge_e_new),
    .edge_e_clear(edge_e_clear),
    .edge_e_room(1'b1),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .bist_hold(1'b0),
    .bist_mode(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(8'd0),
    .bist_wdata(32'd0),
    .bist_expect(32'd0),
    .bist_check(1'b0),
    .bist_clear(1'b0),
    .bist_idle(bist_idle),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hcl_scan_flush #(.CHAINS(16)) u_flush (
    .clock(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    #1.0;
    forever #(core_half) clk = ~clk;
  end

  initial begin
    #1.0;
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  // the outputs that a receiver acts on without a qualifier; rec_data and the edge hits and labels are only
  // read under their valids
  function automatic logic [19:0] control_outputs();
    return {mx_ready, rec_valid, rec_next, rec_merge, edge_w_valid, edge_w_clear, edge_w_new, edge_e_valid, edge_e_clear,
            edge_e_new, ring_out, bist_idle, bist_fail};
  endfunction

  localparam string CONTROL_NAMES = "mx_ready[3:0] rec_valid[1:0] rec_next rec_merge edge_w_valid edge_w_clear edge_w_new edge_e_valid edge_e_clear edge_e_new ring_out bist_idle bist_fail[3:0]";

  task automatic test_scan();
    string path;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan flush: give +chains=FILE");
    core_half = 20.0;
    ring_half = 20.0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    u_flush.read_lengths(path);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    u_flush.run();
    if (u_flush.failures != 0)
      fail($sformatf("scan flush: %0d of 16 chains failed", u_flush.failures));
  endtask

  // both resets together as at power-up, checked from the fourth ring cycle of the reset on
  task automatic test_reset();
    int unknown;
    int cycles;
    int opened;
    logic [19:0] seen;
    unknown = 0;
    cycles = 0;
    opened = -1;
    repeat (4) @(negedge ring_clk);
    fork
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
      end
      while (cycles < 700) begin
        @(negedge clk);
        cycles++;
        seen = control_outputs();
        if ($isunknown(seen)) begin
          unknown++;
          if (unknown <= 3)
            $display("reset check: cycle %0d, control bits %b (%s)", cycles, seen, CONTROL_NAMES);
        end
        if (opened < 0 && mx_ready === 4'hf)
          opened = cycles;
      end
    join
    $display("reset check: %0d of %0d cycles with an unknown control output, ports open at cycle %0d", unknown,
             cycles, opened);
    if (unknown != 0)
      fail("control outputs unknown after both resets");
    if (opened < 0)
      fail("mx_ready did not rise after the resets");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "reset";
    case (test)
      "scan": test_scan();
      "reset": test_reset();
      default: $fatal(1, "unknown test %s", test);
    endcase
    if (errors != 0)
      $error("%s: %0d failures", test, errors);
    else
      $display("%s: passed", test);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "watchdog: the run took over 2 ms of simulated time");
  end

endmodule
