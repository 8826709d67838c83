module hcl_bist_controller (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,

  input  logic [3:0]      part_idle,
  input  logic            top_idle,
  input  logic [3:0][3:0] part_fail,
  input  logic [63:0]     read_word,

  output logic            bist_hold,
  output logic            bist_mode,
  output logic            bist_men,
  output logic            bist_wen,
  output logic            bist_ren,
  output logic [7:0]      bist_addr,
  output logic [31:0]     bist_wdata,
  output logic [31:0]     bist_expect,
  output logic            bist_check,
  output logic            bist_clear,

  output logic [4:0]      status,
  output logic [15:0]     parts
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_ENTER,
    STATE_MARCH,
    STATE_FINISH,
    STATE_CLEAR
  } state_t;

  state_t     state;
  logic [3:0] wait_count;
  logic       done;
  logic [1:0] fifo_fail;

  // March C- elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down,
  // 4 r1 w0 down, 5 r0 up. The second background is a checkerboard that
  // alternates by bit and by address.
  logic       background;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;

  logic       op_read;
  logic       op_value;
  logic       two_ops;
  logic       downward;
  logic       address_done;
  logic       element_done;
  logic       march_done;
  logic [31:0] op_data;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign downward = (element == 3'd3) || (element == 3'd4);
  assign op_read = (element != 3'd0) && !phase;
  assign op_value = op_read ? !element[0] : element[0];
  assign address_done = !two_ops || phase;
  assign element_done = address_done && (downward ? (address == 8'h00) : (address == 8'hff));
  assign march_done = element_done && (element == 3'd5) && background;

  always_comb begin
    if (!background) begin
      op_data = {32{op_value}};
    end else if (op_value ^ address[0]) begin
      op_data = 32'haaaa_aaaa;
    end else begin
      op_data = 32'h5555_5555;
    end
  end

  // control
  logic all_idle;

  assign all_idle = (part_idle == 4'b1111) && top_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= '0;
      done <= 1'b0;
      bist_hold <= 1'b0;
      bist_mode <= 1'b0;
      bist_clear <= 1'b0;
      background <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_DRAIN;
            wait_count <= '0;
            done <= 1'b0;
            bist_hold <= 1'b1;
          end
        end

        // Idle flags are ignored for the first cycles of the hold, because a
        // port can still accept a hit in the cycle after bist_hold reaches it,
        // and the hold and the idle flags each pass a register stage.
        STATE_DRAIN: begin
          if (wait_count != 4'd9) begin
            wait_count <= wait_count + 4'd1;
          end else if (all_idle) begin
            state <= STATE_ENTER;
            wait_count <= '0;
            bist_mode <= 1'b1;
          end
        end

        STATE_ENTER: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd3) begin
            state <= STATE_MARCH;
            background <= 1'b0;
            element <= '0;
            address <= '0;
            phase <= 1'b0;
          end
        end

        STATE_MARCH: begin
          if (march_done) begin
            state <= STATE_FINISH;
            wait_count <= '0;
          end else if (!address_done) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!element_done) begin
              address <= downward ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              background <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'hff : 8'h00;
            end
          end
        end

        // the last partition compare reaches part_fail seven cycles after the last read leaves
        STATE_FINISH: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd6) begin
            state <= STATE_CLEAR;
            bist_clear <= 1'b1;
          end
        end

        STATE_CLEAR: begin
          state <= STATE_IDLE;
          done <= 1'b1;
          bist_mode <= 1'b0;
          bist_hold <= 1'b0;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // bus registers
  logic        check_delay;
  logic [31:0] expect_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      check_delay <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_men <= (state == STATE_MARCH);
      bist_wen <= (state == STATE_MARCH) && !op_read;
      bist_ren <= (state == STATE_MARCH) && op_read;
      check_delay <= bist_ren;
      bist_check <= check_delay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr <= '0;
      bist_wdata <= '0;
      expect_delay <= '0;
      bist_expect <= '0;
    end else begin
      bist_addr <= address;
      bist_wdata <= op_data;
      expect_delay <= bist_wdata;
      bist_expect <= expect_delay;
    end
  end

  // The FIFO SRAMs are compared here. Their read word comes back through the
  // stage two cycles after bist_check, so the check and expected data wait too.
  logic        fifo_check_delay;
  logic        fifo_check;
  logic [31:0] fifo_expect_delay;
  logic [31:0] fifo_expect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_check_delay <= 1'b0;
      fifo_check <= 1'b0;
      fifo_expect_delay <= '0;
      fifo_expect <= '0;
    end else begin
      fifo_check_delay <= bist_check;
      fifo_check <= fifo_check_delay;
      fifo_expect_delay <= bist_expect;
      fifo_expect <= fifo_expect_delay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_fail <= '0;
    end else if (state == STATE_IDLE && start) begin
      fifo_fail <= '0;
    end else if (fifo_check) begin
      fifo_fail[0] <= fifo_fail[0] || (read_word[31:0] != fifo_expect);
      fifo_fail[1] <= fifo_fail[1] || (read_word[63:32] != fifo_expect);
    end
  end

  assign parts = {part_fail[3], part_fail[2], part_fail[1], part_fail[0]};
  assign status = {fifo_fail, (parts != '0) || (fifo_fail != '0), done, state != STATE_IDLE};

`ifndef SYNTHESIS
  // the stages widen bits 1:0 of the broadcast data words, so every word must repeat that pair
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (bist_wdata == {16{bist_wdata[1:0]}} && bist_expect == {16{bist_expect[1:0]}});
    end
  end
`endif

endmodule
