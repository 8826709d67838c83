module hcl_border_queue #(
  parameter logic [3:0] REGION = 4'd3,
  parameter logic [3:0] TARGET = 4'd4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        allow,

  input  logic        push,
  input  logic [42:0] push_record,
  input  logic [1:0]  pending,

  input  logic        pop,
  output logic        ready,
  output logic        several,
  output logic [63:0] word,

  output logic        room
);

  import hcl_pkg::*;

  localparam int DEPTH = BORDER_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Room passes through this register and one in the partition before the
  // registered mx_ready, so a cycle that keeps it high still admits a
  // handshake four cycles later. Besides the pending records of stages 3 to 5,
  // merges can then come from seven hits not yet seen here: those in
  // partition stages 0 to 2 and four more handshakes.
  localparam int UNSEEN = 7;

  logic [42:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [42:0] stored;

    hcl_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && (write_pointer == POINTER_BITS'(index))),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_record;
    end

    assign entry[index] = stored;
  end

  assign ready = (count != '0);
  assign several = (count > COUNT_BITS'(1));

  // merge record: first slot in bits 31:0
  logic [42:0] head;

  assign head = entry[read_pointer];
  assign word = {2'b00, head[42:28], head[27:13],
                 REGION, TARGET, CODE_ADDR, CODE_MERGE, head[12:4], head[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= allow && (32'(count) + 32'(pending) + UNSEEN <= DEPTH);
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && reset_seen) begin
      assert (!push || count < COUNT_BITS'(DEPTH));
      assert (!pop || ready);
    end
  end
`endif

endmodule
