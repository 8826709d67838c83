module hcl_decode
  import hcl_region_pkg::*;
(
  input  logic [23:0] hit,
  output decoded_t    decoded
);

  logic [3:0] dc;
  logic [8:0] addr;
  logic [1:0] run;
  logic [7:0] row;
  logic [9:0] last_pixel;

  logic [2:0][1:0] mask;
  logic [4:0][3:0] dilated;
  logic [2:0]      border_column;
  logic [4:0]      border_dilated;
  logic [6:0][8:0] row_target;

  assign dc = hit[23:20];
  assign addr = hit[19:11];
  assign run = hit[10:9];
  assign row = addr[8:1];

  assign last_pixel = {1'b0, addr} + {8'd0, run};

  // pixel mask, three rows from the first row by two columns
  always_comb begin
    logic [1:0] low;
    logic [1:0] offset;
    mask = '0;
    for (int i = 0; i < 4; i++) begin
      low = addr[1:0] + 2'(i);
      offset = 2'(({2'b00, addr[0]} + 3'(i)) >> 1);
      if (2'(i) <= run) begin
        mask[offset][low[0] ^ low[1]] = 1'b1;
      end
    end
  end

  // touch area: rows row-1 to row+3, columns 2dc-1 to 2dc+2
  always_comb begin
    dilated = '0;
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j < 3; j++) begin
          for (int k = 0; k < 2; k++) begin
            if (r - j >= 0 && r - j <= 2 && c - k >= 0 && c - k <= 2) begin
              dilated[r][c] = dilated[r][c] | mask[j][k];
            end
          end
        end
      end
    end
  end

  // border column, dc 15 looks east and every other dc west
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      border_column[j] = (dc == 4'd15) ? mask[j][1] : mask[j][0];
    end
    border_dilated = '0;
    for (int r = 0; r < 5; r++) begin
      for (int j = 0; j < 3; j++) begin
        if (r - j >= 0 && r - j <= 2) begin
          border_dilated[r] = border_dilated[r] | border_column[j];
        end
      end
    end
  end

  // first rows that can touch, bit 8 set off the matrix
  always_comb begin
    logic [9:0] target;
    for (int k = 0; k < 7; k++) begin
      target = {2'b00, row} + 10'(k) - 10'd3;
      row_target[k] = {target[9] | target[8], target[7:0]};
    end
  end

  assign decoded.hit = hit;
  assign decoded.malformed = last_pixel > 10'd511;
  assign decoded.mask = mask;
  assign decoded.dilated = dilated;
  assign decoded.row_target = row_target;
  assign decoded.border_dilated = border_dilated;

endmodule
