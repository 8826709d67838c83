`timescale 1ns/1ps

module hcl_bist_start_tb;

  import hcl_model_pkg::*;

  localparam bit [31:0] FILL_RECORD = 32'h00ffe000;
  localparam int BROADCAST = 15;
  localparam int STATION_WEST = 0;
  localparam int REG_SNAPSHOT = 'h05;
  localparam int REG_BIST_CTRL = 'h06;
  localparam int REG_BIST_STATUS = 'h08;
  localparam int REG_BIST_PARTS = 'h09;
  localparam int REG_BIST_FAIL = 'h10;

  // March C- makes ten accesses to each of 256 words on two backgrounds, one access a cycle
  localparam int MARCH_CYCLES = 2 * 10 * 256;

  // offsets of the swept offer from the last edge at which a port accepts before the hold closes it
  localparam int FIRST_OFFSET = -5;
  localparam int LAST_OFFSET = 1;

  real period_ns = 7.5;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic [15:0] mx_valid = '0;
  logic [383:0] mx_hit = '0;
  logic ser_ready = 1'b1;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(80'd0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #13.1;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("mismatch at %0.1f ns: %s", $realtime, message);
    if (errors == 100) begin
      $display("BENCH FAIL bist start: stopped after %0d mismatches", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL bist start: %0d mismatches", errors);
    $finish;
  endtask

  initial begin
    #3_000_000;
    $display("BENCH FAIL bist start: watchdog at %0.1f ns", $realtime);
    $finish;
  end

  // pseudo-random numbers, with the serializer's stalls drawn apart so that no race between processes moves them
  int unsigned random_state = 32'h2545_f491;
  int unsigned stall_state = 32'h1b87_3593;

  function automatic int unsigned xorshift(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int below(int limit);
    return limit <= 1 ? 0 : int'(next_random() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  hcl_model model;

  // an offer with a negative at_edge waits until its port takes it, any other is offered at that edge alone
  typedef struct {
    bit [23:0] hit;
    int at_edge;
  } offer_t;

  offer_t offers[REGIONS][$];

  typedef struct {
    bit [23:0] hit;
    int label;
    int id;
  } expect_t;

  expect_t expected[REGIONS][$];
  int merge_owners[bit [63:0]][$];
  int merges_left[int];
  int expected_merges = 0;
  int next_id = 0;

  int edge_count = 0;
  int timed_accept_edge[REGIONS];
  int last_word_edge = -1;
  int hit_records = 0;
  int merge_records = 0;
  int stall_percent = 0;
  bit powered = 0;
  bit stalled_before = 0;
  bit [63:0] data_before = '0;

  // ports around a BIST
  bit watching = 0;
  bit bist_over = 0;
  int start_edge = 0;
  int end_edge = 0;
  int fall_edge[REGIONS];
  int rise_edge[REGIONS];
  int fall_delay[REGIONS];
  bit measured = 0;
  longint ring_phase_ps = -1;

  // output stream
  function automatic string record_text(bit [31:0] record);
    return $sformatf("%08h (region %0d hit %06h label %0d)", record, record[31:28], record[27:4], record[3:0]);
  endfunction

  function automatic bit special_record(bit [31:0] record);
    return record[23:15] == 9'h1ff && record[14:13] != 2'd0;
  endfunction

  function automatic void take_hit_record(bit [31:0] record);
    int region;
    expect_t front;
    region = int'(record[31:28]);
    hit_records++;
    if (expected[region].size() == 0) begin
      fail($sformatf("hit record %s with no hit outstanding in its region", record_text(record)));
      return;
    end
    front = expected[region].pop_front();
    if (record[27:4] != front.hit || int'(record[3:0]) != front.label)
      fail($sformatf("hit record %s, expected hit %06h label %0d", record_text(record), front.hit, front.label));
    if (merges_left.exists(front.id) && merges_left[front.id] != 0)
      fail($sformatf("hit record %s left ahead of %0d of its merge records", record_text(record),
                     merges_left[front.id]));
    merges_left.delete(front.id);
  endfunction

  function automatic void take_merge(bit [63:0] word);
    int owner;
    merge_records++;
    if (!merge_owners.exists(word) || merge_owners[word].size() == 0) begin
      fail($sformatf("unexpected merge %016h (region %0d target %0d ts %0d label %0d before %04h after %04h)",
                     word, word[31:28], word[27:24], word[12:4], word[3:0], word[46:32], word[61:47]));
      return;
    end
    owner = merge_owners[word].pop_front();
    if (merge_owners[word].size() == 0)
      merge_owners.delete(word);
    merges_left[owner]--;
    expected_merges--;
  endfunction

  function automatic void take_word(bit [63:0] word);
    bit [31:0] first;
    bit [31:0] second;
    first = word[31:0];
    second = word[63:32];
    last_word_edge = edge_count;
    if (special_record(first)) begin
      if (first[14:13] == 2'd1)
        take_merge(word);
      else
        fail($sformatf("first slot %08h is neither a hit record nor a merge record", first));
      return;
    end
    take_hit_record(first);
    if (!special_record(second))
      take_hit_record(second);
    else if (second != FILL_RECORD)
      fail($sformatf("second slot %08h is neither a hit record nor a fill record", second));
  endfunction

  function automatic int outstanding();
    int count;
    count = expected_merges;
    for (int region = 0; region < REGIONS; region++)
      count += expected[region].size();
    return count;
  endfunction

  function automatic void list_outstanding();
    for (int region = 0; region < REGIONS; region++)
      if (expected[region].size() != 0)
        $display("  region %0d: %0d hits left, next %06h label %0d", region, expected[region].size(),
                 expected[region][0].hit, expected[region][0].label);
    if (expected_merges != 0)
      $display("  %0d merge records left", expected_merges);
  endfunction

  function automatic void flush_expected();
    for (int region = 0; region < REGIONS; region++)
      expected[region].delete();
    merge_owners.delete();
    merges_left.delete();
    expected_merges = 0;
  endfunction

  // reference model
  function automatic void accept_hits(bit [15:0] accepted);
    bit [23:0] hits[REGIONS];
    for (int region = 0; region < REGIONS; region++)
      hits[region] = mx_hit[24 * region +: 24];
    model.process(accepted, hits, mx_valid);
    for (int region = 0; region < REGIONS; region++) begin
      expect_t entry;
      if (!accepted[region])
        continue;
      if (model.result_malformed[region])
        continue;
      entry.hit = hits[region];
      entry.label = model.result_label[region];
      entry.id = next_id++;
      expected[region].push_back(entry);
      if (model.result_merges[region].size() != 0)
        merges_left[entry.id] = model.result_merges[region].size();
      for (int index = 0; index < model.result_merges[region].size(); index++) begin
        merge_owners[model.result_merges[region][index]].push_back(entry.id);
        expected_merges++;
      end
    end
  endfunction

  // every mx_ready falls at one edge after the start and rises at one edge after the march
  function automatic void ports_opened();
    bit [15:0] late;
    int fall_first;
    int fall_last;
    fall_first = fall_edge[0];
    fall_last = fall_edge[0];
    late = '0;
    for (int region = 0; region < REGIONS; region++) begin
      fall_first = fall_edge[region] < fall_first ? fall_edge[region] : fall_first;
      fall_last = fall_edge[region] > fall_last ? fall_edge[region] : fall_last;
      late[region] = rise_edge[region] != edge_count;
    end
    end_edge = edge_count;
    if (fall_first != fall_last)
      fail($sformatf("mx_ready fell at edges %0d to %0d after the BIST start, not at one edge",
                     fall_first - start_edge, fall_last - start_edge));
    if (late != '0)
      fail($sformatf("ports %04h opened before the others after the BIST", late));
    if (end_edge - fall_last < MARCH_CYCLES)
      fail($sformatf("ports opened %0d cycles after they closed, too soon for the march", end_edge - fall_last));
    if (outstanding() != 0) begin
      fail($sformatf("%0d records from before the BIST had not left when the ports opened", outstanding()));
      list_outstanding();
      flush_expected();
    end
    if (last_word_edge > end_edge - MARCH_CYCLES)
      fail($sformatf("output word %0d cycles before the ports opened, while the march ran",
                     end_edge - last_word_edge));
    model.clear_all();
  endfunction

  function automatic void watch_ports(bit [15:0] accepted);
    bit all_open;
    if (!watching || bist_over)
      return;
    all_open = 1;
    for (int region = 0; region < REGIONS; region++) begin
      if (fall_edge[region] < 0) begin
        if (!mx_ready[region])
          fall_edge[region] = edge_count;
      end else if (rise_edge[region] < 0 && mx_ready[region]) begin
        rise_edge[region] = edge_count;
      end
      all_open &= rise_edge[region] >= 0;
    end
    if (all_open) begin
      bist_over = 1;
      ports_opened();
    end else begin
      for (int region = 0; region < REGIONS; region++)
        if (accepted[region] && fall_edge[region] >= 0)
          fail($sformatf("port %0d accepted a hit %0d cycles after it closed for the BIST", region,
                         edge_count - fall_edge[region]));
    end
  endfunction

  // every edge takes words and handshakes
  always @(posedge clk) begin
    bit [15:0] accepted;
    edge_count++;
    accepted = mx_valid & mx_ready;
    if (powered) begin
      if (stalled_before && (ser_valid !== 1'b1 || ser_data !== data_before))
        fail($sformatf("word %016h changed to %016h (valid %b) while the serializer held it", data_before, ser_data,
                       ser_valid));
      stalled_before = ser_valid === 1'b1 && !ser_ready;
      data_before = ser_data;
      if (ser_valid === 1'b1 && ser_ready)
        take_word(ser_data);
    end
    watch_ports(accepted);
    accept_hits(accepted);
    for (int region = 0; region < REGIONS; region++) begin
      if (!mx_valid[region] || (!accepted[region] && offers[region][0].at_edge < 0))
        continue;
      if (accepted[region] && offers[region][0].at_edge >= 0)
        timed_accept_edge[region] = edge_count;
      void'(offers[region].pop_front());
    end
  end

  // inputs change a quarter period after the falling edge, once the sequencing has queued its offers there
  always @(negedge clk) begin
    #(period_ns / 4.0);
    for (int region = 0; region < REGIONS; region++) begin
      while (offers[region].size() != 0 && offers[region][0].at_edge >= 0 &&
             offers[region][0].at_edge <= edge_count) begin
        fail($sformatf("offer of port %0d for edge %0d came too late", region, offers[region][0].at_edge));
        void'(offers[region].pop_front());
      end
      mx_valid[region] = offers[region].size() != 0 &&
                         (offers[region][0].at_edge < 0 || offers[region][0].at_edge == edge_count + 1);
      if (mx_valid[region])
        mx_hit[24 * region +: 24] = offers[region][0].hit;
    end
    stall_state = xorshift(stall_state);
    ser_ready = stall_state % 100 >= stall_percent;
  end

  // ring transfers start at a falling ring_clk edge, with one idle bit between frames
  function automatic bit [28:0] frame_of(int station, bit write, int address, bit [15:0] data);
    return {1'b1, 4'(station), write, 6'(address), data, 1'b0};
  endfunction

  task automatic ring_transfer(input bit [28:0] frames[$], output bit [15:0] data[$]);
    bit line[$];
    bit returned[$];
    bit [28:0] replies[$];
    int position;
    foreach (frames[frame]) begin
      for (int index = 28; index >= 0; index--)
        line.push_back(frames[frame][index]);
      line.push_back(1'b0);
    end
    repeat (10)
      line.push_back(1'b0);

    // the stream goes out and comes back in one pass
    foreach (line[index]) begin
      ring_in = line[index];
      @(negedge ring_clk);
      returned.push_back(ring_out);
    end
    ring_in = 1'b0;

    position = 0;
    foreach (frames[frame]) begin
      bit [28:0] reply;
      reply = '0;
      while (position < returned.size() && !returned[position])
        position++;
      if (position + 29 <= returned.size())
        for (int index = 28; index >= 0; index--)
          reply[index] = returned[position++];
      replies.push_back(reply);
    end
    data = {};
    foreach (frames[frame]) begin
      if (replies[frame][28:17] != frames[frame][28:17] || !replies[frame][0] ||
          (frames[frame][23] && replies[frame][16:1] != frames[frame][16:1]))
        fail($sformatf("ring frame %08h came back as %08h", frames[frame], replies[frame]));
      data.push_back(replies[frame][16:1]);
    end
  endtask

  task automatic ring_access(input bit [28:0] frames[$], output bit [15:0] data[$]);
    @(negedge ring_clk);
    ring_transfer(frames, data);
  endtask

  task automatic ring_write(int station, int address, bit [15:0] value);
    bit [28:0] frames[$];
    bit [15:0] data[$];
    frames = {frame_of(station, 1'b1, address, value)};
    ring_transfer(frames, data);
  endtask

  // the failure bits are read through a snapshot
  task automatic check_bist_registers();
    bit [28:0] frames[$];
    bit [15:0] data[$];
    @(negedge ring_clk);
    ring_write(BROADCAST, REG_SNAPSHOT, 16'h0001);
    frames = {};
    for (int station = 0; station <= 4; station++)
      frames.push_back(frame_of(station, 1'b0, REG_SNAPSHOT, 16'h0000));
    frames.push_back(frame_of(STATION_WEST, 1'b0, REG_BIST_STATUS, 16'h0000));
    frames.push_back(frame_of(STATION_WEST, 1'b0, REG_BIST_PARTS, 16'h0000));
    frames.push_back(frame_of(STATION_WEST, 1'b0, REG_BIST_CTRL, 16'h0000));
    for (int station = 1; station <= 4; station++)
      frames.push_back(frame_of(station, 1'b0, REG_BIST_FAIL, 16'h0000));
    ring_access(frames, data);
    for (int station = 0; station <= 4; station++)
      if (data[station][0])
        fail($sformatf("snapshot of station %0d still pending", station));
    if (data[5] != 16'h0002)
      fail($sformatf("BIST_STATUS after the BIST reads %04h, expected 0002", data[5]));
    if (data[6] != 16'h0000)
      fail($sformatf("BIST_PARTS after the BIST reads %04h, expected 0000", data[6]));
    if (data[7] != 16'h0000)
      fail($sformatf("BIST_CTRL after the BIST reads %04h, expected 0000", data[7]));
    for (int station = 1; station <= 4; station++)
      if (data[7 + station] != 16'h0000)
        fail($sformatf("BIST_FAIL of station %0d after the BIST reads %04h, expected 0000", station,
                       data[7 + station]));
  endtask

  // sequencing
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit offers_left();
    for (int region = 0; region < REGIONS; region++)
      if (offers[region].size() != 0)
        return 1;
    return 0;
  endfunction

  task automatic power_up();
    #400;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    for (int waited = 0; waited < 2000 && mx_ready !== 16'hffff; waited++)
      @(negedge clk);
    if (mx_ready !== 16'hffff)
      fail($sformatf("ports did not open after the reset (mx_ready %04h)", mx_ready));
    powered = 1;
  endtask

  // the rings release their last hits at the idle limit, and the design is then idle
  task automatic settle();
    int waited;
    waited = 0;
    while ((outstanding() != 0 || offers_left()) && waited < model.idle_limit + 5000) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding() != 0 || offers_left()) begin
      fail($sformatf("%0d records still outstanding after %0d cycles", outstanding(), waited));
      list_outstanding();
      flush_expected();
    end
    cycles(32);
  endtask

  // both clocks stand at one phase at every start, so the hold reaches the ports at the same edge
  task automatic align_clocks();
    longint phase;
    for (int waited = 0; waited < 64; waited++) begin
      @(negedge ring_clk);
      phase = longint'($realtime * 1000.0) % longint'(period_ns * 1000.0);
      if (ring_phase_ps < 0)
        ring_phase_ps = phase;
      if (phase == ring_phase_ps)
        return;
    end
    fail("no ring_clk edge at the phase of the first start");
  endtask

  function automatic void offer(int region, bit [23:0] hit, int at_edge);
    offer_t entry;
    entry.hit = hit;
    entry.at_edge = at_edge;
    offers[region].push_back(entry);
  endfunction

  function automatic bit [23:0] random_hit(int dc, int row, bit [8:0] ts);
    int addr;
    int run;
    addr = pixel_addr(row, below(2));
    run = below(4);
    return make_hit(dc, addr, run, ts);
  endfunction

  // one hit per port, and a touching pair across the border where two neighbors offer
  function automatic bit [23:0] start_hit(int region, bit [15:0] ports, int row, bit [8:0] ts);
    if (region < REGIONS - 1 && ports[region + 1])
      return make_hit(15, pixel_addr(row, 1), 0, ts);
    if (region > 0 && ports[region - 1])
      return make_hit(0, pixel_addr(row, 0), 0, ts);
    return random_hit(below(16), row, ts);
  endfunction

  // clustered hits after the BIST, with pairs across region borders
  task automatic traffic_burst();
    bit [8:0] ts;
    int row;
    ts = 9'(below(512));
    for (int round = 0; round < 5; round++) begin
      row = 2 + below(240);
      for (int region = 0; region < REGIONS; region++) begin
        int dc;
        int hit_row;
        if (!chance(70))
          continue;
        case (below(3))
          0: dc = 0;
          1: dc = 15;
          default: dc = below(16);
        endcase
        hit_row = row + below(3);
        offer(region, random_hit(dc, hit_row, ts), -1);
      end
      ts += 9'(below(3));
    end
  endtask

  int swept_accepted[int];
  int swept_refused[int];

  function automatic bit all_closed();
    for (int region = 0; region < REGIONS; region++)
      if (fall_edge[region] < 0)
        return 0;
    return 1;
  endfunction

  // one BIST start, with the chosen ports offering at the given offset once the first start has been measured
  task automatic bist_trial(int offset, bit [15:0] ports);
    int offer_edge[REGIONS];
    int taken;
    int row;
    bit [8:0] ts;
    int waited;
    bit [15:0] held;

    settle();
    align_clocks();
    start_edge = edge_count;
    for (int region = 0; region < REGIONS; region++) begin
      fall_edge[region] = -1;
      rise_edge[region] = -1;
      offer_edge[region] = -1;
    end
    bist_over = 0;
    watching = 1;

    row = 2 + below(250);
    ts = 9'(below(512));
    if (measured) begin
      $display("start at offset %0d: ports %04h offer", offset, ports);
      for (int region = 0; region < REGIONS; region++)
        if (ports[region]) begin
          offer_edge[region] = start_edge + fall_delay[region] - 1 + offset;
          offer(region, start_hit(region, ports, row, ts), offer_edge[region]);
        end
    end
    ring_write(STATION_WEST, REG_BIST_CTRL, 16'h0001);

    waited = 0;
    while (!all_closed() && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!all_closed()) begin
      for (int region = 0; region < REGIONS; region++)
        if (fall_edge[region] < 0)
          fail($sformatf("port %0d still open %0d cycles after the BIST start", region, edge_count - start_edge));
    end

    // hits wait at some ports through the BIST
    held = 16'(next_random());
    for (int region = 0; region < REGIONS; region++) begin
      int dc;
      if (!held[region])
        continue;
      dc = below(16);
      row = 2 + below(250);
      offer(region, random_hit(dc, row, 9'(ts + 1)), -1);
    end

    waited = 0;
    while (!bist_over && waited < 4 * MARCH_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (!bist_over) begin
      fail($sformatf("ports still closed %0d cycles after the BIST start", edge_count - start_edge));
      finish_run();
      return;
    end
    watching = 0;

    if (!measured) begin
      for (int region = 0; region < REGIONS; region++)
        fall_delay[region] = fall_edge[region] - start_edge;
      measured = 1;
      $display("first start: mx_ready fell %0d edges after the write began, ports closed for %0d cycles",
               fall_delay[0], end_edge - fall_edge[0]);
    end else begin
      for (int region = 0; region < REGIONS; region++)
        if (fall_edge[region] - start_edge != fall_delay[region])
          fail($sformatf("port %0d closed %0d edges after the write began, %0d at the first start", region,
                         fall_edge[region] - start_edge, fall_delay[region]));
      taken = 0;
      for (int region = 0; region < REGIONS; region++) begin
        if (!ports[region])
          continue;
        if (timed_accept_edge[region] == offer_edge[region]) begin
          taken++;
          swept_accepted[offset]++;
          if (offset > 0)
            fail($sformatf("port %0d accepted a hit %0d edges after its last open edge", region, offset));
        end else begin
          swept_refused[offset]++;
          if (offset <= 0)
            fail($sformatf("port %0d refused a hit %0d edges before the hold closed it", region, 1 - offset));
        end
      end
      $display("  %0d hits taken, ports closed for %0d cycles", taken, end_edge - fall_edge[0]);
    end

    traffic_burst();
    check_bist_registers();
  endtask

  function automatic bit [15:0] port_set(int count);
    bit [15:0] ports;
    int region;
    ports = '0;
    while ($countones(ports) < count) begin
      region = below(REGIONS);
      ports[region] = 1'b1;
      if ($countones(ports) < count && region < REGIONS - 1 && chance(50))
        ports[region + 1] = 1'b1;
    end
    return ports;
  endfunction

  initial begin
    int seed;
    int port_count;
    seed = 1;
    port_count = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ports=%d", port_count));
    void'($value$plusargs("stall=%d", stall_percent));
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    stall_state ^= 32'(seed) * 32'h85eb_ca6b;
    for (int region = 0; region < REGIONS; region++)
      timed_accept_edge[region] = -1;
    model = new();

    power_up();
    cycles(50);
    bist_trial(0, '0);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      bist_trial(offset, port_set(port_count));
    settle();

    if (!swept_accepted.exists(0))
      fail("no port accepted a hit in the cycle after the hold reached it");
    if (!swept_refused.exists(1))
      fail("no port was offered a hit at the edge after the hold closed it");
    $display("%0d hit records and %0d merge records checked", hit_records, merge_records);
    finish_run();
  end

endmodule
