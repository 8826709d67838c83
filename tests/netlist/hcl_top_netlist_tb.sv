`timescale 1ns/1ps

module hcl_top_netlist_tb;

  localparam int STATION_WEST = 0;
  localparam int REG_SNAPSHOT = 'h05;
  localparam int REG_BIST_CTRL = 'h06;
  localparam int REG_BIST_STATUS = 'h08;
  localparam int REG_BIST_PARTS = 'h09;

  real core_half = 3.75;
  real ring_half = 25.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic [15:0] mx_valid = '0;
  logic [383:0] mx_hit = '0;
  logic ser_ready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [79:0] scan_in;

  wire ring_out;
  wire [15:0] mx_ready;
  wire ser_valid;
  wire [63:0] ser_data;
  wire [79:0] scan_out;

  hcl_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .mx_valid(mx_valid),
    .mx_hit(mx_hit),
    .mx_ready(mx_ready),
    .ser_valid(ser_valid),
    .ser_data(ser_data),
    .ser_ready(ser_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hcl_scan_flush #(.CHAINS(80)) u_flush (
    .clock(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    #1.0;
    forever #(core_half) clk = ~clk;
  end

  // ring_clk starts off the core edges in the functional tests
  initial begin
    #1.0;
    if (core_half != ring_half)
      #13.1;
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  // control outputs of the top and of each partition, which a receiver acts on without a qualifier
  function automatic logic [17:0] top_controls();
    return {mx_ready, ser_valid, ring_out};
  endfunction

  `define PART_CONTROLS(part) {part.rec_valid, part.rec_merge, part.edge_w_valid, part.edge_w_clear, \
    part.edge_w_new, part.edge_e_valid, part.edge_e_clear, part.edge_e_new, part.bist_idle, part.bist_fail}

  function automatic logic [14:0] part_controls(int part);
    case (part)
      0: return `PART_CONTROLS(dut.u_part0);
      1: return `PART_CONTROLS(dut.u_part1);
      2: return `PART_CONTROLS(dut.u_part2);
      default: return `PART_CONTROLS(dut.u_part3);
    endcase
  endfunction

  localparam string PART_NAMES = "rec_valid[1:0] rec_merge edge_w_valid edge_w_clear edge_w_new edge_e_valid edge_e_clear edge_e_new bist_idle bist_fail[3:0]";

  // register ring, frames sent and read between rising edges
  task automatic ring_frame(int station, bit write, int address, bit [15:0] data, output bit [15:0] read_data,
                            output bit ack);
    bit [28:0] frame;
    logic [28:0] reply;
    bit returned;
    frame = {1'b1, 4'(station), write, 6'(address), data, 1'b0};
    reply = '0;
    returned = 0;
    @(negedge ring_clk);
    fork
      begin
        for (int index = 28; index >= 0; index--) begin
          ring_in = frame[index];
          @(negedge ring_clk);
        end
        ring_in = 1'b0;
      end
      begin
        for (int waited = 0; waited < 64 && !returned; waited++) begin
          @(negedge ring_clk);
          if ($isunknown(ring_out))
            $fatal(1, "ring_out is unknown while a frame is in flight");
          returned = ring_out;
        end
        if (returned) begin
          reply[28] = 1'b1;
          for (int index = 27; index >= 0; index--) begin
            @(negedge ring_clk);
            reply[index] = ring_out;
          end
        end
      end
    join
    if (!returned)
      $fatal(1, "ring frame to station %0d address %02h did not return", station, address);
    if ($isunknown(reply))
      $fatal(1, "ring frame to station %0d address %02h came back as %b", station, address, reply);
    if (reply[27:17] != frame[27:17])
      $fatal(1, "ring frame header %03h came back as %03h", frame[27:17], reply[27:17]);
    read_data = reply[16:1];
    ack = reply[0];
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic ring_write(int station, int address, bit [15:0] data);
    bit [15:0] echo;
    bit ack;
    ring_frame(station, 1'b1, address, data, echo, ack);
    if (!ack)
      fail($sformatf("ring write to station %0d address %02h not acknowledged", station, address));
  endtask

  task automatic ring_read(int station, int address, output bit [15:0] data);
    bit ack;
    ring_frame(station, 1'b0, address, 16'h0000, data, ack);
    if (!ack)
      fail($sformatf("ring read of station %0d address %02h not acknowledged", station, address));
  endtask

  task automatic power_up();
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ports(logic [15:0] value, int limit, output int waited);
    waited = 0;
    while (mx_ready !== value && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (mx_ready !== value)
      $fatal(1, "mx_ready is %04h after %0d cycles, waiting for %04h", mx_ready, limit, value);
  endtask

  task automatic test_scan();
    string part_path;
    string top_path;
    if (!$value$plusargs("part_chains=%s", part_path) || !$value$plusargs("top_chains=%s", top_path))
      $fatal(1, "scan flush: give +part_chains=FILE and +top_chains=FILE");
    core_half = 20.0;
    ring_half = 20.0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    u_flush.read_lengths(part_path, 4, 16);
    u_flush.read_lengths(top_path);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    u_flush.run();
    if (u_flush.failures != 0)
      fail($sformatf("scan flush: %0d of 80 chains failed", u_flush.failures));
  endtask

  // both resets together as at power-up, checked from the fourth ring cycle of the reset on
  task automatic test_reset();
    int unknown;
    int cycles;
    logic [17:0] top_seen;
    logic [14:0] part_seen;
    unknown = 0;
    cycles = 0;
    repeat (4) @(negedge ring_clk);
    fork
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
      end
      while (cycles < 700) begin
        bit bad;
        @(negedge clk);
        cycles++;
        bad = 0;
        top_seen = top_controls();
        if ($isunknown(top_seen)) begin
          bad = 1;
          if (unknown < 3)
            $display("reset check: cycle %0d, top mx_ready %b ser_valid %b ring_out %b", cycles,
                     top_seen[17:2], top_seen[1], top_seen[0]);
        end
        for (int part = 0; part < 4; part++) begin
          part_seen = part_controls(part);
          if ($isunknown(part_seen) && !bad) begin
            bad = 1;
            if (unknown < 3)
              $display("reset check: cycle %0d, u_part%0d %b (%s)", cycles, part, part_seen, PART_NAMES);
          end
        end
        unknown += bad;
      end
    join
    if (mx_ready !== 16'hffff)
      fail($sformatf("mx_ready is %04h at the end of the reset check", mx_ready));
    $display("reset check: %0d of %0d cycles with an unknown control output", unknown, cycles);
    if (unknown != 0)
      fail("control outputs unknown after both resets");
  endtask

  // a stuck cell in one ring sram of u_part2 (region 1), held after every write
  localparam logic [7:0] FAULT_ADDRESS = 8'h5a;
  localparam int FAULT_BIT = 13;
  localparam bit [15:0] FAULT_PARTS = 16'h0200;
  bit fault = 1'b0;

  always @(negedge clk)
    if (fault)
      dut.u_part2.\g_region[1].u_region.u_ring.u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDRESS][FAULT_BIT] = 1'b1;

  task automatic test_bist();
    bit [15:0] data;
    bit expect_fault;
    bit [15:0] status_expected;
    bit [15:0] parts_expected;
    int waited;
    int closed;
    fault = $test$plusargs("fault");
    expect_fault = $test$plusargs("expect_fault");
    status_expected = expect_fault ? 16'h0006 : 16'h0002;
    parts_expected = expect_fault ? FAULT_PARTS : 16'h0000;

    power_up();
    wait_ports(16'hffff, 2000, waited);
    $display("bist: ports open %0d cycles after the reset", waited);

    ring_write(STATION_WEST, REG_BIST_CTRL, 16'h0001);
    wait_ports(16'h0000, 400, waited);
    closed = 0;
    wait_ports(16'hffff, 40000, closed);
    $display("bist: ports closed for %0d cycles", closed);

    ring_write(STATION_WEST, REG_SNAPSHOT, 16'h0001);
    for (int poll = 0; poll < 8; poll++) begin
      ring_read(STATION_WEST, REG_SNAPSHOT, data);
      if (data[0] == 1'b0)
        break;
    end
    if (data[0])
      fail("snapshot still pending");
    ring_read(STATION_WEST, REG_BIST_STATUS, data);
    $display("bist: BIST_STATUS %04h", data);
    if (data != status_expected)
      fail($sformatf("BIST_STATUS %04h, expected %04h", data, status_expected));
    ring_read(STATION_WEST, REG_BIST_PARTS, data);
    $display("bist: BIST_PARTS %04h", data);
    if (data != parts_expected)
      fail($sformatf("BIST_PARTS %04h, expected %04h", data, parts_expected));
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "reset";
    case (test)
      "scan": test_scan();
      "reset": test_reset();
      "bist": test_bist();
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
