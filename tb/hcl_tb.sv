`timescale 1ns/1ps

module hcl_tb;

  import hcl_model_pkg::*;

  localparam bit [31:0] FILL_RECORD = 32'h00ffe000;
  localparam int RING_LIMIT = 240;
  localparam int STATION_WEST = 0;
  localparam int STATION_EAST = 5;
  localparam int BROADCAST = 15;
  localparam int SEU_WRITES = 64;

  // March C- makes ten accesses to every word, and the BIST bus carries a single address, so a read and a write
  // of one word take a cycle each. Two backgrounds on 256 words need 5120 cycles at least.
  localparam int MARCH_CYCLES = 2 * 10 * 256;

  // ports that take a hit at the last edge before a BIST start closes them
  localparam int TIMED_PORTS[4] = '{2, 6, 11, 12};

  // register addresses
  localparam int REG_ID = 'h00;
  localparam int REG_CONFIG = 'h01;
  localparam int REG_APPLY = 'h02;
  localparam int REG_TMR_MASK = 'h03;
  localparam int REG_SEU_COUNT = 'h04;
  localparam int REG_SNAPSHOT = 'h05;
  localparam int REG_BIST_CTRL = 'h06;
  localparam int REG_BIST_STATUS = 'h08;
  localparam int REG_BIST_PARTS = 'h09;
  localparam int REG_UNCLUSTERED = 'h08;
  localparam int REG_MALFORMED = 'h0c;
  localparam int REG_BIST_FAIL = 'h10;
  localparam int REG_WORDS_OUT = 'h08;
  localparam int REG_MERGE_WORDS = 'h09;

  real period_ns = 7.5;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic [15:0] mx_valid = '0;
  logic [383:0] mx_hit = '0;
  logic ser_ready = 1'b0;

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

  // ring_clk is kept off any multiple of the core period
  initial begin
    #13.1;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // reporting
  int errors = 0;
  string test_name = "";
  int unsigned seed = 1;
  bit finishing = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("mismatch at %0.1f ns: %s", $realtime, message);
    if (errors == 200) begin
      $display("BENCH FAIL %s: stopped after %0d mismatches", test_name, errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    finishing = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    end
    $finish;
  endtask

  // pseudo-random numbers, independent of $urandom
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return limit <= 1 ? 0 : int'(next_random() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  hcl_model model;

  // port driver
  typedef struct {
    bit [23:0] hit;
    int delay;
  } offer_t;

  offer_t pending[REGIONS][$];
  bit offering[REGIONS];
  bit garbage_when_idle = 1;

  // expected hit records, per region in acceptance order
  typedef struct {
    bit [23:0] hit;
    int label;
    int id;
    bit aged;
    int idle_mark;
    int full_mark;
    int bist_mark;
  } expect_t;

  expect_t expected[REGIONS][$];
  int merge_owners[bit [63:0]][$];
  int merges_left[int];
  int expected_merges = 0;
  int next_id = 0;

  // border merges, by queue (2b is the west side of border b), as the handshake edges of their hits
  localparam int BORDER_QUEUES = 6;
  localparam int BORDER_LATENCY = 6;
  localparam int BORDER_QUEUE_DEPTH = 8;
  longint border_due[BORDER_QUEUES][$];
  int border_checked = 0;

  // bookkeeping
  longint cycle = 0;
  longint last_accept_cycle[REGIONS];
  longint last_ready_cycle[REGIONS];
  int accepted_total = 0;
  int accepted_region[REGIONS];
  int output_region[REGIONS];
  int words_since_reset = 0;
  int merge_words_since_reset = 0;
  int hit_records_total = 0;
  int merge_records_total = 0;
  int fill_records_total = 0;
  int malformed_total = 0;
  int last_label[REGIONS];
  int last_merges[REGIONS];
  int watch_region = -1;
  int idle_events[REGIONS];
  int applying_idle_limit = -1;
  int full_events[REGIONS];
  int bist_events = 0;
  bit bist_closing = 0;
  int watch_accepted = 0;
  int watch_first_output = -1;

  // output checks
  bit stalled_before = 0;
  bit [63:0] data_before = '0;
  int reset_release_edges = 0;
  int reset_edges = 0;
  bit powered = 0;
  bit no_output_expected = 0;
  bit steady_check = 0;
  int steady_gaps = 0;

  // measurement window
  bit measuring = 0;
  longint window_cycles = 0;
  longint window_hits = 0;
  longint window_slots = 0;
  bit [15:0] closed_seen = '0;

  // serializer
  int ser_duty = 100;
  bit ser_hold_low = 0;

  // traffic generation
  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_CLUSTERED = 2;
  localparam int GEN_SPREAD = 3;
  localparam int GEN_PAIRS = 4;
  int generator = GEN_NONE;
  int crossing = 0;
  int crossing_period = 4;
  int crossing_phase = 0;
  int gap_percent = 0;
  int border_percent = 50;
  int pair_percent = 0;
  int malformed_percent = 0;
  int max_quiet = 16;

  // clusters for clustered traffic, in global pixel coordinates
  localparam int CLUSTERS = 24;
  int cluster_row[CLUSTERS];
  int cluster_column[CLUSTERS];
  int cluster_end[CLUSTERS];

  function automatic void new_cluster(int index);
    int border;
    cluster_row[index] = 1 + below(254);
    if (chance(border_percent)) begin
      border = 1 + below(15);
      cluster_column[index] = 32 * border - 1 + below(2);
    end else begin
      cluster_column[index] = below(512);
    end
    cluster_end[index] = crossing + 2 + below(5);
  endfunction

  function automatic bit [23:0] hit_at(int region, int row, int column, int run);
    int local_column;
    int addr;
    local_column = column - 32 * region;
    addr = pixel_addr(row, local_column & 1);
    if (addr + run > 511)
      run = 511 - addr;
    return make_hit(local_column >> 1, addr, run, crossing & 511);
  endfunction

  // workload clusters stay inside 2x2 blocks at odd double columns, which never touch
  function automatic bit [23:0] workload_hit(int region);
    int block;
    int row;
    int start;
    block = (crossing + below(4)) % 56;
    row = 4 * (block / 7) + 2 * (region & 1) + 64 * below(4);
    start = below(4);
    return make_hit(1 + 2 * (block % 7), 2 * row + start, below(4 - start), crossing & 511);
  endfunction

  function automatic bit [23:0] clustered_hit(int region);
    int choices[$];
    int pick;
    int row;
    int column;
    if (chance(malformed_percent))
      return make_hit(below(16), 509 + below(3), 3, crossing & 511);
    for (int index = 0; index < CLUSTERS; index++)
      if (cluster_column[index] >= 32 * region - 1 && cluster_column[index] <= 32 * region + 32)
        choices.push_back(index);
    if (choices.size() == 0 || chance(15))
      return hit_at(region, below(256), 32 * region + below(32), below(4));
    pick = choices[below(choices.size())];
    row = cluster_row[pick] - 1 + below(3);
    column = cluster_column[pick] - 1 + below(3);
    if (column < 32 * region)
      column = 32 * region;
    if (column > 32 * region + 31)
      column = 32 * region + 31;
    return hit_at(region, row, column, below(4));
  endfunction

  function automatic void generate_traffic();
    if (generator == GEN_SPREAD || generator == GEN_PAIRS) begin
      packing_traffic();
      return;
    end
    if (crossing_phase + 1 >= crossing_period) begin
      crossing_phase = 0;
      if (!(ser_hold_low || (generator == GEN_CLUSTERED && ser_duty < 100 && !ser_ready)))
        crossing++;
    end else begin
      crossing_phase++;
    end
    if (generator == GEN_CLUSTERED)
      for (int index = 0; index < CLUSTERS; index++)
        if (cluster_end[index] <= crossing)
          new_cluster(index);
    for (int region = 0; region < REGIONS; region++) begin
      offer_t offer;
      if (pending[region].size() != 0)
        continue;
      offer.delay = 0;
      if (generator == GEN_WORKLOAD) begin
        offer.hit = workload_hit(region);
      end else begin
        if (gap_percent > 0 && chance(gap_percent))
          offer.delay = 1 + below(max_quiet);
        offer.hit = clustered_hit(region);
      end
      pending[region].push_back(offer);
    end
    // touching pairs across a border, offered on the same edge
    if (generator == GEN_CLUSTERED && pair_percent > 0 && chance(pair_percent)) begin
      int west;
      int row;
      west = below(15);
      row = 1 + below(254);
      if (pending[west].size() == 1 && pending[west + 1].size() == 1 && !offering[west] && !offering[west + 1]) begin
        pending[west][0].hit = hit_at(west, row, 32 * west + 31, below(2));
        pending[west][0].delay = 0;
        pending[west + 1][0].hit = hit_at(west + 1, row + below(2), 32 * west + 32, below(2));
        pending[west + 1][0].delay = 0;
      end
    end
  endfunction

  // expectations
  function automatic void flush_expected();
    for (int region = 0; region < REGIONS; region++)
      expected[region].delete();
    merge_owners.delete();
    merges_left.delete();
    expected_merges = 0;
    for (int queue = 0; queue < BORDER_QUEUES; queue++)
      border_due[queue].delete();
  endfunction

  function automatic int outstanding();
    int total;
    total = expected_merges;
    for (int region = 0; region < REGIONS; region++)
      total += expected[region].size();
    return total;
  endfunction

  // merges from region 4b + 3 to 4b + 4 go through queue 2b, and back through queue 2b + 1
  function automatic int border_queue(bit [63:0] merge);
    int region;
    int target;
    region = int'(merge[31:28]);
    target = int'(merge[27:24]);
    if (region % 4 == 3 && target == region + 1)
      return 2 * (region / 4);
    if (region % 4 == 0 && target == region - 1)
      return 2 * (region / 4) - 1;
    return -1;
  endfunction

  // push holds the queue writes of the coming edge, which must come exactly BORDER_LATENCY edges after the handshake
  // of the hit that caused each record
  function automatic void check_border_writes(bit [BORDER_QUEUES-1:0] push);
    for (int queue = 0; queue < BORDER_QUEUES; queue++) begin
      int latency;
      if (push[queue]) begin
        if (border_due[queue].size() == 0) begin
          fail($sformatf("border merge written into queue %0d with no hit to cause it", queue));
          continue;
        end
        latency = int'(cycle + 1 - border_due[queue].pop_front());
        border_checked++;
        if (latency != BORDER_LATENCY)
          fail($sformatf("border merge reached the event builder in queue %0d %0d cycles after its handshake",
                         queue, latency));
      end else if (border_due[queue].size() != 0 && cycle + 1 - border_due[queue][0] > 16) begin
        fail($sformatf("border merge of the hit accepted on edge %0d not written into queue %0d within 16 cycles",
                       border_due[queue][0], queue));
        void'(border_due[queue].pop_front());
      end
    end
  endfunction

  function automatic string record_text(bit [31:0] record);
    return $sformatf("%08h (region %0d dc %0d addr %0d run %0d ts %0d label %0d)", record, record[31:28],
                     record[27:24], record[23:15], record[14:13], record[12:4], record[3:0]);
  endfunction

  function automatic bit special_record(bit [31:0] record);
    return record[23:15] == 9'h1ff && record[14:13] != 2'd0;
  endfunction

  function automatic void take_hit_record(bit [31:0] record, output int hits);
    int region;
    expect_t front;
    hits = 0;
    region = int'(record[31:28]);
    if (expected[region].size() == 0) begin
      fail($sformatf("hit record %s with no hit outstanding in region %0d", record_text(record), region));
      return;
    end
    front = expected[region].pop_front();
    hits = 1;
    if (region == watch_region && watch_first_output < 0)
      watch_first_output = watch_accepted;
    output_region[region]++;
    hit_records_total++;
    if (record[27:4] != front.hit || int'(record[3:0]) != front.label)
      fail($sformatf("hit record %s, expected hit %06h label %0d (hit %0d)", record_text(record), front.hit,
                     front.label, front.id));
    else if (!released(region, front))
      fail($sformatf("hit record %s left its ring before it aged, the ring filled or the region went idle",
                     record_text(record)));
    if (merges_left.exists(front.id) && merges_left[front.id] != 0)
      fail($sformatf("hit record %s left ahead of %0d of its merge records", record_text(record),
                     merges_left[front.id]));
    merges_left.delete(front.id);
  endfunction

  function automatic int idle_release_count(int limit);
    return limit > 3 ? limit - 3 : 1;
  endfunction

  function automatic bit released(int region, expect_t entry);
    return entry.aged || idle_events[region] != entry.idle_mark || full_events[region] != entry.full_mark ||
           bist_events != entry.bist_mark;
  endfunction

  // malformed hits age the ring too, so the check holds under either reading
  function automatic void age_ring(int region, bit [8:0] ts);
    for (int index = 0; index < expected[region].size(); index++)
      if (!expected[region][index].aged && age_of(ts, hit_ts(expected[region][index].hit)) >= model.window_crossings)
        expected[region][index].aged = 1;
  endfunction

  function automatic void take_merge(bit [63:0] word);
    int owner;
    merge_records_total++;
    merge_words_since_reset++;
    if (word[63:62] != 2'b00)
      fail($sformatf("merge second slot %08h has bits 31:30 set", word[63:32]));
    if (!merge_owners.exists(word) || merge_owners[word].size() == 0) begin
      fail($sformatf("unexpected merge %016h (region %0d target %0d ts %0d label %0d before %04h after %04h)", word,
                     word[31:28], word[27:24], word[12:4], word[3:0], word[46:32], word[61:47]));
      return;
    end
    owner = merge_owners[word].pop_front();
    if (merge_owners[word].size() == 0)
      merge_owners.delete(word);
    merges_left[owner]--;
    expected_merges--;
  endfunction

  function automatic void take_word(bit [63:0] word, output int hits, output int slots);
    bit [31:0] first;
    bit [31:0] second;
    int counted;
    first = word[31:0];
    second = word[63:32];
    hits = 0;
    slots = 0;
    words_since_reset++;
    if (no_output_expected)
      fail($sformatf("word %016h while the rings must hold their hits", word));
    if (special_record(first)) begin
      if (first[14:13] == 2'd1) begin
        take_merge(word);
        slots = 2;
      end else begin
        fail($sformatf("first slot %08h is not a hit or merge record", first));
      end
      return;
    end
    take_hit_record(first, counted);
    hits += counted;
    if (special_record(second)) begin
      if (second == FILL_RECORD)
        fill_records_total++;
      else
        fail($sformatf("second slot %08h is neither a hit record nor a fill record", second));
    end else begin
      take_hit_record(second, counted);
      hits += counted;
    end
    slots = hits;
  endfunction

  function automatic void accept_hits(bit [15:0] accepted);
    bit [23:0] hits[REGIONS];
    for (int region = 0; region < REGIONS; region++)
      hits[region] = mx_hit[24 * region +: 24];
    model.process(accepted, hits, mx_valid);
    for (int region = 0; region < REGIONS; region++) begin
      expect_t entry;
      if (!accepted[region])
        continue;
      accepted_total++;
      accepted_region[region]++;
      last_accept_cycle[region] = cycle;
      age_ring(region, hit_ts(hits[region]));
      last_label[region] = model.result_label[region];
      last_merges[region] = model.result_merges[region].size();
      if (region == watch_region)
        watch_accepted++;
      if (model.result_malformed[region]) begin
        malformed_total++;
        continue;
      end
      entry.hit = hits[region];
      entry.label = model.result_label[region];
      entry.id = next_id++;
      entry.aged = 0;
      entry.idle_mark = idle_events[region];
      entry.full_mark = full_events[region];
      entry.bist_mark = bist_events;
      expected[region].push_back(entry);
      if (model.result_merges[region].size() != 0)
        merges_left[entry.id] = model.result_merges[region].size();
      for (int index = 0; index < model.result_merges[region].size(); index++) begin
        int queue;
        merge_owners[model.result_merges[region][index]].push_back(entry.id);
        expected_merges++;
        queue = border_queue(model.result_merges[region][index]);
        if (queue >= 0)
          border_due[queue].push_back(cycle);
      end
    end
  endfunction

  // every edge takes handshakes and words, then drives the next inputs
  always @(posedge clk) begin
    bit [15:0] accepted;
    bit took;
    int hits;
    int slots;
    cycle++;
    took = 0;
    hits = 0;
    slots = 0;
    if (!rst_n) begin
      // registers start at random until the first edges of the power-up reset
      reset_edges++;
      if (powered || reset_edges > 4) begin
        if (mx_ready != '0)
          fail($sformatf("mx_ready %04h during core reset", mx_ready));
        if (ser_valid)
          fail("ser_valid during core reset");
      end
      stalled_before = 0;
      reset_release_edges = 0;
    end else if (model != null) begin
      reset_edges = 0;
      reset_release_edges++;
      if (reset_release_edges <= 4 && mx_ready != '0)
        fail($sformatf("mx_ready %04h on edge %0d after the core reset, before the reload", mx_ready,
                       reset_release_edges));
      if (stalled_before && (!ser_valid || ser_data != data_before))
        fail($sformatf("ser_data %016h valid %0d changed while stalled, was %016h", ser_data, ser_valid,
                       data_before));
      accepted = mx_valid & mx_ready;
      closed_seen |= mx_valid & ~mx_ready;
      for (int region = 0; region < REGIONS; region++)
        if (mx_ready[region])
          last_ready_cycle[region] = cycle;

      // the hold also releases the hits that ports took while the BIST start crossed
      if (bist_closing && mx_ready == '0) begin
        bist_events++;
        bist_closing = 0;
      end
      accept_hits(accepted);

      // release conditions; the idle one opens three cycles early to cover the exact edge of the limit
      for (int region = 0; region < REGIONS; region++) begin
        if (model.idle_count[region] == idle_release_count(model.idle_limit) ||
            (applying_idle_limit > 0 && model.idle_count[region] == idle_release_count(applying_idle_limit)))
          idle_events[region]++;
        if (accepted_region[region] - output_region[region] >= RING_LIMIT)
          full_events[region]++;
      end
      if (ser_valid && ser_ready) begin
        took = 1;
        take_word(ser_data, hits, slots);
      end
      stalled_before = ser_valid && !ser_ready;
      data_before = ser_data;
      if (measuring) begin
        window_cycles++;
        window_hits += hits;
        window_slots += slots;
        if (steady_check && !took)
          steady_gaps++;
      end
      for (int region = 0; region < REGIONS; region++)
        if (accepted[region]) begin
          void'(pending[region].pop_front());
          offering[region] = 0;
        end
    end

    // next inputs
    if (generator != GEN_NONE && !finishing)
      generate_traffic();
    for (int region = 0; region < REGIONS; region++) begin
      if (!offering[region] && pending[region].size() != 0) begin
        if (pending[region][0].delay > 0)
          pending[region][0].delay--;
        else
          offering[region] = 1;
      end
      mx_valid[region] <= offering[region];
      if (offering[region])
        mx_hit[24 * region +: 24] <= pending[region][0].hit;
      else if (garbage_when_idle)
        mx_hit[24 * region +: 24] <= 24'(next_random());
    end
    ser_ready <= !ser_hold_low && (ser_duty >= 100 || chance(ser_duty));
  end

  // probes inside the design
  // The sign-off's benches may not reach inside the design, because its mutant and netlist runs flatten it, so
  // these are built only with HCL_PROBES, in the simulator's own RTL runs.
  localparam int FAULT_ADDRESS = 'h5a;
  localparam int FAULT_BIT = 13;
  bit faults_on = 0;

`ifdef HCL_PROBES
  localparam bit PROBES = 1;

  // the event builder's merge input, before the edge that writes the records
  always @(negedge clk)
    if (rst_n && powered)
      check_border_writes(dut.u_event_builder.queue_push);

  // stuck-at-one cells in ring SRAM p of each partition p and in output FIFO SRAM 1
