module hcl_window
  import hcl_region_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                clear,
  input  logic                idle_clear,
  input  logic                update,
  /* verilator lint_off UNUSEDSIGNAL */
  input  decoded_t            hit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]          window_m1,
  output logic [3:0]          label,
  output logic                allocated,
  output logic                jump,
  output logic [14:0]         match_mask,
  output border_entry_t [hcl_pkg::WINDOW_DEPTH-1:0] border
);

  localparam int DEPTH = hcl_pkg::WINDOW_DEPTH;
  localparam int NAMES = hcl_pkg::LABELS - 1;

  logic [3:0] hit_dc;
  logic [8:0] hit_ts;

  // window, entry 0 newest
  logic [DEPTH-1:0]           entry_valid;
  logic [DEPTH-1:0][3:0]      entry_dc;
  logic [DEPTH-1:0][7:0]      entry_row;
  logic [DEPTH-1:0][2:0][1:0] entry_mask;
  logic [DEPTH-1:0][8:0]      entry_ts;
  logic [DEPTH-1:0][3:0]      entry_label;

  // label table
  logic [NAMES-1:0]      label_used;
  logic [NAMES-1:0][8:0] label_ts;
  logic [8:0]            newest;

  logic gated_clk;

  logic [8:0] step;

  logic [DEPTH-1:0]            fresh;
  logic [DEPTH-1:0]            expired;
  logic [DEPTH-1:0]            near;
  logic [DEPTH-1:0]            match;
  logic [DEPTH-1:0]            pick;
  logic [DEPTH-1:0][NAMES-1:0] entry_onehot;

  logic [NAMES-1:0] label_recent;
  logic [NAMES-1:0] label_expired;
  logic [NAMES-1:0] free;
  logic [NAMES-1:0] alloc_onehot;
  logic [NAMES-1:0] match_onehot;
  logic [NAMES-1:0] write_onehot;
  logic [3:0]       match_label;
  logic [3:0]       alloc_label;
  logic             any_match;
  logic             any_free;

  assign hit_dc = hit.hit[23:20];
  assign hit_ts = hit.hit[8:0];

  hcl_clock_gate u_gate (
    .clk(clk),
    .enable(update),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // jump
  assign step = hit_ts - newest;
  assign jump = step > 9'd255;

  // ages
  always_comb begin
    logic [8:0] age;
    for (int i = 0; i < DEPTH; i++) begin
      age = hit_ts - entry_ts[i];
      fresh[i] = (age[8:2] == 7'd0) && (age[1:0] <= window_m1);
      expired[i] = age[8];
    end
  end

  // touch
  always_comb begin
    logic [3:0] dc_below;
    logic [3:0] dc_above;
    logic       same_dc;
    logic       west_dc;
    logic       east_dc;
    logic       row_equal;
    logic       same_rows;
    logic       west_rows;
    logic       east_rows;
    dc_below = hit_dc - 4'd1;
    dc_above = hit_dc + 4'd1;
    for (int i = 0; i < DEPTH; i++) begin
      same_dc = entry_dc[i] == hit_dc;
      west_dc = (hit_dc != 4'd0) && (entry_dc[i] == dc_below);
      east_dc = (hit_dc != 4'd15) && (entry_dc[i] == dc_above);
      near[i] = 1'b0;
      for (int k = 0; k < 7; k++) begin
        row_equal = {1'b0, entry_row[i]} == hit.row_target[k];
        same_rows = 1'b0;
        west_rows = 1'b0;
        east_rows = 1'b0;
        for (int j = 0; j < 3; j++) begin
          if (k + j >= 2 && k + j <= 6) begin
            same_rows = same_rows | (entry_mask[i][j][0] & hit.dilated[k+j-2][1]) | (entry_mask[i][j][1] & hit.dilated[k+j-2][2]);
            west_rows = west_rows | (entry_mask[i][j][1] & hit.dilated[k+j-2][0]);
            east_rows = east_rows | (entry_mask[i][j][0] & hit.dilated[k+j-2][3]);
          end
        end
        near[i] = near[i] | (row_equal & ((same_dc & same_rows) | (west_dc & west_rows) | (east_dc & east_rows)));
      end
    end
  end

  assign match = entry_valid & fresh & near & {DEPTH{!jump}};
  assign any_match = |match;

  // oldest match
  always_comb begin
    logic found;
    found = 1'b0;
    pick = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      pick[i] = match[i] & !found;
      found = found | match[i];
    end
  end

  always_comb begin
    match_label = 4'd0;
    match_onehot = '0;
    match_mask = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_onehot[i] = NAMES'(1) << entry_label[i];
      match_label = match_label | (entry_label[i] & {4{pick[i]}});
      match_onehot = match_onehot | (entry_onehot[i] & {NAMES{pick[i]}});
      match_mask = match_mask | (entry_onehot[i] & {NAMES{match[i]}});
    end
  end

  // free labels
  always_comb begin
    logic [8:0] age;
    for (int l = 0; l < NAMES; l++) begin
      age = hit_ts - label_ts[l];
      label_recent[l] = label_used[l] & !jump & (age[8:2] == 7'd0) & (age[1:0] <= window_m1);
      label_expired[l] = age[8];
    end
  end

  assign free = ~label_recent;
  assign any_free = |free;

  always_comb begin
    logic found;
    found = 1'b0;
    alloc_onehot = '0;
    alloc_label = 4'd0;
    for (int l = 0; l < NAMES; l++) begin
      alloc_onehot[l] = free[l] & !found;
      alloc_label = alloc_label | (4'(l) & {4{alloc_onehot[l]}});
      found = found | free[l];
    end
  end

  // label of the new hit
  always_comb begin
    if (any_match) begin
      label = match_label;
      write_onehot = match_onehot;
    end else if (any_free) begin
      label = alloc_label;
      write_onehot = alloc_onehot;
    end else begin
      label = hcl_pkg::LABEL_NONE;
      write_onehot = '0;
    end
  end

  assign allocated = !any_match && any_free;

  // write-back, storage
  always_ff @(posedge gated_clk) begin
    entry_dc[0] <= hit_dc;
    entry_row[0] <= hit.hit[19:12];
    entry_mask[0] <= hit.mask;
    entry_ts[0] <= hit_ts;
    entry_label[0] <= label;
    for (int i = 1; i < DEPTH; i++) begin
      entry_dc[i] <= entry_dc[i-1];
      entry_row[i] <= entry_row[i-1];
      entry_mask[i] <= entry_mask[i-1];
      entry_ts[i] <= entry_ts[i-1];
      entry_label[i] <= entry_label[i-1];
    end
    for (int l = 0; l < NAMES; l++) begin
      if (write_onehot[l]) begin
        label_ts[l] <= hit_ts;
      end
    end
  end

  // write-back, valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      label_used <= '0;
      newest <= 9'd0;
    end else if (clear) begin
      entry_valid <= '0;
      label_used <= '0;
      newest <= 9'd0;
    end else if (idle_clear) begin
      // labels and the newest timestamp are kept, so every label stays busy until its last hit is W crossings old
      entry_valid <= '0;
    end else if (update) begin
      entry_valid[0] <= any_match | any_free;
      for (int i = 1; i < DEPTH; i++) begin
        entry_valid[i] <= entry_valid[i-1] & !jump & !expired[i-1];
      end
      label_used <= write_onehot | (label_used & ~label_expired & {NAMES{!jump}});
      newest <= hit_ts;
    end
  end

  // neighbor view
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      border[i].valid = entry_valid[i];
      border[i].row = entry_row[i];
      border[i].ts = entry_ts[i];
      border[i].label = entry_label[i];
      for (int j = 0; j < 3; j++) begin
        border[i].west_column[j] = entry_mask[i][j][0] & (entry_dc[i] == 4'd0);
        border[i].east_column[j] = entry_mask[i][j][1] & (entry_dc[i] == 4'd15);
      end
    end
  end

endmodule
