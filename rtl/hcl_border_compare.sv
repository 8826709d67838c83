module hcl_border_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        bist_clear,
  input  logic [1:0]  window_m1,

  input  logic        west_valid,
  input  logic [23:0] west_hit,
  input  logic [3:0]  west_label,
  input  logic        west_clear,

  input  logic        east_valid,
  input  logic [23:0] east_hit,
  input  logic [3:0]  east_label,
  input  logic        east_clear,

  output logic        west_record_valid,
  output logic [42:0] west_record,
  output logic [1:0]  west_pending,

  output logic        east_record_valid,
  output logic [42:0] east_record,
  output logic [1:0]  east_pending,

  output logic        idle
);

  import hcl_pkg::*;

  // Bit i of rows_west marks row row_west + i in column 31 of the western
  // region, and rows_east does the same in column 0 of the eastern region.
  function automatic logic touches(
    input logic [7:0] row_west,
    input logic [2:0] rows_west,
    input logic [7:0] row_east,
    input logic [2:0] rows_east
  );
    logic [8:0] delta;
    logic [4:0] reach;
    logic [4:0] placed;
    delta = {1'b0, row_east} - {1'b0, row_west};
    reach = {rows_west, 2'b00} | {1'b0, rows_west, 1'b0} | {2'b00, rows_west};
    case (delta)
      9'h1fd:  placed = {4'b0000, rows_east[2]};
      9'h1fe:  placed = {3'b000, rows_east[2:1]};
      9'h1ff:  placed = {2'b00, rows_east};
      9'h000:  placed = {1'b0, rows_east, 1'b0};
      9'h001:  placed = {rows_east, 2'b00};
      9'h002:  placed = {rows_east[1:0], 3'b000};
      9'h003:  placed = {rows_east[0], 4'b0000};
      default: placed = '0;
    endcase
    return |(reach & placed);
  endfunction

  function automatic logic [14:0] label_bit(input logic [3:0] label);
    return 15'(16'd1 << label);
  endfunction

  function automatic logic is_before(input logic [8:0] difference, input logic [1:0] window);
    return (difference[8:2] == 7'h00) && (difference[1:0] <= window);
  endfunction

  function automatic logic is_after(input logic [8:0] difference, input logic [1:0] window);
    return (difference[8:2] == 7'h7f) && (difference[1:0] != 2'd0)
        && (2'(3'd4 - {1'b0, difference[1:0]}) <= window);
  endfunction

  // edge window copies
  logic [7:0]                         west_row;
  logic [2:0]                         west_rows;
  logic [WINDOW_DEPTH-1:0]            west_entry_valid;
  logic [WINDOW_DEPTH-1:0][8:0]       west_entry_ts;
  logic [WINDOW_DEPTH-1:0][3:0]       west_entry_label;
  logic [WINDOW_DEPTH-1:0][7:0]       west_entry_row;
  logic [WINDOW_DEPTH-1:0][2:0]       west_entry_rows;

  logic [7:0]                         east_row;
  logic [2:0]                         east_rows;
  logic [WINDOW_DEPTH-1:0]            east_entry_valid;
  logic [WINDOW_DEPTH-1:0][8:0]       east_entry_ts;
  logic [WINDOW_DEPTH-1:0][3:0]       east_entry_label;
  logic [WINDOW_DEPTH-1:0][7:0]       east_entry_row;
  logic [WINDOW_DEPTH-1:0][2:0]       east_entry_rows;

  hcl_edge_copy #(
    .BORDER_DC    (4'd15),
    .BORDER_COLUMN(1'b1)
  ) u_west_copy (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .bist_clear (bist_clear),
    .edge_valid (west_valid),
    .edge_hit   (west_hit),
    .edge_label (west_label),
    .edge_clear (west_clear),
    .hit_row    (west_row),
    .hit_rows   (west_rows),
    .entry_valid(west_entry_valid),
    .entry_ts   (west_entry_ts),
    .entry_label(west_entry_label),
    .entry_row  (west_entry_row),
    .entry_rows (west_entry_rows)
  );

  hcl_edge_copy #(
    .BORDER_DC    (4'd0),
    .BORDER_COLUMN(1'b0)
  ) u_east_copy (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .bist_clear (bist_clear),
    .edge_valid (east_valid),
    .edge_hit   (east_hit),
    .edge_label (east_label),
    .edge_clear (east_clear),
    .hit_row    (east_row),
    .hit_rows   (east_rows),
    .entry_valid(east_entry_valid),
    .entry_ts   (east_entry_ts),
    .entry_label(east_entry_label),
    .entry_row  (east_entry_row),
    .entry_rows (east_entry_rows)
  );

  logic [8:0] west_ts;
  logic [8:0] east_ts;
  logic       west_labelled;
  logic       east_labelled;

  assign west_ts = west_hit[8:0];
  assign east_ts = east_hit[8:0];
  assign west_labelled = west_valid && (west_label != LABEL_NONE);
  assign east_labelled = east_valid && (east_label != LABEL_NONE);

  // western hit against the eastern copy and the same-cycle eastern hit
  logic [14:0] west_before;
  logic [14:0] west_after;
  logic [8:0]  west_difference [WINDOW_DEPTH];
  logic [8:0]  pair_difference;

  always_comb begin
    west_before = '0;
    west_after = '0;
    for (int index = 0; index < WINDOW_DEPTH; index++) begin
      west_difference[index] = west_ts - east_entry_ts[index];
      if (east_entry_valid[index]
          && touches(west_row, west_rows, east_entry_row[index], east_entry_rows[index])) begin
        if (is_before(west_difference[index], window_m1)) begin
          west_before = west_before | label_bit(east_entry_label[index]);
        end
        if (is_after(west_difference[index], window_m1)) begin
          west_after = west_after | label_bit(east_entry_label[index]);
        end
      end
    end
    pair_difference = west_ts - east_ts;
    if (east_labelled && touches(west_row, west_rows, east_row, east_rows)) begin
      if (is_before(pair_difference, window_m1)) begin
        west_before = west_before | label_bit(east_label);
      end
      if (is_after(pair_difference, window_m1)) begin
        west_after = west_after | label_bit(east_label);
      end
    end
  end

  // eastern hit against the western copy only
  logic [14:0] east_before;
  logic [14:0] east_after;
  logic [8:0]  east_difference [WINDOW_DEPTH];

  always_comb begin
    east_before = '0;
    east_after = '0;
    for (int index = 0; index < WINDOW_DEPTH; index++) begin
      east_difference[index] = east_ts - west_entry_ts[index];
      if (west_entry_valid[index]
          && touches(west_entry_row[index], west_entry_rows[index], east_row, east_rows)) begin
        if (is_before(east_difference[index], window_m1)) begin
          east_before = east_before | label_bit(west_entry_label[index]);
        end
        if (is_after(east_difference[index], window_m1)) begin
          east_after = east_after | label_bit(west_entry_label[index]);
        end
      end
    end
  end

  // stage 4: compare results
  logic        west_found;
  logic [3:0]  west_found_label;
  logic [8:0]  west_found_ts;
  logic [14:0] west_found_before;
  logic [14:0] west_found_after;
  logic        east_found;
  logic [3:0]  east_found_label;
  logic [8:0]  east_found_ts;
  logic [14:0] east_found_before;
  logic [14:0] east_found_after;
  logic        west_moved;
  logic        east_moved;
  logic        west_cleared;
  logic        east_cleared;

  // the newest entry of each copy holds the previous hit of its region
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_found <= 1'b0;
      east_found <= 1'b0;
      west_moved <= 1'b0;
      east_moved <= 1'b0;
      west_cleared <= 1'b0;
      east_cleared <= 1'b0;
    end else begin
      west_found <= west_labelled && ((west_before | west_after) != '0);
      east_found <= east_labelled && ((east_before | east_after) != '0);
      west_moved <= west_valid && (west_ts != west_entry_ts[0]);
      east_moved <= east_valid && (east_ts != east_entry_ts[0]);
      west_cleared <= west_clear;
      east_cleared <= east_clear;
    end
  end

  always_ff @(posedge clk) begin
    west_found_label <= west_label;
    west_found_ts <= west_ts;
    west_found_before <= west_before;
    west_found_after <= west_after;
    east_found_label <= east_label;
    east_found_ts <= east_ts;
    east_found_before <= east_before;
    east_found_after <= east_after;
  end

  // stage 5: suppression and records
  logic [1:0]       found;
  logic [1:0][3:0]  found_label;
  logic [1:0][14:0] found_before;
  logic [1:0]       found_later;
  logic [1:0]       moved;
  logic [1:0]       region_cleared;
  logic [1:0]       remembered;
  logic [1:0][3:0]  last_label;
  logic [1:0][14:0] last_before;
  logic [1:0]       known;
  logic [1:0]       covered;
  logic [1:0]       send;

  assign found = {east_found, west_found};
  assign found_label = {east_found_label, west_found_label};
  assign found_before = {east_found_before, west_found_before};
  assign found_later = {east_found_after != '0, west_found_after != '0};
  assign moved = {east_moved, west_moved};
  assign region_cleared = {east_cleared, west_cleared};

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      known[side] = remembered[side] && !region_cleared[side] && !moved[side]
                 && (last_label[side] == found_label[side]);
      covered[side] = known[side] && !found_later[side] && ((found_before[side] & ~last_before[side]) == '0);
      send[side] = found[side] && !covered[side];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remembered <= '0;
    end else if (bist_clear) begin
      remembered <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (send[side]) begin
          remembered[side] <= 1'b1;
        end else begin
          remembered[side] <= remembered[side] && !region_cleared[side] && !moved[side];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (send[side]) begin
        last_label[side] <= found_label[side];
        last_before[side] <= known[side] ? (last_before[side] | found_before[side]) : found_before[side];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_record_valid <= 1'b0;
      east_record_valid <= 1'b0;
    end else begin
      west_record_valid <= send[0];
      east_record_valid <= send[1];
    end
  end

  always_ff @(posedge clk) begin
    west_record <= {west_found_after, west_found_before, west_found_ts, west_found_label};
    east_record <= {east_found_after, east_found_before, east_found_ts, east_found_label};
  end

  // border merges still on their way to the queues
  logic west_candidate;
  logic east_candidate;

  assign west_candidate = west_labelled && (west_rows != 3'b000);
  assign east_candidate = east_labelled && (east_rows != 3'b000);
  assign west_pending = 2'(west_candidate) + 2'(west_found) + 2'(west_record_valid);
  assign east_pending = 2'(east_candidate) + 2'(east_found) + 2'(east_record_valid);

  assign idle = !west_found && !east_found && !west_record_valid && !east_record_valid;

`ifndef SYNTHESIS
  // the synchronized reset is unknown until its synchronizer has been
  // cleared, so checks start once it has been seen low
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // handshake cycle of each hit, counted back from the edge register at stage 3
  int unsigned cycle;
  int unsigned west_stamp4;
  int unsigned west_stamp5;
  int unsigned east_stamp4;
  int unsigned east_stamp5;

  always_ff @(posedge clk) begin
    west_stamp4 <= cycle - 3;
    east_stamp4 <= cycle - 3;
    west_stamp5 <= west_stamp4;
    east_stamp5 <= east_stamp4;
  end

  // the queue writes a record at the edge that ends its stage-5 cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      if (west_record_valid && reset_seen) begin
        assert (cycle + 1 - west_stamp5 <= 6);
      end
      if (east_record_valid && reset_seen) begin
        assert (cycle + 1 - east_stamp5 <= 6);
      end
    end
  end
`endif

endmodule
