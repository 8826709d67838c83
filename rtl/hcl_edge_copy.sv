module hcl_edge_copy #(
  parameter logic [3:0] BORDER_DC = 4'd15,
  parameter logic       BORDER_COLUMN = 1'b1
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_enable,
  input  logic                                     bist_clear,

  input  logic                                     edge_valid,
  input  logic [23:0]                              edge_hit,
  input  logic [3:0]                               edge_label,
  input  logic                                     edge_clear,

  output logic [7:0]                               hit_row,
  output logic [2:0]                               hit_rows,

  output logic [hcl_pkg::WINDOW_DEPTH-1:0]         entry_valid,
  output logic [hcl_pkg::WINDOW_DEPTH-1:0][8:0]    entry_ts,
  output logic [hcl_pkg::WINDOW_DEPTH-1:0][3:0]    entry_label,
  output logic [hcl_pkg::WINDOW_DEPTH-1:0][7:0]    entry_row,
  output logic [hcl_pkg::WINDOW_DEPTH-1:0][2:0]    entry_rows
);

  import hcl_pkg::*;

  logic [3:0] hit_dc;
  logic [8:0] hit_addr;
  logic [1:0] hit_run;
  logic [8:0] hit_ts;

  assign hit_dc = edge_hit[23:20];
  assign hit_addr = edge_hit[19:11];
  assign hit_run = edge_hit[10:9];
  assign hit_ts = edge_hit[8:0];

  // rows of the hit in the column next to the border
  logic [2:0] pixel_low [4];
  logic [1:0] pixel_row [4];

  always_comb begin
    hit_row = hit_addr[8:1];
    hit_rows = '0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      pixel_low[pixel] = {1'b0, hit_addr[1:0]} + 3'(pixel);
      pixel_row[pixel] = 2'((3'(hit_addr[0]) + 3'(pixel)) >> 1);
      if ((2'(pixel) <= hit_run) && (hit_dc == BORDER_DC)
          && ((pixel_low[pixel][0] ^ pixel_low[pixel][1]) == BORDER_COLUMN)) begin
        hit_rows[pixel_row[pixel]] = 1'b1;
      end
    end
  end

  // jump and age tests against the copy as it stands
  logic [8:0]              newest_ts;
  logic                    jump;
  logic [WINDOW_DEPTH-2:0] kept;
  logic [8:0]              age [WINDOW_DEPTH-1];

  assign jump = 9'(hit_ts - newest_ts) >= 9'd256;

  always_comb begin
    for (int index = 0; index < WINDOW_DEPTH - 1; index++) begin
      age[index] = hit_ts - entry_ts[index];
      kept[index] = entry_valid[index] && !age[index][8] && !jump && !edge_clear;
    end
  end

  // A clear and a hit in the same cycle leave the hit alone in the window,
  // because the region clears before it processes the hit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      newest_ts <= '0;
    end else if (bist_clear) begin
      entry_valid <= '0;
    end else if (edge_valid) begin
      entry_valid <= {kept, edge_label != LABEL_NONE};
      newest_ts <= hit_ts;
    end else if (edge_clear) begin
      entry_valid <= '0;
    end
  end

  // entry data shifts only on an edge hit
  logic shift_clk;

  hcl_clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (edge_valid),
    .test_enable(test_enable),
    .gated_clk  (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    entry_ts <= {entry_ts[WINDOW_DEPTH-2:0], hit_ts};
    entry_label <= {entry_label[WINDOW_DEPTH-2:0], edge_label};
    entry_row <= {entry_row[WINDOW_DEPTH-2:0], hit_row};
    entry_rows <= {entry_rows[WINDOW_DEPTH-2:0], hit_rows};
  end

endmodule
