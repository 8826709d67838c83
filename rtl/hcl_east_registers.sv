module hcl_east_registers (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in,
  output logic ring_out,
  input  logic word_sent,
  input  logic merge_sent
);

  localparam logic [3:0] STATION_ID = 4'd5;
  localparam int STATUS_BITS = 32;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_SNAPSHOT = 6'h05;
  localparam logic [5:0] ADDR_WORDS_OUT = 6'h08;
  localparam logic [5:0] ADDR_MERGE_WORDS = 6'h09;

  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        unused_reg_read;
  logic        unused_write_data;

  assign unused_write_data = ^reg_wdata[15:1];

  hcl_ring_station u_station (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .station_id(STATION_ID),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_read  (unused_reg_read)
  );

  // output counters
  logic [15:0] words_out;
  logic [15:0] merge_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_out <= '0;
      merge_words <= '0;
    end else begin
      if (word_sent) begin
        words_out <= words_out + 16'd1;
      end
      if (merge_sent) begin
        merge_words <= merge_words + 16'd1;
      end
    end
  end

  // status snapshot
  logic                   snapshot_start;
  logic                   snapshot_request;
  logic                   snapshot_request_sync;
  logic                   snapshot_acknowledge;
  logic                   snapshot_acknowledge_sync;
  logic                   snapshot_pending;
  logic [STATUS_BITS-1:0] held_status;
  logic [STATUS_BITS-1:0] status;

  assign snapshot_start = reg_write && (reg_addr == ADDR_SNAPSHOT) && reg_wdata[0];

  hcl_snapshot_ring #(.WIDTH(STATUS_BITS)) u_snapshot_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .start           (snapshot_start),
    .request         (snapshot_request),
    .acknowledge_sync(snapshot_acknowledge_sync),
    .held_status     (held_status),
    .status_out      (status),
    .pending         (snapshot_pending)
  );

  hcl_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_snapshot_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (snapshot_request),
    .data_out(snapshot_request_sync)
  );

  hcl_snapshot_core #(.WIDTH(STATUS_BITS)) u_snapshot_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .request_sync(snapshot_request_sync),
    .status_in   ({merge_words, words_out}),
    .held_status (held_status),
    .acknowledge (snapshot_acknowledge)
  );

  hcl_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_snapshot_acknowledge_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .data_in (snapshot_acknowledge),
    .data_out(snapshot_acknowledge_sync)
  );

  // read data
  always_comb begin
    case (reg_addr)
      ADDR_ID:          reg_rdata = {8'h48, STATION_ID, 4'h1};
      ADDR_SNAPSHOT:    reg_rdata = {15'b0, snapshot_pending};
      ADDR_WORDS_OUT:   reg_rdata = status[15:0];
      ADDR_MERGE_WORDS: reg_rdata = status[31:16];
      default:          reg_rdata = '0;
    endcase
  end

endmodule
