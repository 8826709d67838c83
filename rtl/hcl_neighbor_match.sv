module hcl_neighbor_match (
  input  logic                enable,
  input  logic [6:0][8:0]     row_target,
  input  logic [4:0]          dilated,
  input  logic [8:0]          ts,
  input  logic [1:0]          window_m1,
  input  logic [hcl_pkg::WINDOW_DEPTH-1:0]          entry_valid,
  input  logic [hcl_pkg::WINDOW_DEPTH-1:0][7:0]     entry_row,
  input  logic [hcl_pkg::WINDOW_DEPTH-1:0][8:0]     entry_ts,
  input  logic [hcl_pkg::WINDOW_DEPTH-1:0][3:0]     entry_label,
  input  logic [hcl_pkg::WINDOW_DEPTH-1:0][2:0]     entry_column,
  input  logic                pair_valid,
  input  logic [7:0]          pair_row,
  input  logic [8:0]          pair_ts,
  input  logic [2:0]          pair_column,
  output logic [14:0]         before_mask,
  output logic [14:0]         after_mask,
  output logic                pair_match,
  output logic                pair_after
);

  localparam int CANDIDATES = hcl_pkg::WINDOW_DEPTH + 1;

  logic [CANDIDATES-1:0]      candidate_valid;
  logic [CANDIDATES-1:0][7:0] candidate_row;
  logic [CANDIDATES-1:0][8:0] candidate_ts;
  logic [CANDIDATES-1:0][2:0] candidate_column;

  logic [CANDIDATES-1:0] near;
  logic [CANDIDATES-1:0] prior;
  logic [CANDIDATES-1:0] later;
  logic [CANDIDATES-1:0] match;

  // the same-cycle hit of the east neighbor is the last candidate
  assign candidate_valid = {pair_valid, entry_valid};
  assign candidate_row = {pair_row, entry_row};
  assign candidate_ts = {pair_ts, entry_ts};
  assign candidate_column = {pair_column, entry_column};

  // touch, one column each side of the border
  always_comb begin
    logic row_equal;
    logic rows;
    for (int i = 0; i < CANDIDATES; i++) begin
      near[i] = 1'b0;
      for (int k = 0; k < 7; k++) begin
        row_equal = {1'b0, candidate_row[i]} == row_target[k];
        rows = 1'b0;
        for (int j = 0; j < 3; j++) begin
          if (k + j >= 2 && k + j <= 6) begin
            rows = rows | (candidate_column[i][j] & dilated[k+j-2]);
          end
        end
        near[i] = near[i] | (row_equal & rows);
      end
    end
  end

  // signed time difference within the window
  always_comb begin
    logic [8:0] difference;
    for (int i = 0; i < CANDIDATES; i++) begin
      difference = ts - candidate_ts[i];
      prior[i] = (difference[8:2] == 7'd0) && (difference[1:0] <= window_m1);
      later[i] = (difference[8:2] == 7'h7f) && (~difference[1:0] < window_m1);
    end
  end

  assign match = candidate_valid & near & (prior | later) & {CANDIDATES{enable}};

  always_comb begin
    logic [14:0] onehot;
    before_mask = '0;
    after_mask = '0;
    for (int i = 0; i < CANDIDATES - 1; i++) begin
      onehot = 15'(1) << entry_label[i];
      before_mask = before_mask | (onehot & {15{match[i] & prior[i]}});
      after_mask = after_mask | (onehot & {15{match[i] & later[i]}});
    end
  end

  assign pair_match = match[CANDIDATES-1];
  assign pair_after = later[CANDIDATES-1];

endmodule