`define HCL_STUCK_CELL(SRAM) SRAM.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDRESS][FAULT_BIT] = 1'b1
  always @(negedge clk)
    if (faults_on) begin
      `HCL_STUCK_CELL(dut.u_part0.g_region[0].u_region.u_ring.u_sram);
      `HCL_STUCK_CELL(dut.u_part1.g_region[1].u_region.u_ring.u_sram);
      `HCL_STUCK_CELL(dut.u_part2.g_region[2].u_region.u_ring.u_sram);
      `HCL_STUCK_CELL(dut.u_part3.g_region[3].u_region.u_ring.u_sram);
      `HCL_STUCK_CELL(dut.u_output_fifo.g_sram[1].u_sram);
    end
`else
  localparam bit PROBES = 0;
`endif

  // every station with CONFIG starts from value, held over one ring_clk edge
  task automatic preload_seu_counts(bit [15:0] value);
`ifdef HCL_PROBES
    @(negedge ring_clk);
    force dut.u_west_registers.seu_count = value;
    force dut.u_part0.u_registers.seu_count = value;
    force dut.u_part1.u_registers.seu_count = value;
    force dut.u_part2.u_registers.seu_count = value;
    force dut.u_part3.u_registers.seu_count = value;
    @(negedge ring_clk);
    release dut.u_west_registers.seu_count;
    release dut.u_part0.u_registers.seu_count;
    release dut.u_part1.u_registers.seu_count;
    release dut.u_part2.u_registers.seu_count;
    release dut.u_part3.u_registers.seu_count;
`endif
  endtask

  // register ring
  bit ring_busy = 0;
  int ring_edges = 0;

  always @(negedge ring_clk) begin
    ring_edges++;
    if (ring_edges > 2 && !ring_rst_n && ring_out)
      fail("ring_out high during the ring reset");
    if (ring_edges > 2 && ring_rst_n && !ring_busy && ring_out)
      fail("ring_out high with no frame in flight");
  end

  task automatic ring_frame(input int station, input bit write, input int address, input bit [15:0] data,
                            output bit [15:0] read_data, output bit ack, output bit returned);
    bit [28:0] frame;
    bit [28:0] reply;
    int latency;
    frame = {1'b1, 4'(station), write, 6'(address), data, 1'b0};
    reply = '0;
    returned = 0;
    latency = 0;
    @(negedge ring_clk);
    ring_busy = 1;
    fork
      begin
        for (int index = 28; index >= 0; index--) begin
          ring_in = frame[index];
          @(negedge ring_clk);
        end
        ring_in = 1'b0;
      end
      begin
        for (int waited = 0; waited < 48 && !returned; waited++) begin
          @(negedge ring_clk);
          if (ring_out) begin
            returned = 1;
            latency = waited + 1;
          end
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
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_busy = 0;
    read_data = reply[16:1];
    ack = reply[0];
    if (!returned)
      return;
    // six stations of one ring_clk cycle each
    if (latency != 6)
      fail($sformatf("ring frame took %0d ring_clk cycles, expected 6", latency));
    if (reply[27:17] != frame[27:17])
      fail($sformatf("ring frame header %03h came back as %03h", frame[27:17], reply[27:17]));
  endtask

  // frames one idle bit apart, each reply taken as it comes back
  task automatic ring_sequence(input bit [28:0] frames[$], output bit [28:0] replies[$]);
    replies = {};
    @(negedge ring_clk);
    ring_busy = 1;
    fork
      begin
        foreach (frames[frame]) begin
          for (int index = 28; index >= 0; index--) begin
            ring_in = frames[frame][index];
            @(negedge ring_clk);
          end
          ring_in = 1'b0;
          @(negedge ring_clk);
        end
      end
      begin
        foreach (frames[frame]) begin
          bit [28:0] reply;
          bit seen;
          reply = '0;
          seen = 0;
          for (int waited = 0; waited < 48 && !seen; waited++) begin
            @(negedge ring_clk);
            seen = ring_out;
          end
          if (seen) begin
            reply[28] = 1'b1;
            for (int index = 27; index >= 0; index--) begin
              @(negedge ring_clk);
              reply[index] = ring_out;
            end
          end
          replies.push_back(reply);
        end
      end
    join
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_busy = 0;
  endtask

  // broadcast writes to one CONFIG copy, each scrubbed in the next cycle, with no reply taken
  task automatic corrupting_writes(int count);
    bit [28:0] frame;
    frame = {1'b1, 4'(BROADCAST), 1'b1, 6'(REG_CONFIG), config_value(1, 5), 1'b0};
    @(negedge ring_clk);
    ring_busy = 1;
    repeat (count) begin
      for (int index = 28; index >= 0; index--) begin
        ring_in = frame[index];
        @(negedge ring_clk);
      end
      ring_in = 1'b0;
      @(negedge ring_clk);
    end
    repeat (8) @(negedge ring_clk);
    ring_busy = 0;
  endtask

  // ID reads of every station, one idle bit apart
  task automatic ring_burst();
    bit [28:0] frames[$];
    bit [28:0] replies[$];
    for (int station = 0; station <= STATION_EAST; station++)
      frames.push_back({1'b1, 4'(station), 1'b0, 6'(REG_ID), 16'h0000, 1'b0});
    ring_sequence(frames, replies);
    for (int station = 0; station <= STATION_EAST; station++)
      if (replies[station] != {1'b1, 4'(station), 1'b0, 6'(REG_ID), 16'h4801 | 16'(station << 4), 1'b1})
        fail($sformatf("frame %0d of a burst came back as %08h", station, replies[station]));
  endtask

  task automatic ring_write(int station, int address, bit [15:0] data);
    bit [15:0] echo;
    bit ack;
    bit returned;
    ring_frame(station, 1'b1, address, data, echo, ack, returned);
    if (!returned)
      fail($sformatf("ring write to station %0d address %02h did not return", station, address));
    else if (!ack || echo != data)
      fail($sformatf("ring write to station %0d address %02h: ack %0d data %04h, sent %04h", station, address,
                     ack, echo, data));
  endtask

  task automatic ring_read(int station, int address, output bit [15:0] data);
    bit ack;
    bit returned;
    ring_frame(station, 1'b0, address, 16'h0000, data, ack, returned);
    if (!returned)
      fail($sformatf("ring read of station %0d address %02h did not return", station, address));
    else if (!ack)
      fail($sformatf("ring read of station %0d address %02h not acknowledged", station, address));
  endtask

  task automatic ring_expect(int station, int address, bit [15:0] value, string name);
    bit [15:0] data;
    ring_read(station, address, data);
    if (data != value)
      fail($sformatf("%s at station %0d address %02h reads %04h, expected %04h", name, station, address, data,
                     value));
  endtask

  function automatic bit [15:0] config_value(int window, int idle);
    return {12'(idle), 2'b00, 2'(window - 1)};
  endfunction

  // the last station to see a broadcast is polled; the others finished earlier
  task automatic wait_apply(int station);
    bit [15:0] data;
    for (int poll = 0; poll < 8; poll++) begin
      ring_read(station, REG_APPLY, data);
      if (data[0] == 1'b0)
        break;
    end
    if (data[1:0] != 2'b10)
      fail($sformatf("APPLY of station %0d reads %04h after the apply", station, data));
  endtask

  task automatic apply_config(int window, int idle);
    ring_write(BROADCAST, REG_CONFIG, config_value(window, idle));
    apply_written(window, idle);
  endtask

  // The core captures the apply at a time that the bench does not see, so until the apply has ended a region may
  // release its hits by the new idle limit as well as by the old one.
  task automatic apply_written(int window, int idle);
    applying_idle_limit = idle;
    for (int region = 0; region < REGIONS; region++)
      if (idle > 0 && model.idle_count[region] >= idle_release_count(idle))
        idle_events[region]++;
    ring_write(BROADCAST, REG_APPLY, 16'h0001);
    wait_apply(4);
    model.window_crossings = window;
    model.idle_limit = idle;
    applying_idle_limit = -1;
  endtask

  task automatic snapshot();
    bit [15:0] data;
    ring_write(BROADCAST, REG_SNAPSHOT, 16'h0001);
    for (int station = 0; station <= STATION_EAST; station++) begin
      for (int poll = 0; poll < 8; poll++) begin
        ring_read(station, REG_SNAPSHOT, data);
        if (data[0] == 1'b0)
          break;
      end
      if (data[0])
        fail($sformatf("snapshot of station %0d still pending", station));
    end
  endtask

  task automatic check_counters();
    snapshot();
    for (int region = 0; region < REGIONS; region++) begin
      ring_expect(1 + region / 4, REG_UNCLUSTERED + region % 4, 16'(model.unclustered[region]),
                  $sformatf("UNCLUSTERED of region %0d", region));
      ring_expect(1 + region / 4, REG_MALFORMED + region % 4, 16'(model.malformed[region]),
                  $sformatf("MALFORMED of region %0d", region));
    end
    ring_expect(STATION_EAST, REG_WORDS_OUT, 16'(words_since_reset), "WORDS_OUT");
    ring_expect(STATION_EAST, REG_MERGE_WORDS, 16'(merge_words_since_reset), "MERGE_WORDS");
  endtask

  // sequencing, always between edges
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ports_open(int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while (mx_ready != 16'hffff && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (mx_ready != 16'hffff)
      fail($sformatf("ports did not open within %0d cycles (mx_ready %04h)", limit, mx_ready));
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #400;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ports_open(2000);
    powered = 1;
  endtask

  task automatic core_reset(int length);
    #(period_ns / 3.0);
    rst_n = 1'b0;
    flush_expected();
    model.reset();
    words_since_reset = 0;
    merge_words_since_reset = 0;
    cycles(length);
    rst_n = 1'b1;
    wait_ports_open(2000);
  endtask

  task automatic stop_traffic();
    @(negedge clk);
    generator = GEN_NONE;
    for (int region = 0; region < REGIONS; region++)
      if (!offering[region])
        pending[region].delete();
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((outstanding() != 0 || ports_busy()) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding() != 0 || ports_busy()) begin
      fail($sformatf("%0d records still outstanding after %0d cycles", outstanding(), limit));
      for (int region = 0; region < REGIONS; region++)
        if (expected[region].size() != 0)
          $display("  region %0d: %0d hits left, next %06h label %0d", region, expected[region].size(),
                   expected[region][0].hit, expected[region][0].label);
      flush_expected();
    end
    cycles(8);
  endtask

  function automatic bit ports_busy();
    for (int region = 0; region < REGIONS; region++)
      if (pending[region].size() != 0)
        return 1;
    return 0;
  endfunction

  // directed steps: hits offered on one edge, waiting for every handshake
  task automatic offer(int region, bit [23:0] hit, int delay = 0);
    offer_t entry;
    entry.hit = hit;
    entry.delay = delay;
    pending[region].push_back(entry);
  endtask

  task automatic step(int limit = 400);
    int waited;
    waited = 0;
    @(negedge clk);
    while (ports_busy() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (ports_busy())
      fail($sformatf("hits not accepted within %0d cycles", limit));
  endtask

  task automatic send(int region, bit [23:0] hit);
    offer(region, hit);
    step();
  endtask

  task automatic send_pair(int west, bit [23:0] west_hit, bit [23:0] east_hit);
    offer(west, west_hit);
    offer(west + 1, east_hit);
    step();
    if (last_accept_cycle[west] != last_accept_cycle[west + 1])
      fail($sformatf("pair of regions %0d and %0d not accepted on one edge", west, west + 1));
  endtask

  // idle limit passes, so every window is clear again
  task automatic settle();
    drain(4000);
    cycles(model.idle_limit + 16);
    drain(1000);
  endtask

  function automatic void report_window(string hits_name, bit records);
    real hits_rate;
    real slot_rate;
    hits_rate = window_cycles == 0 ? 0.0 : real'(window_hits) / real'(window_cycles);
    slot_rate = window_cycles == 0 ? 0.0 : real'(window_slots) / real'(window_cycles);
    $display("steady window of %0d cycles: %0d hit records, %0d record slots", window_cycles, window_hits,
             window_slots);
    if (records)
      $display("FIGURE records_per_cycle %.4f", slot_rate);
    $display("FIGURE %s %.4f", hits_name, hits_rate);
  endfunction

  // the window opens once every port has been held back by a full ring
  task automatic wait_saturated(int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    closed_seen = '0;
    while (closed_seen != 16'hffff && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (closed_seen != 16'hffff)
      fail($sformatf("ports %04h never held back, so the output was not saturated", ~closed_seen));
  endtask

  task automatic measure(int length);
    measuring = 1;
    cycles(length);
    measuring = 0;
  endtask

  function automatic void final_checks();
    if (outstanding() != 0)
      fail($sformatf("%0d records never left", outstanding()));
    if (PROBES) begin
      for (int queue = 0; queue < BORDER_QUEUES; queue++)
        if (border_due[queue].size() != 0)
          fail($sformatf("%0d border merges never written into queue %0d", border_due[queue].size(), queue));
      $display("%0d border merges reached the event builder %0d cycles after their handshakes", border_checked,
               BORDER_LATENCY);
    end
    $display("%0d hits accepted (%0d malformed), %0d hit records, %0d merge records, %0d fills", accepted_total,
             malformed_total, hit_records_total, merge_records_total, fill_records_total);
    $display("model: %0d allocations, %0d merges suppressed, %0d jumps, %0d idle clears", model.allocations,
             model.suppressed, model.jumps, model.idle_clears);
  endfunction

  // tests
  function automatic void intent(bit condition, string what);
    if (!condition)
      fail($sformatf("scenario not reached: %s", what));
  endfunction

  // a list such as backpressure,packing runs its tests in turn, each later one on the design as the one before left it
  task automatic run_test();
    string name;
    int start;
    start = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        name = test_name.substr(start, index - 1);
        start = index + 1;
        run_one(name);
      end
  endtask

  task automatic run_one(string name);
    case (name)
      "workload": test_workload();
      "clustered": test_clustered();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "config": test_config();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "directed": test_directed();
      "random": test_random();
      "packing": test_packing();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // all ports bursting, clusters inside their regions, serializer always ready
  task automatic test_workload();
    power_up();
    garbage_when_idle = 0;
    ser_duty = 100;
    crossing_period = 4;
    generator = GEN_WORKLOAD;
    wait_saturated(2000);

    // the window opens 200 cycles after the last ring has filled and closes when the ports stop
    cycles(200);
    steady_check = 1;
    measure(1600);
    steady_check = 0;
    stop_traffic();
    drain(20000);
    report_window("hits_per_cycle", 0);
    if (steady_gaps != 0)
      fail($sformatf("no output word in %0d cycles of the steady window", steady_gaps));
    intent(merge_records_total == 0, "workload without merge records");
  endtask

  task automatic clustered_phase(int window, int idle, int delay_limit, int length, bit saturate);
    apply_config(window, idle);
    gap_percent = delay_limit > 0 ? 100 : 0;
    max_quiet = delay_limit;
    generator = GEN_CLUSTERED;
    if (saturate) begin
      wait_saturated(3000);
      cycles(100);
      measure(length);
    end else begin
      cycles(length);
    end
    stop_traffic();
    settle();
  endtask

  // clusters across region and partition borders
  task automatic test_clustered();
    power_up();
    border_percent = 60;
    pair_percent = 20;
    clustered_phase(2, 200, 0, 1000, 1);
    clustered_phase(4, 200, 10, 700, 0);
    clustered_phase(1, 200, 10, 700, 0);
    clustered_phase(3, 200, 10, 700, 0);
    report_window("clustered_hits_per_cycle", 1);
    intent(merge_records_total > 100, "clustered traffic with merge records");
    check_counters();
  endtask

  task automatic wait_all_closed(int limit);
    int waited;
    int closed;
    waited = 0;
    closed = 0;
    while (closed < 64 && waited < limit) begin
      @(negedge clk);
      waited++;
      closed = mx_ready == '0 ? closed + 1 : 0;
    end
    if (closed < 64)
      fail($sformatf("ports %04h still open after %0d cycles of a stalled serializer", mx_ready, limit));
  endtask

  // every border gets a touching pair in every crossing, so every hit makes a merge record
  task automatic merge_storm(int first, int steps);
    for (int index = first; index < first + steps; index++) begin
      int row;
      row = (3 * index) % 250;
      for (int region = 0; region < REGIONS; region++) begin
        offer_t entry;
        entry.delay = 0;
        if ((region & 1) == (index & 1) && region < 15)
          entry.hit = make_hit(15, pixel_addr(row, 1), 0, index % 512);
        else if ((region & 1) != (index & 1) && region > 0)
          entry.hit = make_hit(0, pixel_addr(row + 1, 0), 0, index % 512);
        else
          entry.hit = make_hit(8, pixel_addr(row, 0), 0, index % 512);
        pending[region].push_back(entry);
      end
    end
  endtask

  task automatic test_backpressure();
    int accepted_before;
    power_up();

    // every ring fills behind a stalled serializer
    ser_hold_low = 1;
    generator = GEN_WORKLOAD;
    wait_all_closed(6000);
    for (int region = 0; region < REGIONS; region++)
      if (accepted_region[region] - output_region[region] < RING_LIMIT - 2)
        fail($sformatf("region %0d closed with only %0d hits held", region,
                       accepted_region[region] - output_region[region]));
    accepted_before = accepted_total;
    cycles(300);
    if (accepted_total != accepted_before)
      fail("hits accepted while every ring was full");
    ser_hold_low = 0;
    cycles(400);
    stop_traffic();
    drain(20000);

    // touching pairs keep making merges while the serializer is stalled
    generator = GEN_CLUSTERED;
    border_percent = 80;
    pair_percent = 60;
    cycles(300);
    ser_hold_low = 1;
    cycles(1500);
    ser_hold_low = 0;
    cycles(400);
    stop_traffic();
    drain(20000);

    // serializer ready in a third of the cycles
    ser_duty = 30;
    pair_percent = 30;
    generator = GEN_CLUSTERED;
    cycles(1200);
    stop_traffic();
    drain(30000);
    ser_duty = 100;
    settle();

    // merge queues fill at every border behind a stalled serializer
    apply_config(1, 200);
    ser_hold_low = 1;
    closed_seen = '0;
    merge_storm(0, 120);
    cycles(1500);
    intent(closed_seen[14:0] == 15'h7fff, $sformatf("ports %04h closed by full merge queues", closed_seen));
    ser_hold_low = 0;
    drain(20000);
    merge_storm(120, 120);
    drain(20000);
    settle();
    intent(merge_records_total > 1000, "merge records under back-pressure");
    check_counters();
  endtask

  // word packing across partitions
  longint packing_edges = 0;
  int spread_count[REGIONS];
  bit [15:0] spread_ports = '0;
  int pair_west = 0;
  int pair_count = 0;
  // a port that offers a spread hit only in every trickle_period-th cycle, and ports that offer one with a chance
  // of sparse_percent in each cycle, beside the spread ports
  int trickle_port = -1;
  int trickle_period = 1;
  bit [15:0] sparse_ports = '0;
  int sparse_percent = 0;

  // Each spread port offers a hit in every cycle, on a pixel that touches none of the 1023 hits of its region before
  // it, and the crossing moves on three times in ten cycles. The two regions of a pair get a touching pair, in one
  // row and crossing, whenever both ports are free.
  function automatic void packing_traffic();
    packing_edges++;
    if (generator == GEN_SPREAD) begin
      for (int region = 0; region < REGIONS; region++)
        if (pending[region].size() == 0 && (spread_ports[region] ||
            (region == trickle_port && packing_edges % trickle_period == 0) ||
            (sparse_ports[region] && chance(sparse_percent)))) begin
          offer_t entry;
          int index;
          index = spread_count[region]++;
          entry.hit = make_hit(2 * (index % 8), pixel_addr(2 * ((index / 8) % 128), 0), 0,
                               int'((packing_edges * 3 / 10) % 512));
          entry.delay = 0;
          pending[region].push_back(entry);
        end
    end else if (pending[pair_west].size() == 0 && pending[pair_west + 1].size() == 0) begin
      offer_t entry;
      int row;
      row = 1 + (7 * pair_count) % 250;
      entry.delay = 0;
      entry.hit = make_hit(15, pixel_addr(row, 1), 0, pair_count % 512);
      pending[pair_west].push_back(entry);
      entry.hit = make_hit(0, pixel_addr(row, 0), 0, pair_count % 512);
      pending[pair_west + 1].push_back(entry);
      pair_count++;
    end
  endfunction

  function automatic void clear_window();
    window_cycles = 0;
    window_hits = 0;
    window_slots = 0;
  endfunction

  task automatic packing_spread(bit [15:0] ports, string name);
    real rate;
    spread_ports = ports;
    generator = GEN_SPREAD;
    cycles(100);
    clear_window();
    measure(500);
    stop_traffic();
    drain(20000);
    rate = real'(window_hits) / real'(window_cycles);
    $display("ports %s: %.4f hits per cycle", name, rate);
    if (rate < 1.99)
      fail($sformatf("ports %s bursting gave %.4f hits per cycle, expected 2", name, rate));
  endtask

  // Two ports burst and a third partition sends lone hits now and then. Every grant must bring a word, so the
  // output stays full.
  task automatic packing_trickle(bit [15:0] ports, int port, int period, bit [15:0] sparse, int percent,
                                 string name);
    real rate;
    spread_ports = ports;
    trickle_port = port;
    trickle_period = period;
    sparse_ports = sparse;
    sparse_percent = percent;
    generator = GEN_SPREAD;
    cycles(300);
    clear_window();
    measure(1000);
    stop_traffic();
    trickle_port = -1;
    sparse_ports = '0;
    drain(20000);
    rate = real'(window_hits) / real'(window_cycles);
    $display("%s: %.4f hits per cycle", name, rate);
    if (rate < 1.99)
      fail($sformatf("%s gave %.4f hits per cycle, expected 2", name, rate));
  endtask

  // 200 aged hits in each of two regions wait behind a stalled serializer
  task automatic packing_backlog(int first, int second);
    real rate;
    ser_hold_low = 1;
    for (int index = 0; index < 200; index++) begin
      offer(first, make_hit(2 * (index % 8), pixel_addr(2 * (index / 8), 0), 0, 100));
      offer(second, make_hit(2 * (index % 8), pixel_addr(2 * (index / 8), 0), 0, 100));
    end
    offer(first, make_hit(1, pixel_addr(200, 0), 0, 104));
    offer(second, make_hit(1, pixel_addr(200, 0), 0, 104));
    step(1000);
    cycles(600);
    ser_hold_low = 0;
    cycles(1);
    clear_window();
    measure(180);
    drain(20000);
    rate = real'(window_hits) / real'(window_cycles);
    $display("backlog of regions %0d and %0d: %.4f hits per cycle", first, second, rate);
    if (rate < 1.99)
      fail($sformatf("backlog of regions %0d and %0d left at %.4f hits per cycle, expected 2", first, second, rate));
  endtask

  // every pair makes one merge record, so it needs two words
  task automatic packing_pairs(int west);
    int accepted_before;
    real port_rate;
    real pair_rate;
    pair_west = west;
    generator = GEN_PAIRS;
    cycles(300);
    clear_window();
    accepted_before = accepted_region[west];
    measure(1000);
    port_rate = real'(accepted_region[west] - accepted_before) / real'(window_cycles);
    pair_rate = real'(window_hits) / 2.0 / real'(window_cycles);
    stop_traffic();
    drain(20000);
    $display("pairs of regions %0d and %0d: port rate %.4f, %.4f pairs out per cycle, %0d merge words", west,
             west + 1, port_rate, pair_rate, (window_slots - window_hits) / 2);
    if (port_rate < 0.45 || pair_rate < 0.45)
      fail($sformatf("pairs of regions %0d and %0d ran at %.4f of the port rate and %.4f out, expected 0.5", west,
                     west + 1, port_rate, pair_rate));
  endtask

  task automatic test_packing();
    if (powered)
      core_reset(10);
    else
      power_up();
    ser_duty = 100;
    ser_hold_low = 0;
    apply_config(4, 512);
    packing_spread(16'h0022, "1 and 5");
    packing_spread(16'h0441, "0, 6 and 10");
    packing_spread(16'h2200, "9 and 13");
    packing_spread(16'h000c, "2 and 3");
    packing_trickle(16'h0022, 9, 3, '0, 0, "ports 1 and 5 with port 9 every third cycle");
    packing_trickle(16'h0022, 9, 5, '0, 0, "ports 1 and 5 with port 9 every fifth cycle");
    packing_trickle(16'h0022, -1, 1, 16'hffdd, 2, "ports 1 and 5 with the others at 2%");
    packing_backlog(5, 9);
    apply_config(1, 512);
    packing_pairs(3);
    packing_pairs(2);
    check_counters();
  endtask

  task automatic ring_reset(int length);
    @(negedge ring_clk);
    #7;
    ring_rst_n = 1'b0;
    repeat (length) @(negedge ring_clk);
    #7;
    ring_rst_n = 1'b1;
  endtask

  // a frame right after the ring reset either returns whole or is dropped
  task automatic ring_first_access();
    bit [15:0] data;
    bit ack;
    bit returned;
    ring_frame(STATION_WEST, 1'b0, REG_ID, 16'h0000, data, ack, returned);
    if (returned && (!ack || data != 16'h4801))
      fail($sformatf("first frame after the ring reset returned ack %0d data %04h", ack, data));
    if (!returned)
      $display("first frame after the ring reset was dropped");
  endtask

  // frames on a line sampled once a ring_clk cycle, with the cycle of each start bit counted from first
  localparam int RELEASE_CYCLES = 100;

  function automatic string ring_frames_on(bit [RELEASE_CYCLES-1:0] line, int first);
    string text;
    string kind;
    bit [28:0] frame;
    int cycle;
    text = "";
    cycle = 0;
    while (cycle < RELEASE_CYCLES) begin
      if (!line[cycle]) begin
        cycle++;
      end else if (cycle + 28 >= RELEASE_CYCLES) begin
        text = {text, $sformatf(" [cut off after %0d cycles]", cycle - first)};
        break;
      end else begin
        for (int index = 0; index < 29; index++)
          frame[28 - index] = line[cycle + index];
        if (frame[23])
          kind = "write";
        else
          kind = "read";
        text = {text, $sformatf(" [after %0d cycles: station %0d %s address %02h data %04h ack %0d]", cycle - first,
                                frame[27:24], kind, frame[22:17], frame[16:1], frame[0])};
        cycle += 29;
      end
    end
    return text == "" ? " nothing" : text;
  endfunction

  // A ring reset alone, then a write whose start bit meets the given ring_clk edge after the release, and a read
  // of CONFIG of station 1 the given number of idle bits behind it. Cycle 0 is the one in which the release falls,
  // and a start bit sent in cycle c comes back in cycle c + 6. With late set, the synchronizer of the top (1) or
  // of partition 0 (2) takes the release one edge late.
  task automatic ring_start_after_reset(int edge_number, int gap, int station, int address, bit [15:0] data,
                                        bit taken, int late);
    bit [28:0] write_frame;
    bit [28:0] read_frame;
    bit [28:0] write_reply;
    bit [28:0] read_reply;
    bit [RELEASE_CYCLES-1:0] sent;
    bit [RELEASE_CYCLES-1:0] expected;
    bit [RELEASE_CYCLES-1:0] seen;
    int first;
    string name;
    name = $sformatf("write to station %0d address %02h at edge %0d", station, address, edge_number);
    if (late == 1)
      name = {name, " with the top late"};
    if (late == 2)
      name = {name, " with partition 0 late"};
    write_frame = {1'b1, 4'(station), 1'b1, 6'(address), data, 1'b0};
    read_frame = {1'b1, 4'd1, 1'b0, 6'(REG_CONFIG), 16'h0000, 1'b0};
    write_reply = {write_frame[28:1], 1'b1};
    read_reply = {read_frame[28:17], 16'h2003, 1'b1};
    first = edge_number - 1;
    sent = '0;
    expected = '0;
    seen = '0;
    for (int index = 0; index < 29; index++) begin
      sent[first + index] = write_frame[28 - index];
      sent[first + 29 + gap + index] = read_frame[28 - index];
      if (taken)
        expected[first + 6 + index] = write_reply[28 - index];
      expected[first + 35 + gap + index] = read_reply[28 - index];
    end

    ring_busy = 1;
    ring_reset(6);
`ifdef HCL_PROBES
    if (late == 1)
      force dut.u_ring_reset.stage1 = 1'b0;
    if (late == 2)
      force dut.u_part0.u_ring_reset.stage1 = 1'b0;
`endif
    fork
      for (int cycle = 0; cycle < RELEASE_CYCLES; cycle++) begin
        ring_in = sent[cycle];
        @(negedge ring_clk);
`ifdef HCL_PROBES
        if (cycle == 0) begin
          release dut.u_ring_reset.stage1;
          release dut.u_part0.u_ring_reset.stage1;
        end
`endif
      end
      for (int cycle = 1; cycle < RELEASE_CYCLES; cycle++) begin
        @(negedge ring_clk);
        seen[cycle] = ring_out;
      end
    join
    ring_in = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_busy = 0;

    if (seen != expected)
      fail($sformatf("%s after the ring reset: ring_out carried%s, expected%s", name, ring_frames_on(seen, first),
                     ring_frames_on(expected, first)));
    for (int index = 0; index <= 4; index++)
      ring_expect(index, REG_CONFIG, 16'h2003, $sformatf("CONFIG after a %s", name));
  endtask

  // the ring reset is asserted while ring_out carries the data bits of a broadcast read, and a core reset follows
  // before the next ring_clk edge, so no apply can be in progress and the reload must bring the reset CONFIG
  task automatic ring_reset_in_frame(int length);
    bit [28:0] frame;
    frame = {1'b1, 4'(BROADCAST), 1'b0, 6'(REG_ID), 16'hffff, 1'b0};
    @(negedge ring_clk);
    ring_busy = 1;
    for (int index = 28; index >= 10; index--) begin
      ring_in = frame[index];
      @(negedge ring_clk);
    end
    @(posedge ring_clk);
    #2;
    intent(ring_out == 1'b1, "ring_out high when the ring reset is asserted");
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    #1;
    if (ring_out)
      fail("ring_out high right after the ring reset was asserted");
    fork
      core_reset(4);
      begin
        repeat (length) begin
          @(posedge ring_clk);
          #1;
          if (ring_out)
            fail("ring_out high after a ring_clk edge during the ring reset");
        end
        @(negedge ring_clk);
        #7;
        ring_rst_n = 1'b1;
        repeat (2) @(negedge ring_clk);
        ring_busy = 0;
      end
    join
  endtask

  task automatic check_station_defaults();
    for (int station = 0; station <= 4; station++) begin
      ring_expect(station, REG_CONFIG, 16'h2003, "CONFIG after ring reset");
      ring_expect(station, REG_TMR_MASK, 16'h0007, "TMR_MASK after ring reset");
      ring_expect(station, REG_SEU_COUNT, 16'h0000, "SEU_COUNT after ring reset");
    end
  endtask

  task automatic test_resets();
    power_up();
    apply_config(2, 150);
    border_percent = 60;
    pair_percent = 20;
    malformed_percent = 3;
    gap_percent = 100;
    max_quiet = 8;

    // core reset alone in mid-traffic
    generator = GEN_CLUSTERED;
    cycles(600);
    core_reset(20);
    cycles(600);
    stop_traffic();
    settle();
    check_counters();
    intent(model.malformed[0] + model.malformed[5] + model.malformed[10] + model.malformed[15] > 0,
           "malformed hits counted before the ring reset");

    // ring reset alone in mid-traffic, the core keeps W = 2
    generator = GEN_CLUSTERED;
    cycles(300);
    ring_reset(6);
    ring_first_access();
    cycles(300);
    stop_traffic();
    settle();
    check_station_defaults();
    for (int region = 0; region < REGIONS; region += 5)
      ring_expect(1 + region / 4, REG_MALFORMED + region % 4, 16'h0000, "MALFORMED after ring reset");
    ring_expect(STATION_EAST, REG_WORDS_OUT, 16'h0000, "WORDS_OUT after ring reset");

    // frames that start as the ring reset ends, dropped whole at the first two edges and taken from the third;
    // the low data bits of the writes to CONFIG are set, so that a drop that ends early starts a stray frame
    ring_start_after_reset(1, 32, 1, 'h3c, 16'h1abc, 0, 0);
    ring_start_after_reset(1, 1, 1, 'h3c, 16'h1abc, 0, 0);
    ring_start_after_reset(2, 1, 1, 'h3c, 16'h1abc, 0, 0);
    ring_start_after_reset(2, 1, STATION_WEST, REG_CONFIG, 16'h1abf, 0, 0);
    ring_start_after_reset(1, 1, BROADCAST, REG_CONFIG, 16'h1abf, 0, 0);
    ring_start_after_reset(3, 1, 1, 'h3c, 16'h1abc, 1, 0);
`ifdef HCL_PROBES
    // synchronizers that take the release one edge late
    ring_start_after_reset(1, 1, BROADCAST, REG_CONFIG, 16'h1abf, 0, 1);
    ring_start_after_reset(3, 1, 1, 'h3c, 16'h1abc, 0, 1);
    ring_start_after_reset(3, 1, 1, 'h3c, 16'h1abc, 1, 2);
`endif

    // ring reset while the apply of W = 1 is still in progress
    ring_write(BROADCAST, REG_CONFIG, config_value(1, 150));
    ring_write(BROADCAST, REG_APPLY, 16'h0001);
    ring_reset(6);
    model.window_crossings = 1;
    cycles(20);
    generator = GEN_CLUSTERED;
    cycles(600);
    stop_traffic();
    settle();
    check_station_defaults();

    // a core reset reloads the held register, which is back at its reset value
    core_reset(10);
    model.window_crossings = 4;
    model.idle_limit = 512;
    generator = GEN_CLUSTERED;
    cycles(600);
    stop_traffic();
    settle();
    check_counters();

    // with W = 2 held, a ring reset and then a core reset leave every partition at W = 4
    apply_config(2, 150);
    settle();
    ring_reset_in_frame(6);
    model.window_crossings = 4;
    model.idle_limit = 512;
    for (int region = 1; region < REGIONS; region += 4) begin
      send(region, make_hit(3, pixel_addr(40, 0), 0, 100));
      send(region, make_hit(9, pixel_addr(80, 0), 0, 102));
      intent(last_label[region] == 1, "label 0 still taken two crossings later");
    end
    settle();
    check_station_defaults();
    check_counters();
  endtask

  task automatic label_burst(int region, int count, int ts);
    for (int index = 0; index < count; index++)
      send(region, make_hit(2 * (index % 8), pixel_addr(4 * (index / 8) + 100, 0), 0, ts));
  endtask

  task automatic test_config();
    bit [15:0] data;
    bit [15:0] old_value;
    bit ack;
    bit returned;
    power_up();

    // identity and reset values
    for (int station = 0; station <= STATION_EAST; station++)
      ring_expect(station, REG_ID, 16'h4801 | 16'(station << 4), "ID");
    for (int station = 0; station <= 4; station++) begin
      ring_expect(station, REG_CONFIG, 16'h2003, "CONFIG at reset");
      ring_expect(station, REG_TMR_MASK, 16'h0007, "TMR_MASK at reset");
      ring_expect(station, REG_SEU_COUNT, 16'h0000, "SEU_COUNT at reset");
      ring_expect(station, REG_APPLY, 16'h0002, "APPLY after the reload");
    end
    ring_expect(STATION_EAST, REG_CONFIG, 16'h0000, "east station CONFIG");
    ring_burst();
    ring_expect(2, 'h3f, 16'h0000, "unused address");
    ring_expect(STATION_WEST, 'h07, 16'h0000, "unused address");

    // broadcast reads and unknown stations are taken by nobody
    ring_frame(BROADCAST, 1'b0, REG_ID, 16'ha5c3, data, ack, returned);
    if (!returned || ack || data != 16'ha5c3)
      fail($sformatf("broadcast read returned %0d ack %0d data %04h", returned, ack, data));
    ring_frame(9, 1'b1, REG_CONFIG, 16'h0010, data, ack, returned);
    if (!returned || ack || data != 16'h0010)
      fail($sformatf("write to station 9 returned %0d ack %0d data %04h", returned, ack, data));

    // each station holds its own CONFIG
    for (int station = 0; station <= 4; station++)
      ring_write(station, REG_CONFIG, 16'h0100 * 16'(station + 1) | 16'(station % 4));
    for (int station = 0; station <= 4; station++)
      ring_expect(station, REG_CONFIG, 16'h0100 * 16'(station + 1) | 16'(station % 4), "CONFIG per station");
    ring_write(BROADCAST, REG_CONFIG, config_value(3, 300) | 16'h000c);
    for (int station = 0; station <= 4; station++)
      ring_expect(station, REG_CONFIG, config_value(3, 300), "CONFIG after broadcast, bits 3:2 read as 0");

    // a corrupted copy is scrubbed back to the majority
    for (int station = 0; station <= 1; station++) begin
      ring_write(station, REG_SEU_COUNT, 16'h0000);
      ring_expect(station, REG_SEU_COUNT, 16'h0000, "SEU_COUNT cleared");
      ring_read(station, REG_CONFIG, old_value);
      ring_write(station, REG_TMR_MASK, 16'h0001);
      ring_expect(station, REG_TMR_MASK, 16'h0001, "TMR_MASK");
      ring_write(station, REG_CONFIG, config_value(1, 77));
      ring_expect(station, REG_CONFIG, old_value, "CONFIG with one copy written");
      ring_expect(station, REG_SEU_COUNT, 16'h0001, "SEU_COUNT after one corrupted copy");
      ring_write(station, REG_TMR_MASK, 16'h0006);
      ring_write(station, REG_CONFIG, config_value(2, 99));
      ring_expect(station, REG_CONFIG, config_value(2, 99), "CONFIG with two copies written");
      ring_expect(station, REG_SEU_COUNT, 16'h0002, "SEU_COUNT after a second correction");
      ring_write(station, REG_TMR_MASK, 16'h0000);
      ring_write(station, REG_CONFIG, config_value(4, 11));
      ring_expect(station, REG_CONFIG, config_value(2, 99), "CONFIG with no copy written");
      ring_write(station, REG_TMR_MASK, 16'h0007);
      ring_write(station, REG_CONFIG, old_value);
      ring_expect(station, REG_SEU_COUNT, 16'h0002, "SEU_COUNT after full writes");
    end

    // every station counts 64 corrections, which reaches bit 6 of SEU_COUNT
    ring_write(BROADCAST, REG_SEU_COUNT, 16'h0000);
    ring_write(BROADCAST, REG_TMR_MASK, 16'h0001);
    begin
      bit [28:0] frames[$];
      bit [28:0] replies[$];
      for (int index = 0; index < SEU_WRITES; index++)
        frames.push_back({1'b1, 4'(BROADCAST), 1'b1, 6'(REG_CONFIG), config_value(1, 5), 1'b0});
      ring_sequence(frames, replies);
      foreach (frames[index])
        if (replies[index] != (frames[index] | 29'd1))
          fail($sformatf("corrupting write %0d came back as %08h", index, replies[index]));
    end
    ring_write(BROADCAST, REG_TMR_MASK, 16'h0007);
    for (int station = 0; station <= 4; station++)
      ring_expect(station, REG_SEU_COUNT, 16'(SEU_WRITES), "SEU_COUNT after a run of corrupting writes");

    // SEU_COUNT counts through 0xf000 and stops at 0xffff, from preloaded counts
    if (PROBES) begin
      ring_write(BROADCAST, REG_TMR_MASK, 16'h0001);
      preload_seu_counts(16'hefff - 16'(SEU_WRITES / 2));
      corrupting_writes(SEU_WRITES);
      for (int station = 0; station <= 4; station++)
        ring_expect(station, REG_SEU_COUNT, 16'hefff + 16'(SEU_WRITES / 2), "SEU_COUNT counted past 0xefff");
      preload_seu_counts(16'hffff - 16'(SEU_WRITES / 2));
      corrupting_writes(SEU_WRITES);
      for (int station = 0; station <= 4; station++)
        ring_expect(station, REG_SEU_COUNT, 16'hffff, "SEU_COUNT saturated");
      ring_write(BROADCAST, REG_TMR_MASK, 16'h0007);
    end

    // status counters over the snapshot
    apply_config(3, 300);
    label_burst(6, 18, 40);
    label_burst(12, 16, 40);
    malformed_percent = 4;
    border_percent = 50;
    pair_percent = 20;
    gap_percent = 100;
    max_quiet = 6;
    generator = GEN_CLUSTERED;
    cycles(300);

    // apply during traffic, only the idle limit changes
    ring_write(BROADCAST, REG_CONFIG, config_value(3, 250));
    ring_write(BROADCAST, REG_APPLY, 16'h0001);
    wait_apply(4);
    model.idle_limit = 250;
    cycles(300);
    stop_traffic();
    settle();
    intent(model.unclustered[6] >= 3 && model.unclustered[12] >= 1, "label 15 counted");
    check_counters();
    ring_expect(STATION_WEST, REG_BIST_STATUS, 16'h0000, "BIST_STATUS before any BIST");
    ring_expect(STATION_WEST, REG_BIST_PARTS, 16'h0000, "BIST_PARTS before any BIST");

    // counters in the core clear with a core reset
    core_reset(8);
    check_counters();

    // an idle clear three crossings after a hit leaves its label busy, in a region of partitions 0 and 3
    apply_config(4, 10);
    begin
      longint first_cycle[REGIONS];
      int clears_before;
      for (int region = 2; region <= 13; region += 11)
        offer(region, make_hit(2, pixel_addr(40, 0), 0, 200));
      step();
      clears_before = model.idle_clears;
      for (int region = 2; region <= 13; region += 11) begin
        intent(last_label[region] == 0, "label 0 before the idle clear");
        first_cycle[region] = last_accept_cycle[region];
        offer(region, make_hit(12, pixel_addr(180, 0), 0, 203), 10);
      end
      step();
      intent(model.idle_clears - clears_before == 2, "one idle clear in each region between the hits");
      for (int region = 2; region <= 13; region += 11) begin
        intent(last_accept_cycle[region] - first_cycle[region] == 12, "port quiet for 11 cycles between the hits");
        intent(last_label[region] == 1, "label 0 busy three crossings after its hit, across the idle clear");
      end
    end
    settle();

    // an idle limit applied below the running count clears at the capture, and the cleared labels stay busy
    // by their timestamps 512 crossings later
    apply_config(4, 400);
    ring_write(BROADCAST, REG_CONFIG, config_value(4, 60));
    begin
      longint last_cycle;
      for (int region = 2; region <= 13; region += 11)
        offer(region, make_hit(2, pixel_addr(40, 0), 0, 40));
      step();
      for (int region = 2; region <= 13; region += 11)
        offer(region, make_hit(12, pixel_addr(180, 0), 0, 40));
      step();
      last_cycle = cycle;
      for (int region = 2; region <= 13; region += 11)
        intent(last_label[region] == 1 && expected[region].size() == 2, "two hits held with labels 0 and 1");
      // the core captures the apply 236 cycles after the last hit
      cycles(26);
      apply_written(4, 60);
      $display("lowered idle limit confirmed %0d cycles after the last hit", cycle - last_cycle);
      for (int region = 2; region <= 13; region += 11)
        if (expected[region].size() != 0)
          fail($sformatf("region %0d still holds %0d hits %0d cycles after its last hit, idle limit lowered to 60",
                         region, expected[region].size(), cycle - last_cycle));
      cycles(int'(last_cycle + 1705 - cycle));
      for (int region = 2; region <= 13; region += 11)
        offer(region, make_hit(12, pixel_addr(180, 1), 0, 40));
      step();
      for (int region = 2; region <= 13; region += 11)
        intent(last_label[region] == 2 && last_merges[region] == 0, "new label beside the cleared hit");
    end
    settle();
  endtask

  // BIST over the register ring
  task automatic start_bist();
    int waited;
    bist_events++;
    ring_write(STATION_WEST, REG_BIST_CTRL, 16'h0001);
    waited = 0;
    while (mx_ready != '0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (mx_ready != '0)
      fail("ports still open after the BIST start");
  endtask

  task automatic wait_bist_end();
    int waited;
    waited = 0;
    while (mx_ready == '0 && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (mx_ready == '0)
      fail("ports did not open after the BIST");
  endtask

  // Both clocks stand at one phase when a timed start begins its frame, so that the hold closes the ports at the
  // same edge counted from there.
  longint ring_phase_ps = -1;

  task automatic align_ring_phase();
    longint phase;
    for (int waited = 0; waited < 16; waited++) begin
      @(negedge ring_clk);
      phase = longint'($realtime * 1000.0) % longint'(period_ns * 1000.0);
      if (ring_phase_ps < 0)
        ring_phase_ps = phase;
      if (phase == ring_phase_ps)
        return;
    end
    fail("no ring_clk edge at the phase of the first timed BIST start");
  endtask

  // every mx_ready falls at one edge, which is returned as the last edge at which the ports were open
  task automatic timed_bist_start(output longint last_open);
    bist_closing = 1;
    start_bist();
    last_open = last_ready_cycle[0];
    for (int region = 1; region < REGIONS; region++)
      if (last_ready_cycle[region] != last_open)
        fail($sformatf("mx_ready[%0d] fell %0d edges after mx_ready[0] at the BIST start", region,
                       last_ready_cycle[region] - last_open));
  endtask

  task automatic timed_bist_end(longint last_open);
    wait_bist_end();
    if (mx_ready != 16'hffff)
      fail($sformatf("ports %04h opened before the others at the end of the BIST", mx_ready));
    if (cycle - last_open < MARCH_CYCLES)
      fail($sformatf("ports opened %0d cycles after they closed, too soon for March C-", cycle - last_open));
    if (outstanding() != 0)
      fail($sformatf("%0d records from before the BIST had not left when the ports opened", outstanding()));
    model.clear_all();
  endtask

  // The SRAM model holds a read data bit at one in the SRAMs whose path contains +sram_fault, either ring SRAM r
  // of partition p (u_partP.g_region[R]) or output FIFO SRAM h (u_output_fifo.g_sram[H]). The BIST must report
  // exactly that SRAM.
  task automatic faulty_bist(string target);
    int part;
    int region;
    int half;
    bit [15:0] status_expected;
    bit [15:0] parts_expected;
    bit [15:0] fail_expected [1:4];
    status_expected = 16'h0006;
    parts_expected = '0;
    for (int station = 1; station <= 4; station++)
      fail_expected[station] = '0;
    if ($sscanf(target, "u_part%d.g_region[%d]", part, region) == 2 && part >= 0 && part < 4 && region >= 0
        && region < 4) begin
      parts_expected[4 * part + region] = 1'b1;
      fail_expected[part + 1][region] = 1'b1;
    end else if ($sscanf(target, "u_output_fifo.g_sram[%d]", half) == 1 && half >= 0 && half < 2) begin
      status_expected[3 + half] = 1'b1;
    end else begin
      fail($sformatf("+sram_fault=%s names no SRAM of the design", target));
      return;
    end

    start_bist();
    wait_bist_end();
    snapshot();
    ring_expect(STATION_WEST, REG_BIST_STATUS, status_expected, $sformatf("BIST_STATUS with %s faulty", target));
    ring_expect(STATION_WEST, REG_BIST_PARTS, parts_expected, $sformatf("BIST_PARTS with %s faulty", target));
    for (int station = 1; station <= 4; station++)
      ring_expect(station, REG_BIST_FAIL, fail_expected[station], $sformatf("BIST_FAIL with %s faulty", target));
  endtask

  task automatic test_bist();
    bit [15:0] data;
    int waited;
    longint closed_at;
    string target;
    int fault_from_ns;
    power_up();
    apply_config(4, 1000);

    // every ring holds hits that have not aged
    for (int round = 0; round < 6; round++) begin
      for (int region = 0; region < REGIONS; region++)
        offer(region, make_hit(1 + 2 * round, pixel_addr(10 + 8 * (region % 4), round & 1), below(3), 50));
      step();
    end
    for (int west = 3; west <= 11; west += 4) begin
      offer(west, make_hit(15, pixel_addr(100, 1), 0, 50));
      offer(west + 1, make_hit(0, pixel_addr(120, 0), 0, 50));
    end
    step();
    no_output_expected = 1;
    cycles(60);
    no_output_expected = 0;

    start_bist();
    closed_at = cycle;

    // hits wait at every port for the end of the BIST
    for (int region = 0; region < REGIONS; region++)
      offer(region, make_hit(5, pixel_addr(30, 0), 0, 51));
    ring_write(STATION_WEST, REG_SNAPSHOT, 16'h0001);
    ring_expect(STATION_WEST, REG_SNAPSHOT, 16'h0000, "SNAPSHOT pending");
    ring_read(STATION_WEST, REG_BIST_STATUS, data);
    if (data[2:0] != 3'b001)
      fail($sformatf("BIST_STATUS %04h while the BIST runs", data));

    wait_bist_end();

    $display("ports opened %0d cycles after the BIST start", cycle - closed_at);
    if (cycle - closed_at < MARCH_CYCLES)
      fail($sformatf("ports opened %0d cycles after the BIST start, too soon for March C-", cycle - closed_at));
    if (outstanding() != 0)
      fail($sformatf("%0d records from before the BIST had not left when the ports opened", outstanding()));
    model.clear_all();

    snapshot();
    ring_expect(STATION_WEST, REG_BIST_STATUS, 16'h0002, "BIST_STATUS after the BIST");
    ring_expect(STATION_WEST, REG_BIST_PARTS, 16'h0000, "BIST_PARTS after the BIST");
    ring_expect(STATION_WEST, REG_BIST_CTRL, 16'h0000, "BIST_CTRL after the BIST");
    for (int station = 1; station <= 4; station++)
      ring_expect(station, REG_BIST_FAIL, 16'h0000, "BIST_FAIL");

    // traffic after the BIST starts from clean windows and labels
    step();
    for (int region = 0; region < REGIONS; region++)
      intent(last_label[region] == 0, "first hit after the BIST takes label 0");
    for (int west = 3; west <= 11; west += 4) begin
      send(west + 1, make_hit(0, pixel_addr(100, 0), 0, 51));
      intent(last_merges[west + 1] == 0, "border copy cleared by the BIST");
      send(west, make_hit(15, pixel_addr(120, 1), 0, 51));
      intent(last_merges[west] == 0, "border copy cleared by the BIST");
    end
    border_percent = 60;
    pair_percent = 20;
    generator = GEN_CLUSTERED;
    cycles(600);
    stop_traffic();
    settle();

    // A BIST waits until the serializer has taken the last word. With the probes built it then finds a stuck cell
    // in ring SRAM p of each partition p and in output FIFO SRAM 1, which stick only once the last hit has left.
    generator = GEN_CLUSTERED;
    cycles(300);
    stop_traffic();
    ser_hold_low = 1;
    cycles(100);
    bist_events++;
    ring_write(STATION_WEST, REG_BIST_CTRL, 16'h0001);
    cycles(1000);
    if (mx_ready != '0)
      fail("ports still open after the BIST start");
    ser_hold_low = 0;
    closed_at = cycle;
    waited = 0;
    while (mx_ready == '0 && waited < 40000) begin
      @(negedge clk);
      waited++;
      if (PROBES && outstanding() == 0)
        faults_on = 1;
    end
    faults_on = 0;
    if (cycle - closed_at < MARCH_CYCLES)
      fail($sformatf("ports opened %0d cycles after the serializer resumed, too soon for March C-",
                     cycle - closed_at));
    if (outstanding() != 0)
      fail($sformatf("%0d records from before the second BIST had not left when the ports opened", outstanding()));
    model.clear_all();
    snapshot();
    if (PROBES) begin
      ring_expect(STATION_WEST, REG_BIST_STATUS, 16'h0016, "BIST_STATUS after a BIST with stuck cells");
      ring_expect(STATION_WEST, REG_BIST_PARTS, 16'h8421, "BIST_PARTS after a BIST with stuck cells");
      for (int station = 1; station <= 4; station++)
        ring_expect(station, REG_BIST_FAIL, 16'(1) << (station - 1), "BIST_FAIL after a BIST with stuck cells");
    end else begin
      ring_expect(STATION_WEST, REG_BIST_STATUS, 16'h0002, "BIST_STATUS after the second BIST");
    end

    // the next start clears the failure bits, and a core reset stops the BIST
    start_bist();
    ring_write(STATION_WEST, REG_SNAPSHOT, 16'h0001);
    ring_expect(STATION_WEST, REG_SNAPSHOT, 16'h0000, "SNAPSHOT pending");
    ring_expect(STATION_WEST, REG_BIST_STATUS, 16'h0001, "BIST_STATUS while a BIST runs after stuck cells");
    ring_expect(STATION_WEST, REG_BIST_PARTS, 16'h0000, "BIST_PARTS while a BIST runs after stuck cells");
    core_reset(10);
    snapshot();
    ring_read(STATION_WEST, REG_BIST_STATUS, data);
    if (data[0])
      fail($sformatf("BIST_STATUS %04h after a core reset stopped the BIST", data));
    generator = GEN_CLUSTERED;
    cycles(300);
    stop_traffic();
    settle();

    // faulty SRAM
    // The model's fault takes effect at +sram_fault_from_ns, which must come after the clean part above.
    if ($value$plusargs("sram_fault=%s", target)) begin
      void'($value$plusargs("sram_fault_from_ns=%d", fault_from_ns));
      $display("clean part of the BIST test ended at %0.1f ns", $realtime);
      if ($realtime >= fault_from_ns)
        fail($sformatf("clean part of the BIST test ran past +sram_fault_from_ns=%0d", fault_from_ns));
      else
        #(fault_from_ns - $realtime);
      @(negedge clk);
      faulty_bist(target);
    end
  endtask

  task automatic test_bist_fault();
    string target;
    if (!$value$plusargs("sram_fault=%s", target)) begin
      fail("no +sram_fault given");
      return;
    end
    power_up();
    faulty_bist(target);
  endtask

  task automatic generation_case(int variant);
    send(1, make_hit(0, pixel_addr(10, 0), 0, 100));
    case (variant)
      0: begin
        send(0, make_hit(15, pixel_addr(10, 1), 0, 102));
        intent(last_merges[0] == 1, "merge naming the first generation");
        send(1, make_hit(8, pixel_addr(60, 0), 0, 104));
        intent(last_label[1] == 0, "label 0 reused by a distant hit");
      end
      1: begin
        send(1, make_hit(0, pixel_addr(20, 0), 0, 104));
        send(0, make_hit(15, pixel_addr(20, 1), 0, 102));
        intent(last_merges[0] == 1, "merge naming the second generation");
      end
      2: begin
        send(1, make_hit(0, pixel_addr(12, 0), 0, 104));
        send(0, make_hit(15, 21, 3, 102));
        intent(last_merges[0] == 1, "merge naming both generations");
      end
      default: begin
        send(0, make_hit(15, pixel_addr(10, 1), 0, 102));
        send(1, make_hit(0, pixel_addr(12, 0), 0, 104));
        send(0, make_hit(15, pixel_addr(11, 1), 0, 102));
        intent(last_merges[0] == 1, "merge after a new generation in the target");
        send(0, make_hit(15, pixel_addr(11, 1), 0, 102));
        intent(last_merges[0] == 1, "repeated merge with an after mask sent");
      end
    endcase
    settle();
  endtask

  // The target region's label 0 starts a second generation at ts 104 before the source's first merge at ts 102 is
  // sent. The source's next hit, at ts 103 or 105, reaches that generation and its merge must be sent.
  task automatic second_generation(int west, bit later);
    send(west + 1, make_hit(0, pixel_addr(70, 0), 0, 100));
    send(west + 1, make_hit(0, pixel_addr(73, 0), 0, 104));
    intent(last_label[west + 1] == 0, "second generation of label 0 in the target");
    send(west, make_hit(15, pixel_addr(70, 1), 0, 102));
    intent(last_label[west] == 0 && last_merges[west] == 1, "merge naming the first generation");
    send(west, make_hit(15, pixel_addr(71, 1), 3, later ? 105 : 103));
    intent(last_label[west] == 0 && last_merges[west] == 1,
           later ? "merge naming the second generation alone" : "merge naming both generations");
    if (later) begin
      send(west, make_hit(15, pixel_addr(72, 1), 0, 105));
      intent(last_label[west] == 0 && last_merges[west] == 0, "merge repeated in one crossing suppressed");
    end
    settle();
  endtask

  // the source's timestamp comes round to the crossing of a merge that it sent, and the same merge is sent again
  task automatic wrapped_crossing(int west);
    send(west + 1, make_hit(0, pixel_addr(50, 0), 0, 10));
    send(west, make_hit(15, pixel_addr(50, 1), 0, 10));
    intent(last_merges[west] == 1, "merge at ts 10");
    for (int ts = 200; ts <= 400; ts += 200) begin
      send(west, make_hit(8, pixel_addr(200, 0), 0, ts));
      send(west + 1, make_hit(8, pixel_addr(200, 0), 0, ts));
    end
    send(west + 1, make_hit(0, pixel_addr(50, 0), 0, 10));
    send(west, make_hit(15, pixel_addr(50, 1), 0, 10));
    intent(last_merges[west] == 1, "merge at ts 10 again, 512 crossings later");
    settle();
  endtask

  // The target region's label 3 lies in its border column one crossing after the source's hits. A merge with an
  // after mask is never suppressed, so every source hit sends one, and a run of them passes every entry of the queue.
  task automatic border_after_label(int west, int side);
    int source;
    int target;
    int source_dc;
    int target_dc;
    int ts;
    source = side == 0 ? west : west + 1;
    target = side == 0 ? west + 1 : west;
    source_dc = side == 0 ? 15 : 0;
    target_dc = side == 0 ? 0 : 15;
    ts = 150 + 10 * side;
    for (int label = 0; label < 3; label++)
      send(target, make_hit(8, pixel_addr(20 + 40 * label, 0), 0, ts + 1));
    send(target, make_hit(target_dc, pixel_addr(130, side), 0, ts + 1));
    intent(last_label[target] == 3, "label 3 in the target's border column");
    for (int index = 0; index < BORDER_QUEUE_DEPTH; index++) begin
      send(source, make_hit(source_dc, pixel_addr(130, side ^ 1), 0, ts));
      intent(last_merges[source] == 1, "border merge with label 3 in its after mask");
    end
    settle();
  endtask

  // the target region holds labels 0, 1 and 2 in its border column, at rows 100, 110 and 102
  task automatic border_growth(int west, int side);
    int source;
    int target;
    int source_dc;
    int target_dc;
    int source_label;
    source = side == 0 ? west : west + 1;
    target = side == 0 ? west + 1 : west;
    source_dc = side == 0 ? 15 : 0;
    target_dc = side == 0 ? 0 : 15;
    send(target, make_hit(target_dc, pixel_addr(100, side), 0, 90));
    send(target, make_hit(target_dc, pixel_addr(110, side), 0, 90));
    send(target, make_hit(target_dc, pixel_addr(102, side), 0, 90));
    intent(last_label[target] == 2, "three labels in the target");
    send(source, make_hit(source_dc, pixel_addr(100, side ^ 1), 0, 90));
    intent(last_merges[source] == 1, "border merge naming label 0");
    source_label = last_label[source];
    send(source, make_hit(source_dc, pixel_addr(101, side ^ 1), 0, 90));
    intent(last_label[source] == source_label && last_merges[source] == 1, "border merge naming labels 0 and 2");
    send(source, make_hit(source_dc, pixel_addr(100, side ^ 1), 0, 90));
    intent(last_merges[source] == 0, "border merge inside the last ones suppressed");
    send(source, make_hit(source_dc, pixel_addr(101, side ^ 1), 0, 91));
    intent(last_merges[source] == 1, "border merge in the next crossing");
    settle();
  endtask

  task automatic test_directed();
    power_up();
    apply_config(4, 64);

    // L and S shapes
    send(2, make_hit(4, 5, 3, 10));
    send(2, make_hit(5, 11, 0, 10));
    intent(last_label[2] == 1, "dc 4 addr 5 run 3 apart from dc 5 addr 11");
    send(2, make_hit(5, 7, 0, 10));
    intent(last_label[2] == 0, "dc 5 addr 7 touches the S shape");
    send(2, make_hit(5, 9, 0, 10));
    intent(last_merges[2] == 1, "own merge of two shapes");
    send(7, make_hit(15, 5, 3, 10));
    send(8, make_hit(0, 9, 0, 10));
    intent(last_merges[8] == 0, "S shape apart across a partition border");
    send(8, make_hit(0, 8, 0, 10));
    intent(last_merges[8] == 1, "S shape touching across a partition border");
    settle();

    // more than fifteen clusters within W crossings, and label 15 never joins
    label_burst(12, 17, 20);
    intent(last_label[12] == 15, "label 15 after fifteen clusters");
    send(12, make_hit(0, pixel_addr(109, 0), 0, 20));
    intent(last_label[12] == 15 && last_merges[12] == 0, "hit touching a label 15 hit");
    send(11, make_hit(15, pixel_addr(108, 1), 0, 20));
    intent(last_merges[11] == 0, "neighbor touching a label 15 hit");
    send_pair(11, make_hit(15, pixel_addr(120, 1), 0, 20), make_hit(0, pixel_addr(120, 0), 0, 20));
    intent(last_label[12] == 15 && last_merges[11] == 0, "pair with a label 15 east hit");
    send(12, make_hit(0, pixel_addr(109, 0), 0, 24));
    intent(last_label[12] == 0 && last_merges[12] == 0, "labels free again W crossings later");
    settle();

    // label reuse after W crossings
    send(13, make_hit(3, pixel_addr(40, 0), 0, 30));
    send(13, make_hit(9, pixel_addr(80, 0), 0, 34));
    intent(last_label[13] == 0, "label reused after W crossings");
    send(13, make_hit(3, pixel_addr(41, 0), 0, 34));
    intent(last_label[13] == 1, "no match W crossings back");
    send(13, make_hit(3, pixel_addr(42, 0), 0, 37));
    intent(last_label[13] == 1, "match W - 1 crossings back");
    settle();

    // a label seen 256 crossings old stays free when the timestamps come round to it again
    send(11, make_hit(2, pixel_addr(5, 0), 0, 0));
    send(11, make_hit(6, pixel_addr(5, 0), 0, 0));
    send(11, make_hit(10, pixel_addr(100, 0), 0, 200));
    send(11, make_hit(10, pixel_addr(200, 0), 0, 300));
    send(11, make_hit(12, pixel_addr(50, 0), 0, 1));
    intent(last_label[11] == 0, "label 0 free 213 crossings after its last hit");
    send(11, make_hit(12, pixel_addr(150, 0), 0, 1));
    intent(last_label[11] == 1, "label 1 free after its age reached 256");
    settle();

    // a quiet region across the timestamp wrap
    send(14, make_hit(2, pixel_addr(5, 0), 0, 100));
    send(14, make_hit(6, pixel_addr(5, 0), 0, 100));
    for (int ts = 200; ts <= 600; ts += 100)
      send(15, make_hit(8, pixel_addr(200, 0), 0, ts % 512));
    cycles(100);
    send(14, make_hit(6, pixel_addr(6, 0), 0, 100));
    intent(last_label[14] == 2, "window cleared by the idle limit, labels 0 and 1 still busy");
    send(14, make_hit(2, pixel_addr(5, 0), 0, 101));
    cycles(30);
    send(14, make_hit(2, pixel_addr(6, 0), 0, 102));
    intent(last_label[14] == 3, "window kept over a short pause");
    settle();

    // one side of a border goes idle while the other stays busy
    for (int west = 3; west <= 5; west += 2)
      for (int quiet_side = 0; quiet_side < 2; quiet_side++)
        for (int pause = 0; pause < 2; pause++) begin
          int quiet;
          int busy;
          quiet = quiet_side == 0 ? west : west + 1;
          busy = quiet_side == 0 ? west + 1 : west;
          send(quiet, make_hit(quiet_side == 0 ? 15 : 0, pixel_addr(80, quiet_side == 0 ? 1 : 0), 0, 150));
          for (int index = 0; index < (pause == 0 ? 1 : 6); index++) begin
            send(busy, make_hit(8, pixel_addr(10 * index, 0), 0, 150));
            cycles(15);
          end
          send(busy, make_hit(quiet_side == 0 ? 0 : 15, pixel_addr(80, quiet_side == 0 ? 0 : 1), 0, 151));
          intent(last_merges[busy] == (pause == 0 ? 1 : 0), "border window cleared by the idle limit");
          settle();
        end

    // a neighbor that accepts D hits between two touching hits hides the pair
    for (int west = 5; west <= 11; west += 6)
      for (int between = DEPTH - 1; between <= DEPTH; between++) begin
        send(west, make_hit(15, pixel_addr(40, 1), 0, 60));
        for (int index = 0; index < between; index++)
          send(west, make_hit(2, pixel_addr(4 * index, 0), 0, 60));
        send(west + 1, make_hit(0, pixel_addr(40, 0), 0, 60));
        intent(last_merges[west + 1] == (between < DEPTH ? 1 : 0), "window depth");
        settle();
      end

    // repeated merges, own and across the border of partitions 0 and 1
    send(10, make_hit(2, pixel_addr(10, 0), 0, 200));
    send(10, make_hit(2, pixel_addr(12, 0), 0, 200));
    send(10, make_hit(2, pixel_addr(11, 0), 0, 200));
    intent(last_merges[10] == 1, "own merge");
    send(10, make_hit(2, pixel_addr(11, 0), 0, 200));
    intent(last_merges[10] == 0, "own merge repeated");
    send(10, make_hit(8, pixel_addr(50, 0), 0, 200));
    send(10, make_hit(2, pixel_addr(11, 1), 0, 200));
    intent(last_merges[10] == 0, "own merge repeated after an allocation");
    send(10, make_hit(2, pixel_addr(11, 1), 0, 201));
    intent(last_merges[10] == 1, "own merge in the next crossing");
    send(3, make_hit(15, pixel_addr(60, 1), 0, 70));
    send(4, make_hit(0, pixel_addr(60, 0), 0, 70));
    intent(last_merges[4] == 1, "border merge");
    send(4, make_hit(0, pixel_addr(61, 0), 0, 70));
    intent(last_merges[4] == 0, "border merge repeated");
    send(3, make_hit(5, pixel_addr(150, 0), 0, 70));
    send(4, make_hit(0, pixel_addr(59, 0), 0, 70));
    intent(last_merges[4] == 0, "border merge repeated after an allocation in the target");
    send(4, make_hit(0, pixel_addr(61, 0), 0, 71));
    intent(last_merges[4] == 1, "border merge in the next crossing");
    settle();

    // a repeated border merge that names one more target label is sent, at every partition border and both ways
    for (int west = 3; west <= 11; west += 4)
      for (int side = 0; side < 2; side++)
        border_growth(west, side);

    // border merges naming the target's label 3 after the new hit, at every partition border and both ways
    for (int west = 3; west <= 11; west += 4)
      for (int side = 0; side < 2; side++)
        border_after_label(west, side);

    if (PROBES)
      intent(border_checked > 0, "border merges timed at the event builder");

    // one hit matching many labels on both sides of a border
    for (int west = 7; west <= 9; west += 2) begin
      send(west, make_hit(15, pixel_addr(10, 1), 0, 40));
      send(west, make_hit(15, pixel_addr(12, 1), 0, 40));
      send(west + 1, make_hit(0, pixel_addr(10, 1), 0, 41));
      send(west + 1, make_hit(0, pixel_addr(12, 1), 0, 41));
      send(west, make_hit(15, pixel_addr(13, 1), 0, 44));
      send(west + 1, make_hit(0, 21, 3, 41));
      intent(last_merges[west + 1] == 2, "one hit naming many labels");
      settle();
    end

    // malformed hits are counted and dropped
    send(1, make_hit(3, 511, 1, 90));
    send(1, make_hit(3, 510, 2, 90));
    send(1, make_hit(3, 509, 3, 90));
    send(1, make_hit(3, 511, 3, 90));
    send(1, make_hit(3, 511, 0, 90));
    send(1, make_hit(3, 510, 1, 90));
    intent(model.malformed[1] == 4 && last_label[1] == 0, "malformed hits dropped");
    settle();

    // 300 hits in one crossing fill the ring of region 9
    watch_region = 9;
    watch_accepted = 0;
    watch_first_output = -1;
    closed_seen = '0;
    for (int index = 0; index < 300; index++)
      offer(9, make_hit(1 + 2 * (index % 5), pixel_addr(20, index & 1), 0, 120));
    step(4000);
    intent(closed_seen[9], "region 9 held back by its ring");
    settle();
    if (watch_first_output < RING_LIMIT)
      fail($sformatf("region 9 released its first hit with %0d hits counted", watch_first_output));
    watch_region = -1;

    // after hits at 10 and 310, a hit at 11 is a forward step
    send(8, make_hit(2, pixel_addr(5, 0), 0, 10));
    send(8, make_hit(6, pixel_addr(5, 0), 0, 10));
    send(8, make_hit(10, pixel_addr(100, 0), 0, 310));
    send(8, make_hit(6, pixel_addr(5, 0), 0, 11));
    intent(last_label[8] == 0, "the step from 310 to 11 is forward");
    send(8, make_hit(6, pixel_addr(6, 0), 0, 12));
    intent(last_label[8] == 0, "hit touching the one after a jump");
    settle();

    // an entry 256 crossings behind its region's newest hit is invalid, also for a lagging neighbor
    for (int west = 5; west <= 7; west += 2)
      for (int last = 265; last <= 266; last++) begin
        send(west, make_hit(15, pixel_addr(150, 1), 0, 10));
        send(west, make_hit(4, pixel_addr(20, 0), 0, 138));
        send(west, make_hit(4, pixel_addr(40, 0), 0, last));
        send(west + 1, make_hit(0, pixel_addr(150, 0), 0, 11));
        intent(last_merges[west + 1] == (last == 265 ? 1 : 0), "validity at 255 and 256 crossings");
        settle();
      end

    // generations of one label
    for (int variant = 0; variant < 4; variant++)
      generation_case(variant);

    // a second generation of the target's label, inside partition 0 and across its border
    for (int west = 1; west <= 3; west += 2)
      for (int later = 0; later < 2; later++)
        second_generation(west, later);
    for (int west = 1; west <= 3; west += 2)
      wrapped_crossing(west);

    // same-edge pairs across every border
    apply_config(2, 64);
    for (int variant = 0; variant < 3; variant++)
      for (int parity = 0; parity < 2; parity++) begin
        int row;
        row = 30 + 20 * variant + 10 * parity;
        for (int west = parity; west < 15; west += 2) begin
          offer(west, make_hit(15, pixel_addr(row, 1), 0, 50 + 10 * variant + (variant == 2 ? 1 : 0)));
          offer(west + 1, make_hit(0, pixel_addr(row + 1, 0), 0, 50 + 10 * variant + (variant == 0 ? 1 : 0)));
        end
        step();
        for (int west = parity; west < 15; west += 2) begin
          if (last_accept_cycle[west] != last_accept_cycle[west + 1])
            fail($sformatf("pair of regions %0d and %0d not accepted on one edge", west, west + 1));
          intent(last_merges[west] == 1 && last_merges[west + 1] == 0, "pair compared by the western hit");
        end
      end
    settle();

    // with W = 1 the neighbor has moved on before the touching hit arrives
    apply_config(1, 64);
    for (int west = 0; west <= 3; west += 3) begin
      send(west + 1, make_hit(0, pixel_addr(10, 0), 0, 100));
      send(west + 1, make_hit(8, pixel_addr(50, 0), 0, 101));
      send(west, make_hit(15, pixel_addr(10, 1), 0, 100));
      intent(last_merges[west] == 1, "merge with a neighbor that moved on");
      settle();
    end
    send_pair(6, make_hit(15, pixel_addr(70, 1), 0, 130), make_hit(0, pixel_addr(70, 0), 0, 131));
    intent(last_merges[6] == 0, "no merge one crossing apart with W = 1");
    settle();
    check_counters();

    // A BIST start on an idle design gives the edge at which the hold closes the ports. The same start then meets
    // a hit at that last open edge in four ports, a touching pair across the border of partitions 2 and 3 among
    // them, and these must leave before the march.
    begin
      longint first_start;
      longint last_open;
      longint offer_edge;
      align_ring_phase();
      first_start = cycle;
      timed_bist_start(last_open);
      offer_edge = last_open - first_start;
      $display("BIST start closed the ports %0d edges after the frame", offer_edge);
      timed_bist_end(last_open);
      align_ring_phase();
      offer_edge += cycle;
      offer(TIMED_PORTS[0], make_hit(6, pixel_addr(70, 0), 0, 300), int'(offer_edge - cycle - 2));
      offer(TIMED_PORTS[1], make_hit(9, pixel_addr(90, 1), 2, 300), int'(offer_edge - cycle - 2));
      offer(TIMED_PORTS[2], make_hit(15, pixel_addr(110, 1), 0, 300), int'(offer_edge - cycle - 2));
      offer(TIMED_PORTS[3], make_hit(0, pixel_addr(110, 0), 0, 300), int'(offer_edge - cycle - 2));
      timed_bist_start(last_open);
      intent(last_open == offer_edge, "ports closed at the edge of the first timed start");
      foreach (TIMED_PORTS[port])
        intent(last_accept_cycle[TIMED_PORTS[port]] == last_open, "hit taken at the last open edge");
      intent(last_merges[TIMED_PORTS[2]] == 1, "border merge from a hit taken at the last open edge");
      timed_bist_end(last_open);
      snapshot();
      ring_expect(STATION_WEST, REG_BIST_STATUS, 16'h0002, "BIST_STATUS after a start that met hits");
      ring_expect(STATION_WEST, REG_BIST_PARTS, 16'h0000, "BIST_PARTS after a start that met hits");
    end

    // an idle limit of 0 keeps the window however long the port is quiet
    apply_config(4, 0);
    send(5, make_hit(2, pixel_addr(90, 0), 0, 300));
    send(5, make_hit(7, pixel_addr(90, 0), 0, 300));
    cycles(1200);
    send(5, make_hit(7, pixel_addr(91, 0), 0, 301));
    intent(last_label[5] == 1, "window kept with the idle clear off");
    send(5, make_hit(12, pixel_addr(200, 0), 0, 305));
    cycles(100);
    if (outstanding() != 1)
      fail($sformatf("%0d records outstanding with the idle clear off, expected only the newest hit", outstanding()));

    // the newest hit never ages, so a core reset ends the case
    core_reset(10);
  endtask

  task automatic test_random();
    int phases;
    power_up();
    phases = 3;
    for (int phase = 0; phase < phases; phase++) begin
      int window;
      int idle;
      window = 1 + below(4);
      idle = 48 + below(600);
      apply_config(window, idle);
      $display("phase %0d: W %0d idle %0d", phase, window, idle);
      border_percent = 30 + below(60);
      pair_percent = below(40);
      malformed_percent = below(3);
      gap_percent = below(100);
      max_quiet = 1 + below(16);
      ser_duty = chance(40) ? 100 : 20 + below(80);
      generator = GEN_CLUSTERED;
      cycles(400 + below(400));
      if (chance(50)) begin
        ser_hold_low = 1;
        cycles(200 + below(600));
        ser_hold_low = 0;
      end
      cycles(200 + below(200));
      if (chance(50)) begin
        stop_traffic();
        drain(20000);
        cycles(idle + 40);
        generator = GEN_CLUSTERED;
        cycles(300 + below(300));
      end
      stop_traffic();
      drain(30000);
      ser_duty = 100;
      settle();
    end
    check_counters();
  endtask

  initial begin
    model = new();
    for (int region = 0; region < REGIONS; region++) begin
      offering[region] = 0;
      last_accept_cycle[region] = 0;
      last_ready_cycle[region] = 0;
      accepted_region[region] = 0;
      output_region[region] = 0;
      last_label[region] = LABEL_NONE;
      last_merges[region] = 0;
      idle_events[region] = 0;
      full_events[region] = 0;
    end
    for (int index = 0; index < CLUSTERS; index++) begin
      cluster_row[index] = 0;
      cluster_column[index] = 0;
      cluster_end[index] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);
    for (int index = 0; index < 8; index++)
      void'(next_random());
    run_test();
    final_checks();
    finish_run();
  end

  // watchdog
  initial begin
    int watchdog_us;
    watchdog_us = 1000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0d us", watchdog_us));
    finish_run();
  end

endmodule
