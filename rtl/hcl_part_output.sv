module hcl_part_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic [3:0]       merge_valid,
  input  logic [3:0][63:0] merge_word,
  output logic [3:0]       merge_take,

  input  logic [3:0]       hit_valid,
  input  logic [3:0][31:0] hit_record,
  output logic [3:0]       hit_take,

  output logic [1:0]       rec_valid,
  output logic             rec_merge,
  output logic [63:0]      rec_data,
  output logic             rec_next,
  input  logic             rec_hold,

  output logic             empty
);

  logic       load;
  logic [1:0] merge_next;
  logic [1:0] hit_next;

  // merge pick, round robin
  logic       merge_found;
  logic [1:0] merge_pick;

  always_comb begin
    merge_found = 1'b0;
    merge_pick = merge_next;
    for (int step = 0; step < 4; step++) begin
      if (!merge_found && merge_valid[merge_next + 2'(step)]) begin
        merge_found = 1'b1;
        merge_pick = merge_next + 2'(step);
      end
    end
  end

  // two hit picks from different rings, round robin
  logic       first_found;
  logic       second_found;
  logic [1:0] first_pick;
  logic [1:0] second_pick;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_pick = hit_next;
    second_pick = hit_next;
    for (int step = 0; step < 4; step++) begin
      if (hit_valid[hit_next + 2'(step)]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_pick = hit_next + 2'(step);
        end else if (!second_found) begin
          second_found = 1'b1;
          second_pick = hit_next + 2'(step);
        end
      end
    end
  end

  // refill in the cycle of a transfer, so back-to-back words have no bubble
  assign load = ((rec_valid == 2'b00) || !rec_hold) && !clear;

  always_comb begin
    merge_take = '0;
    hit_take = '0;
    if (load && merge_found) begin
      merge_take[merge_pick] = 1'b1;
    end else if (load && first_found) begin
      hit_take[first_pick] = 1'b1;
      if (second_found) begin
        hit_take[second_pick] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= '0;
      rec_merge <= 1'b0;
      rec_data <= '0;
      merge_next <= '0;
      hit_next <= '0;
    end else if (clear) begin
      rec_valid <= '0;
      rec_merge <= 1'b0;
      merge_next <= '0;
      hit_next <= '0;
    end else if (load) begin
      if (merge_found) begin
        rec_valid <= 2'b11;
        rec_merge <= 1'b1;
        rec_data <= merge_word[merge_pick];
        merge_next <= merge_pick + 2'd1;
      end else if (first_found) begin
        rec_valid <= {second_found, 1'b1};
        rec_merge <= 1'b0;
        rec_data[31:0] <= hit_record[first_pick];
        rec_data[63:32] <= second_found ? hit_record[second_pick] : 32'd0;
        hit_next <= (second_found ? second_pick : first_pick) + 2'd1;
      end else begin
        rec_valid <= '0;
        rec_merge <= 1'b0;
      end
    end
  end

  // lane 0's valid as it will be in the next cycle, so that the top grants only words that are there
  assign rec_next = !clear && (load ? (merge_found || first_found) : rec_valid[0]);

  assign empty = (rec_valid == 2'b00);

endmodule
