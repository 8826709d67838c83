module hcl_event_builder (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][1:0]  rec_valid,
  input  logic [3:0]       rec_merge,
  input  logic [3:0][63:0] rec_data,
  input  logic [3:0]       rec_next,
  output logic [3:0]       rec_hold,

  input  logic [5:0]       queue_ready,
  input  logic [5:0]       queue_several,
  input  logic [5:0]       queue_push,
  input  logic [5:0][63:0] queue_word,
  output logic [5:0]       queue_pop,

  input  logic [8:0]       fifo_count,
  output logic             write_valid,
  output logic [63:0]      write_data,

  output logic             idle
);

  import hcl_pkg::*;

  localparam logic [31:0] FILL_RECORD = {8'h00, CODE_ADDR, CODE_FILL, 13'h0000};
  localparam int ENTRIES = 4;

  function automatic logic [2:0] pick_queue(input logic [5:0] request, input logic [2:0] last);
    logic [2:0] choice;
    logic [2:0] index;
    logic [7:0] padded;
    padded = {2'b00, request};
    choice = last;
    for (int offset = 6; offset >= 1; offset--) begin
      index = 3'((int'(last) + offset) % 6);
      if (padded[index]) begin
        choice = index;
      end
    end
    return choice;
  endfunction

  function automatic logic two_or_more(input logic [3:0] bits);
    return (bits[0] && (bits[1] || bits[2] || bits[3])) || (bits[1] && (bits[2] || bits[3])) || (bits[2] && bits[3]);
  endfunction

  // the partition of grant farthest on from last
  function automatic logic [1:0] farthest(input logic [3:0] grant, input logic [1:0] last);
    logic [1:0] choice;
    logic [1:0] index;
    choice = last;
    for (int offset = 1; offset <= 4; offset++) begin
      index = last + 2'(offset);
      if (grant[index]) begin
        choice = index;
      end
    end
    return choice;
  endfunction

  // granted lanes, lower partition first
  logic [3:0]  granted;
  logic [3:0]  offered;
  logic [3:0]  first_hot;
  logic [3:0]  second_hot;
  logic        first_granted;
  logic        second_granted;
  logic [1:0]  in_flight;
  logic [63:0] first_data;
  logic [63:0] second_data;
  logic        first_merge;
  logic        second_merge;
  logic        first_pair;
  logic        second_pair;

  assign granted = ~rec_hold;
  assign first_hot = granted & (~granted + 4'd1);
  assign second_hot = granted & ~first_hot;
  assign first_granted = (granted != 4'b0000);
  assign second_granted = (second_hot != 4'b0000);
  assign in_flight = 2'(first_granted) + 2'(second_granted);

  always_comb begin
    first_data = '0;
    second_data = '0;
    first_merge = 1'b0;
    second_merge = 1'b0;
    first_pair = 1'b0;
    second_pair = 1'b0;
    for (int part = 0; part < 4; part++) begin
      offered[part] = rec_valid[part][0];
      if (first_hot[part]) begin
        first_data = first_data | rec_data[part];
        first_merge = first_merge | rec_merge[part];
        first_pair = first_pair | rec_valid[part][1];
      end
      if (second_hot[part]) begin
        second_data = second_data | rec_data[part];
        second_merge = second_merge | rec_merge[part];
        second_pair = second_pair | rec_valid[part][1];
      end
    end
  end

  // lane 0's valid was known a cycle ahead from rec_next, and the simulation checks that each grant brings a word
  logic unused_lane_valids;
  assign unused_lane_valids = ^offered;

  // record buffer
  // Only words that are there are granted, so each grant brings a word, which takes the entry at the tail.
  logic [ENTRIES-1:0][63:0] entry_data;
  logic [ENTRIES-1:0]       entry_pair;
  logic [ENTRIES-1:0]       entry_merge;
  logic [1:0]               head;
  logic [1:0]               next;
  logic [1:0]               tail;
  logic [1:0]               after;
  logic [2:0]               count;
  logic                     half;

  assign next = head + 2'd1;
  assign after = tail + 2'd1;

  // word to the FIFO: border merges, then whole entries, then hit records paired across entries
  // A head left with one hit record takes the first record of the next entry. A merge there leaves first and
  // the hit record moves into its entry. With no next entry the hit waits while a transfer is granted.
  logic        head_whole;
  logic        next_there;
  logic        paired_ready;
  logic        swap_ready;
  logic        lone_ready;
  logic        word_ready;
  logic [1:0]  pops_ready;
  logic        fifo_room;
  logic        popping;
  logic        buffer_turn;
  logic        sending;
  logic        swap;
  logic        paired;
  logic [1:0]  pops;
  logic [31:0] rest;

  assign head_whole = entry_merge[head] || (entry_pair[head] && !half);
  assign next_there = (count >= 3'd2);
  assign paired_ready = !head_whole && next_there && !entry_merge[next];
  assign swap_ready = !head_whole && next_there && entry_merge[next];
  assign lone_ready = !head_whole && (count == 3'd1) && (in_flight == 2'd0);
  assign word_ready = (count != 3'd0) && (head_whole || paired_ready || swap_ready || lone_ready);
  assign pops_ready = (paired_ready && !entry_pair[next]) ? 2'd2 : 2'(word_ready);

  assign fifo_room = !fifo_count[8] && !((fifo_count[7:0] == 8'hff) && write_valid);
  assign popping = fifo_room && (queue_ready != 6'b000000);
  assign buffer_turn = fifo_room && (queue_ready == 6'b000000);
  assign sending = buffer_turn && word_ready;
  assign swap = sending && swap_ready;
  assign paired = sending && paired_ready;
  assign rest = half ? entry_data[head][63:32] : entry_data[head][31:0];

  assign pops = buffer_turn ? pops_ready : 2'd0;

  logic [63:0] buffer_word;

  always_comb begin
    buffer_word = entry_data[head];
    if (swap_ready) begin
      buffer_word = entry_data[next];
    end else if (!head_whole) begin
      buffer_word[31:0] = rest;
      buffer_word[63:32] = paired_ready ? entry_data[next][31:0] : FILL_RECORD;
    end
  end

  // border queues
  logic [2:0] queue_last;
  logic [2:0] queue_choice;
  logic       unused_queue_hints;

  assign queue_choice = pick_queue(queue_ready, queue_last);
  assign unused_queue_hints = ^{queue_several, queue_push};

  always_comb begin
    queue_pop = '0;
    if (popping) begin
      queue_pop[queue_choice] = 1'b1;
    end
  end

  logic [63:0] queue_selected;

  always_comb begin
    queue_selected = '0;
    for (int queue = 0; queue < 6; queue++) begin
      if (queue_pop[queue]) begin
        queue_selected = queue_selected | queue_word[queue];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= popping || sending;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= popping ? queue_selected : buffer_word;
  end

  // buffer writes: granted lanes at the tail, and the hit record left at the head into the next entry
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        at_tail;
    logic        at_after;
    logic        rest_write;
    logic [63:0] stored;
    logic        pair;
    logic        merge;

    assign at_tail = first_granted && (tail == 2'(index));
    assign at_after = second_granted && (after == 2'(index));
    assign rest_write = swap && (next == 2'(index));

    always_ff @(posedge clk) begin
      if (at_tail) begin
        stored <= first_data;
      end else if (at_after) begin
        stored <= second_data;
      end else if (rest_write) begin
        stored[31:0] <= rest;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair <= 1'b0;
        merge <= 1'b0;
      end else if (at_tail) begin
        pair <= first_pair;
        merge <= first_merge;
      end else if (at_after) begin
        pair <= second_pair;
        merge <= second_merge;
      end else if (rest_write) begin
        pair <= 1'b0;
        merge <= 1'b0;
      end
    end

    assign entry_data[index] = stored;
    assign entry_pair[index] = pair;
    assign entry_merge[index] = merge;
  end

  // pointers and count
  // The count is chosen among its neighbours, so that the pops only select.
  logic [2:0] count_next;

  always_comb begin
    case ({in_flight, pops})
      {2'd0, 2'd2}:               count_next = count - 3'd2;
      {2'd0, 2'd1}, {2'd1, 2'd2}: count_next = count - 3'd1;
      {2'd1, 2'd0}, {2'd2, 2'd1}: count_next = count + 3'd1;
      {2'd2, 2'd0}:               count_next = count + 3'd2;
      default:                    count_next = count;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      half <= 1'b0;
    end else begin
      head <= head + pops;
      tail <= tail + in_flight;
      count <= count_next;
      if (sending) begin
        half <= paired && entry_pair[next];
      end
    end
  end

  // grants for the next cycle
  // rec_next tells whether a partition offers a word in the next cycle: where its lanes are taken now, the word
  // that replaces them. Partitions whose lanes are not taken now go first, and each group goes in turn after
  // partition_last. That order comes from registers alone, so a partition's grant needs only the offers of the
  // partitions ahead of it. Every grant brings a word and holds an entry, and the grants are picked for each
  // number of entries that this cycle frees.
  logic [1:0]      partition_last;
  logic [3:0][2:0] rank;
  logic [3:0][3:0] ahead;
  logic [3:0]      pick_one;
  logic [3:0]      pick_two;
  logic [2:0]      held;
  logic [3:0]      grant_kept;
  logic [3:0]      grant_freed;
  logic [3:0]      grant;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      rank[part] = {granted[part], 2'(part) - partition_last - 2'd1};
    end
    for (int part = 0; part < 4; part++) begin
      for (int other = 0; other < 4; other++) begin
        ahead[part][other] = (other != part) && (rank[other] < rank[part]);
      end
      pick_one[part] = rec_next[part] && ((rec_next & ahead[part]) == 4'b0000);
      pick_two[part] = rec_next[part] && !two_or_more(rec_next & ahead[part]);
    end
  end

  assign held = count + 3'(in_flight);

  always_comb begin
    if (held <= 3'd2) begin
      grant_kept = pick_two;
    end else if (held == 3'd3) begin
      grant_kept = pick_one;
    end else begin
      grant_kept = '0;
    end
    grant_freed = (held <= 3'd3) ? pick_two : pick_one;
    case (pops)
      2'd0: grant = grant_kept;
      2'd1: grant = grant_freed;
      default: grant = pick_two;
    endcase
  end

  // the turn moves on past the partitions granted in this cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_hold <= 4'b1111;
      partition_last <= '0;
      queue_last <= '0;
    end else begin
      rec_hold <= ~grant;
      partition_last <= farthest(granted, partition_last);
      if (popping) begin
        queue_last <= queue_choice;
      end
    end
  end

  assign idle = !write_valid && (count == 3'd0);

`ifndef SYNTHESIS
  // the synchronized reset is unknown until its synchronizer has been
  // cleared, so checks start once it has been seen low
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a number for every hit record taken, twice the transfer's and one more for lane 1, against which hit records
  // must leave in order, each once
  logic first_in;
  logic second_in;

  assign first_in = (first_hot & offered) != 4'b0000;
  assign second_in = (second_hot & offered) != 4'b0000;

  longint first_key [ENTRIES];
  longint transfers = 0;
  longint last_key = 0;

  always @(posedge clk) begin
    longint key;
    if (rst_n && reset_seen) begin
      if (sending && !swap_ready && !entry_merge[head]) begin
        key = first_key[head] + longint'(half);
        assert (key > last_key)
          else $error("hit record %0d leaves after record %0d", key, last_key);
        last_key = key;
        if (head_whole || paired) begin
          key = head_whole ? first_key[head] + 1 : first_key[next];
          assert (key > last_key)
            else $error("hit record %0d leaves after record %0d", key, last_key);
          last_key = key;
        end
      end
      if (swap) begin
        first_key[next] = first_key[head] + longint'(half);
      end
      if (first_in) begin
        transfers++;
        first_key[tail] = 2 * transfers;
      end
      if (second_in) begin
        transfers++;
        first_key[after] = 2 * transfers;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && reset_seen) begin
      assert ($countones(granted) <= 2);
      assert (first_in == first_granted && second_in == second_granted)
        else $error("grants %b brought words %b", granted, granted & offered);
      assert (32'(count) + 32'(in_flight) <= ENTRIES)
        else $error("record buffer holds %0d entries with %0d transfers granted", count, in_flight);
    end
  end
`endif

endmodule
