module hcl_output_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic [8:0]  count,

  output logic        ser_valid,
  output logic [63:0] ser_data,
  input  logic        ser_ready,

  input  logic        bist_mode,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [63:0] read_word,

  output logic        empty
);

  // SRAM pointers
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        write_accept;
  logic        read_issue;
  logic [63:0] read_data;

  // the BIST drives the SRAMs' functional ports, so writes are held in BIST mode as reads are
  assign write_accept = write_valid && !bist_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      count <= count + 9'(write_accept) - 9'(read_issue);
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_sram
    hcl_sram_2p #(.PORT_BIST(1'b1)) u_sram (
      .clk         (clk),
      .write_enable(write_accept),
      .write_addr  (write_pointer),
      .write_data  (write_data[32*half +: 32]),
      .read_enable (read_issue),
      .read_addr   (read_pointer),
      .read_data   (read_data[32*half +: 32]),
      .bist_mode   (bist_mode),
      .bist_men    (1'b0),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );
  end

  // read data lands in a register every cycle, with nothing in front of it
  logic read_pending;
  logic landed;

  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      landed <= 1'b0;
    end else begin
      read_pending <= read_issue;
      landed <= read_pending;
    end
  end

  // prefetch entries behind the output register
  logic [63:0] prefetch [3];
  logic [63:0] prefetch_head;
  logic [1:0]  prefetch_write;
  logic [1:0]  prefetch_read;
  logic [1:0]  prefetch_count;
  logic        output_load;
  logic        from_prefetch;
  logic        to_prefetch;
  logic [2:0]  held;

  assign output_load = !ser_valid || ser_ready;
  assign from_prefetch = output_load && (prefetch_count != 2'd0);
  assign to_prefetch = landed && !(output_load && (prefetch_count == 2'd0));

  // Four words fit behind the SRAM (output register and three prefetch
  // entries). A read is issued only while the words held and in flight leave
  // room, so read data never has to wait in the landing register.
  assign held = 3'(ser_valid) + 3'(prefetch_count) + 3'(landed) + 3'(read_pending);
  assign read_issue = !bist_mode && (count != 9'd0) && (held < 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_write <= '0;
      prefetch_read <= '0;
      prefetch_count <= '0;
      ser_valid <= 1'b0;
    end else begin
      if (to_prefetch) begin
        prefetch_write <= (prefetch_write == 2'd2) ? 2'd0 : prefetch_write + 2'd1;
      end
      if (from_prefetch) begin
        prefetch_read <= (prefetch_read == 2'd2) ? 2'd0 : prefetch_read + 2'd1;
      end
      prefetch_count <= prefetch_count + 2'(to_prefetch) - 2'(from_prefetch);
      if (output_load) begin
        ser_valid <= from_prefetch || landed;
      end
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_prefetch
    logic        prefetch_clk;
    logic [63:0] stored;

    hcl_clock_gate u_gate (
      .clk        (clk),
      .enable     (to_prefetch && (prefetch_write == 2'(index))),
      .test_enable(test_enable),
      .gated_clk  (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
      stored <= read_word;
    end

    assign prefetch[index] = stored;
  end

  always_comb begin
    case (prefetch_read)
      2'd1:    prefetch_head = prefetch[1];
      2'd2:    prefetch_head = prefetch[2];
      default: prefetch_head = prefetch[0];
    endcase
  end

  logic output_clk;

  hcl_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ser_data <= from_prefetch ? prefetch_head : read_word;
  end

  assign empty = (count == 9'd0) && !read_pending && !landed && (prefetch_count == 2'd0) && !ser_valid;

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
      assert (!write_valid || count < 9'd256);
      assert (!to_prefetch || from_prefetch || prefetch_count != 2'd3);
    end
  end
`endif

endmodule
