module hcl_event_builder (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][1:0]  rec_valid,
  input  logic [3:0]       rec_merge,
  input  logic [3:0][63:0] rec_data,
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

  function automatic logic [1:0] pick_partition(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] choice;
    logic [1:0] index;
    choice = last;
    for (int offset = 4; offset >= 1; offset--) begin
      index = last + 2'(offset);
      if (request[index]) begin
        choice = index;
      end
    end
    return choice;
  endfunction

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

  // granted partition lanes
  logic [3:0]  granted;
  logic [3:0]  offered;
  logic        taking;
  logic [1:0]  taken;
  logic [63:0] partition_word;

  always_comb begin
    taken = '0;
    for (int part = 0; part < 4; part++) begin
      offered[part] = rec_valid[part][0];
      if (granted[part]) begin
        taken = 2'(part);
      end
    end
  end

  assign granted = ~rec_hold;
  assign taking = |(granted & offered);

  always_comb begin
    partition_word = rec_data[taken];
    if (!rec_merge[taken] && !rec_valid[taken][1]) begin
      partition_word[63:32] = FILL_RECORD;
    end
  end

  // border queues take any slot that no partition holds
  logic [8:0] fifo_planned;
  logic       border_allowed;
  logic [2:0] queue_last;
  logic [2:0] queue_choice;
  logic       popping;

  assign fifo_planned = fifo_count + 9'(write_valid);
  assign border_allowed = (granted == 4'b0000) && (fifo_planned <= 9'd255);
  assign queue_choice = pick_queue(queue_ready, queue_last);
  assign popping = border_allowed && (queue_ready != '0);

  always_comb begin
    queue_pop = '0;
    if (popping) begin
      queue_pop[queue_choice] = 1'b1;
    end
  end

  // grant for the next cycle
  logic [1:0] partition_last;
  logic [3:0] merge_request;
  logic [3:0] hit_request;
  logic [3:0] request;
  logic       border_coming;
  logic       grant;
  logic [1:0] grant_choice;

  assign merge_request = rec_merge & offered & ~granted;
  assign hit_request = offered & ~granted;
  assign border_coming = |(queue_several | (queue_ready & ~queue_pop) | queue_push);

  // The partition now granted shows a word that is being taken, so it comes
  // last and only gets the next cycle when no other partition offers.
  always_comb begin
    if (merge_request != '0) begin
      request = merge_request;
    end else if (hit_request != '0) begin
      request = hit_request;
    end else begin
      request = granted & offered;
    end
  end

  // A grant needs FIFO room for the word in write_data, the word taken in
  // this cycle and the granted word itself.
  assign grant_choice = pick_partition(request, partition_last);
  assign grant = (request != '0) && !border_coming && (fifo_planned <= 9'd254);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_hold <= 4'b1111;
      partition_last <= '0;
      queue_last <= '0;
    end else begin
      rec_hold <= 4'b1111;
      if (grant) begin
        rec_hold[grant_choice] <= 1'b0;
        partition_last <= grant_choice;
      end
      if (popping) begin
        queue_last <= queue_choice;
      end
    end
  end

  // word to the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= taking || popping;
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

  always_ff @(posedge clk) begin
    write_data <= taking ? partition_word : queue_selected;
  end

  assign idle = !write_valid;

`ifndef SYNTHESIS
  // the synchronized reset is unknown until its synchronizer has been
  // cleared, so checks start once it has been seen low
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && reset_seen) begin
      assert (!(taking && popping));
      assert ($onehot0(granted));
    end
  end
`endif

endmodule
