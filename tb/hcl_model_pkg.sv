package hcl_model_pkg;

  localparam int REGIONS = 16;
  localparam int DEPTH = 6;
  localparam int LABEL_NONE = 15;

  // suppression targets
  localparam int TARGET_OWN = 0;
  localparam int TARGET_WEST = 1;
  localparam int TARGET_EAST = 2;

  function automatic bit [8:0] hit_ts(bit [23:0] hit);
    return hit[8:0];
  endfunction

  function automatic bit hit_malformed(bit [23:0] hit);
    return int'(hit[19:11]) + int'(hit[10:9]) > 511;
  endfunction

  function automatic bit [23:0] make_hit(int dc, int addr, int run, int ts);
    bit [23:0] hit;
    hit[23:20] = 4'(dc);
    hit[19:11] = 9'(addr);
    hit[10:9] = 2'(run);
    hit[8:0] = 9'(ts);
    return hit;
  endfunction

  // first address of pixel (row, column) of a double column, column being 0 or 1
  function automatic int pixel_addr(int row, int column);
    return 2 * row + (column ^ (row & 1));
  endfunction

  function automatic bit [63:0] merge_word(int region, int target, bit [8:0] ts, int label,
                                           bit [14:0] before_mask, bit [14:0] after_mask);
    bit [31:0] first;
    bit [31:0] second;
    first = {4'(region), 4'(target), 9'h1ff, 2'd1, ts, 4'(label)};
    second = {2'b00, after_mask, before_mask};
    return {second, first};
  endfunction

  function automatic int age_of(bit [8:0] newer, bit [8:0] older);
    return int'(9'(newer - older));
  endfunction

  function automatic int signed_age(bit [8:0] newer, bit [8:0] older);
    int step;
    step = int'(9'(newer - older));
    return step >= 256 ? step - 512 : step;
  endfunction

  class hcl_model;

    int window_crossings;
    int idle_limit;

    // window, newest first
    bit entry_valid[REGIONS][DEPTH];
    bit [23:0] entry_hit[REGIONS][DEPTH];
    int entry_label[REGIONS][DEPTH];
    int entry_rows[REGIONS][DEPTH][4];
    int entry_columns[REGIONS][DEPTH][4];
    int entry_pixels[REGIONS][DEPTH];

    bit has_newest[REGIONS];
    bit [8:0] newest[REGIONS];
    bit label_used[REGIONS][15];
    bit [8:0] label_last[REGIONS][15];

    // suppression per region and target, valid while the region's timestamp stays the same
    bit kept_valid[REGIONS][3];
    int kept_label[REGIONS][3];
    bit [14:0] kept_before[REGIONS][3];

    int idle_count[REGIONS];
    bit idle_done[REGIONS];
    int unclustered[REGIONS];
    int malformed[REGIONS];
    int idle_clears;
    int jumps;
    int allocations;
    int suppressed;

    // results of the last call of process
    int result_label[REGIONS];
    bit result_malformed[REGIONS];
    bit result_alloc[REGIONS];
    bit [63:0] result_merges[REGIONS][$];

    function new();
      window_crossings = 4;
      idle_limit = 512;
      reset();
    endfunction

    function void reset();
      for (int region = 0; region < REGIONS; region++) begin
        clear_region(region);
        has_newest[region] = 0;
        newest[region] = '0;
        idle_count[region] = 0;
        idle_done[region] = 0;
        unclustered[region] = 0;
        malformed[region] = 0;
        result_merges[region].delete();
      end
      idle_clears = 0;
      jumps = 0;
      allocations = 0;
      suppressed = 0;
    endfunction

    function void clear_window(int region);
      for (int slot = 0; slot < DEPTH; slot++) begin
        entry_valid[region][slot] = 0;
        entry_hit[region][slot] = '0;
        entry_label[region][slot] = LABEL_NONE;
        entry_pixels[region][slot] = 0;
      end
    endfunction

    function void clear_labels(int region);
      for (int label = 0; label < 15; label++) begin
        label_used[region][label] = 0;
        label_last[region][label] = '0;
      end
    endfunction

    function void clear_suppression(int region);
      for (int target = 0; target < 3; target++) begin
        kept_valid[region][target] = 0;
        kept_label[region][target] = 0;
        kept_before[region][target] = '0;
      end
    endfunction

    // reset and BIST end
    function void clear_region(int region);
      clear_window(region);
      clear_labels(region);
      clear_suppression(region);
    endfunction

    function void clear_all();
      for (int region = 0; region < REGIONS; region++) begin
        clear_region(region);
        has_newest[region] = 0;
        idle_count[region] = 0;
        idle_done[region] = 0;
      end
    endfunction

    static function void pixels_of(int region, bit [23:0] hit, output int rows[4], output int columns[4],
                                   output int count);
      int dc;
      int addr;
      dc = int'(hit[23:20]);
      count = int'(hit[10:9]) + 1;
      for (int index = 0; index < 4; index++) begin
        addr = int'(hit[19:11]) + index;
        rows[index] = addr >> 1;
        columns[index] = 32 * region + 2 * dc + ((addr & 1) ^ ((addr >> 1) & 1));
      end
    endfunction

    static function bit pixels_touch(int rows_a[4], int columns_a[4], int count_a,
                                     int rows_b[4], int columns_b[4], int count_b);
      for (int a = 0; a < count_a; a++)
        for (int b = 0; b < count_b; b++)
          if (rows_a[a] - rows_b[b] <= 1 && rows_b[b] - rows_a[a] <= 1 &&
              columns_a[a] - columns_b[b] <= 1 && columns_b[b] - columns_a[a] <= 1)
            return 1;
      return 0;
    endfunction

    function bit entry_touches(int region, int slot, int rows[4], int columns[4], int count);
      int entry_rows_copy[4];
      int entry_columns_copy[4];
      for (int index = 0; index < 4; index++) begin
        entry_rows_copy[index] = entry_rows[region][slot][index];
        entry_columns_copy[index] = entry_columns[region][slot][index];
      end
      return pixels_touch(rows, columns, count, entry_rows_copy, entry_columns_copy, entry_pixels[region][slot]);
    endfunction

    // one clock edge: hits accepted at it and the valid levels seen at it
    function void process(bit [15:0] accepted, bit [23:0] hits[REGIONS], bit [15:0] valid);
      int rows[REGIONS][4];
      int columns[REGIONS][4];
      int count[REGIONS];
      bit jump[REGIONS];
      bit [14:0] before_mask[REGIONS][3];
      bit [14:0] after_mask[REGIONS][3];
      bit live[REGIONS];

      for (int region = 0; region < REGIONS; region++) begin
        result_merges[region].delete();
        result_label[region] = LABEL_NONE;
        result_malformed[region] = 0;
        result_alloc[region] = 0;
        jump[region] = 0;
        live[region] = 0;
        for (int target = 0; target < 3; target++) begin
          before_mask[region][target] = '0;
          after_mask[region][target] = '0;
        end
      end

      // own window, label
      for (int region = 0; region < REGIONS; region++) begin
        bit [23:0] hit;
        bit [8:0] ts;
        int oldest;
        if (!accepted[region])
          continue;
        hit = hits[region];
        if (hit_malformed(hit)) begin
          result_malformed[region] = 1;
          if (malformed[region] < 16'hffff)
            malformed[region]++;
          continue;
        end
        live[region] = 1;
        ts = hit_ts(hit);
        pixels_of(region, hit, rows[region], columns[region], count[region]);
        jump[region] = has_newest[region] && age_of(ts, newest[region]) >= 256;
        oldest = -1;
        if (!jump[region]) begin
          for (int slot = 0; slot < DEPTH; slot++) begin
            if (!entry_valid[region][slot] || age_of(ts, hit_ts(entry_hit[region][slot])) >= window_crossings)
              continue;
            if (entry_touches(region, slot, rows[region], columns[region], count[region])) begin
              oldest = slot;
              before_mask[region][TARGET_OWN][entry_label[region][slot]] = 1;
            end
          end
        end
        if (oldest >= 0) begin
          result_label[region] = entry_label[region][oldest];
          before_mask[region][TARGET_OWN][result_label[region]] = 0;
        end else begin
          for (int label = 0; label < 15; label++) begin
            if (jump[region] || !label_used[region][label] ||
                age_of(ts, label_last[region][label]) >= window_crossings) begin
              result_label[region] = label;
              break;
            end
          end
          if (result_label[region] == LABEL_NONE) begin
            if (unclustered[region] < 16'hffff)
              unclustered[region]++;
          end else begin
            result_alloc[region] = 1;
            allocations++;
          end
        end
      end

      // neighbor windows as they stood before this edge
      for (int region = 0; region < REGIONS; region++) begin
        bit [8:0] ts;
        if (!live[region] || result_label[region] == LABEL_NONE)
          continue;
        ts = hit_ts(hits[region]);
        for (int side = 0; side < 2; side++) begin
          int neighbor;
          int target;
          neighbor = side == 0 ? region - 1 : region + 1;
          target = side == 0 ? TARGET_WEST : TARGET_EAST;
          if (neighbor < 0 || neighbor >= REGIONS)
            continue;
          for (int slot = 0; slot < DEPTH; slot++) begin
            int difference;
            if (!entry_valid[neighbor][slot])
              continue;
            difference = signed_age(ts, hit_ts(entry_hit[neighbor][slot]));
            if (difference >= window_crossings || -difference >= window_crossings)
              continue;
            if (!entry_touches(neighbor, slot, rows[region], columns[region], count[region]))
              continue;
            if (difference >= 0)
              before_mask[region][target][entry_label[neighbor][slot]] = 1;
            else
              after_mask[region][target][entry_label[neighbor][slot]] = 1;
          end
          // a same-edge pair is compared by the western hit only
          if (side == 1 && live[neighbor] && result_label[neighbor] != LABEL_NONE) begin
            int difference;
            difference = signed_age(ts, hit_ts(hits[neighbor]));
            if (difference < window_crossings && -difference < window_crossings &&
                pixels_touch(rows[region], columns[region], count[region],
                             rows[neighbor], columns[neighbor], count[neighbor])) begin
              if (difference >= 0)
                before_mask[region][target][result_label[neighbor]] = 1;
              else
                after_mask[region][target][result_label[neighbor]] = 1;
            end
          end
        end
      end

      // merge records and suppression
      // every well-formed hit with a timestamp other than its region's newest ends the kept state
      for (int region = 0; region < REGIONS; region++) begin
        if (!live[region])
          continue;
        if (!has_newest[region] || hit_ts(hits[region]) != newest[region])
          for (int target = 0; target < 3; target++)
            kept_valid[region][target] = 0;
        if (result_label[region] == LABEL_NONE)
          continue;
        for (int target = 0; target < 3; target++) begin
          int target_region;
          bit same;
          if ((before_mask[region][target] | after_mask[region][target]) == '0)
            continue;
          target_region = target == TARGET_OWN ? region : (target == TARGET_WEST ? region - 1 : region + 1);
          same = kept_valid[region][target] && kept_label[region][target] == result_label[region];
          if (same && after_mask[region][target] == '0 &&
              (before_mask[region][target] & ~kept_before[region][target]) == '0) begin
            suppressed++;
            continue;
          end
          if (same)
            kept_before[region][target] |= before_mask[region][target];
          else
            kept_before[region][target] = before_mask[region][target];
          kept_valid[region][target] = 1;
          kept_label[region][target] = result_label[region];
          result_merges[region].push_back(merge_word(region, target_region, hit_ts(hits[region]),
                                                     result_label[region], before_mask[region][target],
                                                     after_mask[region][target]));
        end
      end

      // window write-back
      for (int region = 0; region < REGIONS; region++) begin
        bit [8:0] ts;
        if (!live[region])
          continue;
        ts = hit_ts(hits[region]);
        if (jump[region]) begin
          clear_window(region);
          clear_labels(region);
          jumps++;
        end
        for (int label = 0; label < 15; label++)
          if (label_used[region][label] && age_of(ts, label_last[region][label]) >= 256)
            label_used[region][label] = 0;
        for (int slot = 0; slot < DEPTH; slot++)
          if (entry_valid[region][slot] && age_of(ts, hit_ts(entry_hit[region][slot])) >= 256)
            entry_valid[region][slot] = 0;
        for (int slot = DEPTH - 1; slot > 0; slot--) begin
          entry_valid[region][slot] = entry_valid[region][slot - 1];
          entry_hit[region][slot] = entry_hit[region][slot - 1];
          entry_label[region][slot] = entry_label[region][slot - 1];
          entry_pixels[region][slot] = entry_pixels[region][slot - 1];
          for (int index = 0; index < 4; index++) begin
            entry_rows[region][slot][index] = entry_rows[region][slot - 1][index];
            entry_columns[region][slot][index] = entry_columns[region][slot - 1][index];
          end
        end
        entry_valid[region][0] = result_label[region] != LABEL_NONE;
        entry_hit[region][0] = hits[region];
        entry_label[region][0] = result_label[region];
        entry_pixels[region][0] = count[region];
        for (int index = 0; index < 4; index++) begin
          entry_rows[region][0][index] = rows[region][index];
          entry_columns[region][0][index] = columns[region][index];
        end
        if (result_label[region] != LABEL_NONE) begin
          label_used[region][result_label[region]] = 1;
          label_last[region][result_label[region]] = ts;
        end
        has_newest[region] = 1;
        newest[region] = ts;
      end

      // idle limit, once per idle period, keeping labels and the newest timestamp
      for (int region = 0; region < REGIONS; region++) begin
        if (accepted[region]) begin
          idle_count[region] = 0;
          idle_done[region] = 0;
          continue;
        end
        if (!valid[region] && idle_count[region] < idle_limit)
          idle_count[region]++;
        if (idle_limit != 0 && idle_count[region] >= idle_limit && !idle_done[region]) begin
          clear_window(region);
          clear_suppression(region);
          idle_done[region] = 1;
          idle_clears++;
        end
      end
    endfunction

  endclass

endpackage
