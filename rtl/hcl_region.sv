module hcl_region
  import hcl_region_pkg::*;
#(
  parameter int REGION = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  part_id,
  input  logic [1:0]  cfg_window_m1,
  input  logic [11:0] cfg_idle_limit,
  input  logic        cfg_loaded,

  input  logic        mx_valid,
  input  logic [23:0] mx_hit,
  output logic        mx_ready,

  input  logic        hold,
  input  logic        room,
  input  logic        clear,

  output neighbor_t   neighbor_out,
  // the west neighbor compares its own same-cycle hit against this region's, so its hit fields are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  neighbor_t   west_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  neighbor_t   east_in,
  input  logic        west_present,
  input  logic        east_present,

  output logic        merge_valid,
  output logic [63:0] merge_word,
  input  logic        merge_take,

  output logic        hit_valid,
  output logic [31:0] hit_record,
  input  logic        hit_take,

  output logic        edge_valid,
  output logic [23:0] edge_hit,
  output logic [3:0]  edge_label,
  output logic        edge_new,
  output logic        edge_clear,

  output logic [15:0] unclustered_count,
  output logic [15:0] malformed_count,

  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata,

  output logic        idle
);

  localparam int LIMIT = hcl_pkg::RING_LIMIT;
  localparam int QUEUE = hcl_pkg::MERGE_QUEUE_DEPTH;

  logic       test_enable;
  logic [3:0] region_code;
  logic       accept;

  // stage 0, port register
  logic        port_valid;
  logic [23:0] port_hit;

  // stage 1, decode register
  decoded_t   decoded;
  logic       decode_valid;
  decoded_t   hit;
  logic       window_update;
  logic       dropped;
  logic [3:0] hit_dc;
  logic [8:0] hit_ts;

  // stage 2, window loop and its result register
  logic [3:0]  window_label;
  logic        window_alloc;
  logic        window_jump;
  logic [14:0] window_mask;
  border_entry_t [hcl_pkg::WINDOW_DEPTH-1:0] window_border;

  logic          east_side;
  logic          border_enable;
  border_entry_t [hcl_pkg::WINDOW_DEPTH-1:0] side_entry;
  logic [hcl_pkg::WINDOW_DEPTH-1:0]          side_valid;
  logic [hcl_pkg::WINDOW_DEPTH-1:0][7:0]     side_row;
  logic [hcl_pkg::WINDOW_DEPTH-1:0][8:0]     side_ts;
  logic [hcl_pkg::WINDOW_DEPTH-1:0][3:0]     side_label;
  logic [hcl_pkg::WINDOW_DEPTH-1:0][2:0]     side_column;
  logic [14:0]         side_before;
  logic [14:0]         side_after;
  logic                pair_match;
  logic                pair_after;

  logic        result_valid;
  logic        result_clear;
  logic [23:0] result_hit;
  logic [3:0]  result_label;
  logic        result_alloc;
  logic        result_moved;
  logic [14:0] result_own;
  logic        result_east;
  logic [14:0] result_before;
  logic [14:0] result_after;
  logic        result_pair;
  logic        result_pair_after;

  // stage 3, merge formation
  logic [14:0]  label_onehot;
  logic [14:0]  pair_onehot;
  logic         labelled;
  logic [14:0]  own_mask;
  logic [14:0]  border_before;
  logic [14:0]  border_after;
  logic [14:0]  border_union;
  logic [2:0]   want;
  logic [2:0][14:0] want_before;
  logic [2:0]   want_after;
  logic [2:0]   send;
  logic         push;
  merge_entry_t push_entry;

  // merge suppression, own, west and east
  logic [2:0]       kept_valid;
  logic [2:0][3:0]  kept_label;
  logic [2:0][14:0] kept_before;
  logic [2:0]       same_merge;

  // ring write request
  logic        write_valid;
  logic [31:0] write_record;

  logic        entry_done;
  logic [2:0]  queue_count;

  // occupancy and readiness
  logic [7:0] ring_count;
  logic [7:0] ring_count_next;
  logic [7:0] occupancy_bound;
  logic [2:0] queue_next;
  logic [2:0] pending_next;
  logic       ready_next;

  // idle limit
  logic [11:0] idle_count;
  logic [11:0] idle_next;
  logic        idle_counting;
  logic        idle_reached;
  logic        idle_limit_on;
  logic        idle_below;
  logic [11:0] idle_count_up;
  logic        idle_at_limit;
  logic        idle_one_below;
  logic        idle_event;
  logic        idle_done;
  logic        idle_stage0;
  logic        idle_stage1;

  assign test_enable = scan_en | test_mode;
  assign region_code = {part_id, 2'(REGION)};
  assign accept = mx_valid && mx_ready;

  // stage 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (clear) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // the hit word is taken every cycle and qualified by port_valid, so mx_valid gates nothing at the port
  always_ff @(posedge clk) begin
    port_hit <= mx_hit;
  end

  // stage 1
  hcl_decode u_decode (
    .hit(port_hit),
    .decoded(decoded)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else if (clear) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      hit <= decoded;
    end
  end

  assign window_update = decode_valid && !hit.malformed;
  assign dropped = decode_valid && hit.malformed;
  assign hit_dc = hit.hit[23:20];
  assign hit_ts = hit.hit[8:0];

  // stage 2, own window
  hcl_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(clear),
    .idle_clear(idle_stage1),
    .update(window_update),
    .hit(hit),
    .window_m1(cfg_window_m1),
    .label(window_label),
    .allocated(window_alloc),
    .jump(window_jump),
    .match_mask(window_mask),
    .border(window_border)
  );

  // stage 2, neighbor windows as they stand, dc 0 against the west and dc 15 against the east
  assign east_side = hit_dc == 4'd15;
  assign border_enable = window_update && ((hit_dc == 4'd0 && west_present) || (east_side && east_present));
  assign side_entry = east_side ? east_in.entry : west_in.entry;

  always_comb begin
    for (int i = 0; i < hcl_pkg::WINDOW_DEPTH; i++) begin
      side_valid[i] = side_entry[i].valid;
      side_row[i] = side_entry[i].row;
      side_ts[i] = side_entry[i].ts;
      side_label[i] = side_entry[i].label;
      side_column[i] = east_side ? side_entry[i].west_column : side_entry[i].east_column;
    end
  end

  hcl_neighbor_match u_neighbor (
    .enable(border_enable),
    .row_target(hit.row_target),
    .dilated(hit.border_dilated),
    .ts(hit_ts),
    .window_m1(cfg_window_m1),
    .entry_valid(side_valid),
    .entry_row(side_row),
    .entry_ts(side_ts),
    .entry_label(side_label),
    .entry_column(side_column),
    .pair_valid(east_side && east_in.hit_valid),
    .pair_row(east_in.hit_row),
    .pair_ts(east_in.hit_ts),
    .pair_column(east_in.hit_column),
    .before_mask(side_before),
    .after_mask(side_after),
    .pair_match(pair_match),
    .pair_after(pair_after)
  );

  // stage 2 result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_clear <= 1'b0;
      result_alloc <= 1'b0;
    end else if (clear) begin
      result_valid <= 1'b0;
      result_clear <= 1'b0;
      result_alloc <= 1'b0;
    end else begin
      result_valid <= window_update;
      result_clear <= idle_stage1;
      result_alloc <= window_update && window_alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (window_update) begin
      result_hit <= hit.hit;
      result_moved <= hit_ts != result_hit[8:0];
      result_label <= window_label;
      result_own <= window_mask;
      result_east <= east_side;
      result_before <= side_before;
      result_after <= side_after;
      result_pair <= pair_match;
      result_pair_after <= pair_after;
    end
  end

  // neighbor exchange
  always_comb begin
    neighbor_out.entry = window_border;
    neighbor_out.hit_valid = window_update && hit_dc == 4'd0;
    neighbor_out.hit_row = hit.hit[19:12];
    neighbor_out.hit_ts = hit_ts;
    for (int j = 0; j < 3; j++) begin
      neighbor_out.hit_column[j] = hit.mask[j][0];
    end
    neighbor_out.result_label = result_label;
  end

  // stage 3, merges
  // the same-cycle east hit takes its label from the neighbor result register
  assign label_onehot = 15'(1) << result_label;
  assign pair_onehot = (result_pair && east_present) ? 15'(1) << east_in.result_label : 15'd0;
  assign labelled = result_valid && result_label != hcl_pkg::LABEL_NONE;

  assign own_mask = result_own & ~label_onehot;
  assign border_before = result_before | (pair_onehot & {15{!result_pair_after}});
  assign border_after = result_after | (pair_onehot & {15{result_pair_after}});
  assign border_union = border_before | border_after;

  assign want[0] = labelled && own_mask != 15'd0;
  assign want[1] = labelled && !result_east && border_union != 15'd0;
  assign want[2] = labelled && result_east && border_union != 15'd0;
  assign want_before[0] = own_mask;
  assign want_before[1] = border_before;
  assign want_before[2] = border_before;
  assign want_after[0] = 1'b0;
  assign want_after[1] = border_after != 15'd0;
  assign want_after[2] = border_after != 15'd0;

  // A merge is dropped only when merges of the same label sent in the same crossing already named every label of
  // its before mask, so the kept state lapses at the first hit of another crossing, label 15 hits included.
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      same_merge[t] = kept_valid[t] && !result_moved && kept_label[t] == result_label;
      send[t] = want[t] && !(same_merge[t] && !want_after[t] && (want_before[t] & ~kept_before[t]) == 15'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= '0;
    end else if (clear || result_clear) begin
      kept_valid <= '0;
    end else begin
      for (int t = 0; t < 3; t++) begin
        if (send[t]) begin
          kept_valid[t] <= 1'b1;
        end else if (result_valid && result_moved) begin
          kept_valid[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      if (send[t]) begin
        kept_label[t] <= result_label;
        kept_before[t] <= same_merge[t] ? (kept_before[t] | want_before[t]) : want_before[t];
      end
    end
  end

  assign push = send[0] || send[1] || send[2];
  assign push_entry.label = result_label;
  assign push_entry.ts = result_hit[8:0];
  assign push_entry.own_valid = send[0];
  assign push_entry.own_mask = own_mask;
  assign push_entry.border_valid = send[1] || send[2];
  assign push_entry.border_east = result_east;
  assign push_entry.border_before = border_before;
  assign push_entry.border_after = border_after;

  hcl_merge_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(clear),
    .region(region_code),
    .push(push),
    .push_entry(push_entry),
    .merge_valid(merge_valid),
    .merge_word(merge_word),
    .merge_take(merge_take),
    .entry_done(entry_done),
    .count(queue_count)
  );

  // stage 3, edge stream and ring write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_new <= 1'b0;
      edge_clear <= 1'b0;
      write_valid <= 1'b0;
    end else if (clear) begin
      edge_valid <= 1'b0;
      edge_new <= 1'b0;
      edge_clear <= 1'b1;
      write_valid <= 1'b0;
    end else begin
      edge_valid <= result_valid;
      edge_new <= result_alloc;
      edge_clear <= result_clear;
      write_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      edge_hit <= result_hit;
      edge_label <= result_label;
      write_record <= {region_code, result_hit, result_label};
    end
  end

  // ring
  hcl_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .window_m1(cfg_window_m1),
    .alloc(window_update),
    .alloc_ts(hit_ts),
    .alloc_jump(window_jump),
    .release_all(idle_stage1),
    .force_release(hold || idle_reached || 9'(ring_count) + 9'(port_valid) >= 9'(LIMIT)),
    .write_valid(write_valid),
    .write_record(write_record),
    .hit_valid(hit_valid),
    .hit_record(hit_record),
    .hit_take(hit_take),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata)
  );

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unclustered_count <= 16'd0;
      malformed_count <= 16'd0;
    end else begin
      if (result_valid && result_label == hcl_pkg::LABEL_NONE && unclustered_count != 16'hffff) begin
        unclustered_count <= unclustered_count + 16'd1;
      end
      if (dropped && malformed_count != 16'hffff) begin
        malformed_count <= malformed_count + 16'd1;
      end
    end
  end

  // idle limit
  // the clear is piped like a hit, so it never meets a hit in the window or on the edge stream
  // the limit is unknown until the configuration is loaded after power-up, so nothing counts before it
  // the count stops at the limit, and a limit applied below a running count is reached at once
  // idle_done allows one clear per idle period, since the count can stay at or above the limit for long
  // the sum and compares read registers only, and mx_valid, which arrives late from the port, only selects
  // among them: the next count reaches the limit if the count is there already, or if it counts and is one below
  assign idle_counting = cfg_loaded && !accept && (!mx_valid || hold);
  assign idle_limit_on = cfg_loaded && cfg_idle_limit != 12'd0;
  assign idle_below = idle_count < cfg_idle_limit;
  assign idle_count_up = idle_count + 12'd1;
  assign idle_at_limit = !idle_below;
  assign idle_one_below = idle_count_up >= cfg_idle_limit;
  assign idle_next = idle_counting && idle_below ? idle_count_up : idle_count;
  assign idle_reached = idle_limit_on && idle_at_limit;
  assign idle_event = idle_limit_on && !accept && !idle_done && (idle_at_limit || (idle_counting && idle_one_below));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 12'd0;
      idle_done <= 1'b0;
      idle_stage0 <= 1'b0;
      idle_stage1 <= 1'b0;
    end else if (clear) begin
      idle_count <= 12'd0;
      idle_done <= 1'b0;
      idle_stage0 <= 1'b0;
      idle_stage1 <= 1'b0;
    end else begin
      if (accept) begin
        idle_count <= 12'd0;
        idle_done <= 1'b0;
      end else begin
        idle_count <= idle_next;
        idle_done <= idle_done || idle_event;
      end
      idle_stage0 <= idle_event;
      idle_stage1 <= idle_stage0;
    end
  end

  // occupancy: ring hits plus hits in stages 1 to 3, with the stage-0 hit added from port_valid
  // ready assumes that a hit is taken whenever it is offered, so mx_valid stays off the count paths
  assign ring_count_next = ring_count + 8'(port_valid) - 8'(dropped) - 8'(hit_take);
  assign occupancy_bound = ring_count_next + 8'(mx_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= 8'd0;
    end else if (clear) begin
      ring_count <= 8'd0;
    end else begin
      ring_count <= ring_count_next;
    end
  end

  // merge queue entries and the hits that can still become one
  assign queue_next = queue_count + 3'(push) - 3'(entry_done);
  assign pending_next = 3'(mx_ready) + 3'(port_valid) + 3'(window_update);

  assign ready_next = cfg_loaded && !hold && !clear && room && occupancy_bound < 8'(LIMIT) && 4'(queue_next) + 4'(pending_next) < 4'(QUEUE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mx_ready <= 1'b0;
    end else begin
      mx_ready <= ready_next;
    end
  end

  assign idle = ring_count == 8'd0 && !port_valid && queue_count == 3'd0 && !idle_stage0 && !idle_stage1 && !result_clear && !edge_valid && !edge_clear;

`ifndef SYNTHESIS
  // the synchronized reset is unknown until its synchronizer has been
  // cleared, so checks start once it has been seen low
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  ring_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 9'(ring_count) + 9'(port_valid) <= 9'(LIMIT))
    else $error("ring and stages hold more than the limit");

  reservation_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 4'(queue_count) + 4'(decode_valid) + 4'(port_valid) + 4'(result_valid) <= 4'(QUEUE))
    else $error("merge queue reservation exceeded");
`endif

endmodule
