module hcl_merge_queue
  import hcl_region_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         clear,
  input  logic [3:0]   region,
  input  logic         push,
  input  merge_entry_t push_entry,
  output logic         merge_valid,
  output logic [63:0]  merge_word,
  input  logic         merge_take,
  output logic         entry_done,
  output logic [2:0]   count
);

  localparam int DEPTH = hcl_pkg::MERGE_QUEUE_DEPTH;

  merge_entry_t [DEPTH-1:0] entries;
  logic [DEPTH-1:0]         entry_clk;
  logic [DEPTH-1:0]         entry_write;

  logic [2:0] write_index;
  logic [2:0] read_index;
  logic       head_half;

  merge_entry_t head;
  logic         head_own;
  logic [3:0]   target;
  logic [14:0]  head_before;
  logic [14:0]  head_after;

  // storage, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_write[e] = push && (write_index == 3'(e));

    hcl_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[e]),
      .test_enable(test_enable),
      .gated_clk(entry_clk[e])
    );

    merge_entry_t stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= push_entry;
    end

    assign entries[e] = stored;
  end

  // head word, own merge first
  always_comb begin
    head = entries[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_index == 3'(e)) begin
        head = entries[e];
      end
    end
  end

  assign head_own = head.own_valid && !head_half;

  always_comb begin
    if (head_own) begin
      target = region;
      head_before = head.own_mask;
      head_after = 15'd0;
    end else begin
      target = head.border_east ? region + 4'd1 : region - 4'd1;
      head_before = head.border_before;
      head_after = head.border_after;
    end
  end

  assign merge_valid = count != 3'd0;
  assign merge_word = {2'b00, head_after, head_before, region, target, hcl_pkg::CODE_ADDR, hcl_pkg::CODE_MERGE, head.ts, head.label};

  // an entry leaves with its last word
  assign entry_done = merge_take && !(head_own && head.border_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      head_half <= 1'b0;
      count <= 3'd0;
    end else if (clear) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      head_half <= 1'b0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (merge_take) begin
        head_half <= !entry_done;
      end
      if (entry_done) begin
        read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      end
      count <= count + 3'(push) - 3'(entry_done);
    end
  end

`ifndef SYNTHESIS
  // the synchronized reset is unknown until its synchronizer has been
  // cleared, so checks start once it has been seen low
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  queue_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !entry_done && count == 3'(DEPTH)))
    else $error("merge queue overflow");

  take_offered: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) merge_take |-> merge_valid)
    else $error("merge taken while none is offered");
`endif

endmodule
