module hcl_west_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  output logic [1:0]  cfg_window_m1,
  output logic        cfg_loaded,
  output logic        bist_start,
  input  logic [4:0]  bist_status,
  input  logic [15:0] bist_parts
);

  import hcl_pkg::*;

  localparam logic [3:0] STATION_ID = 4'd0;
  localparam int STATUS_BITS = 21;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONFIG = 6'h01;
  localparam logic [5:0] ADDR_APPLY = 6'h02;
  localparam logic [5:0] ADDR_TMR_MASK = 6'h03;
  localparam logic [5:0] ADDR_SEU_COUNT = 6'h04;
  localparam logic [5:0] ADDR_SNAPSHOT = 6'h05;
  localparam logic [5:0] ADDR_BIST_CTRL = 6'h06;
  localparam logic [5:0] ADDR_BIST_STATUS = 6'h08;
  localparam logic [5:0] ADDR_BIST_PARTS = 6'h09;

  // bits 3:2 of CONFIG are not implemented and read as 0
  localparam logic [15:0] CONFIG_USED = 16'hfff3;

  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        unused_reg_read;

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

  // configuration copies
  logic        config_write;
  logic [2:0]  tmr_mask;
  logic [15:0] config_value;
  logic        corrected;

  assign config_write = reg_write && (reg_addr == ADDR_CONFIG);

  hcl_tmr_register #(
    .WIDTH      (16),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .write     (config_write),
    .write_mask(tmr_mask),
    .write_data(reg_wdata & CONFIG_USED),
    .value     (config_value),
    .corrected (corrected)
  );

  // mask and upset counter
  logic [15:0] seu_count;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tmr_mask <= 3'b111;
      seu_count <= '0;
    end else begin
      if (reg_write && reg_addr == ADDR_TMR_MASK) begin
        tmr_mask <= reg_wdata[2:0];
      end
      if (reg_write && reg_addr == ADDR_SEU_COUNT) begin
        seu_count <= '0;
      end else if (corrected && seu_count != 16'hffff) begin
        seu_count <= seu_count + 16'd1;
      end
    end
  end

  // apply crossing
  logic        apply_start;
  logic        apply_request;
  logic        apply_request_sync;
  logic        apply_acknowledge;
  logic        apply_acknowledge_sync;
  logic        reload_request;
  logic        reload_request_sync;
  logic        apply_pending;
  logic [15:0] held_config;
  logic [15:0] core_config;
  logic        loaded_sync;

  assign apply_start = reg_write && (reg_addr == ADDR_APPLY) && reg_wdata[0];

  hcl_apply_ring #(
    .WIDTH      (16),
    .RESET_VALUE(CONFIG_RESET)
  ) u_apply_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .start           (apply_start),
    .reload_request  (reload_request_sync),
    .data_in         (config_value),
    .held_data       (held_config),
    .request         (apply_request),
    .acknowledge_sync(apply_acknowledge_sync),
    .pending         (apply_pending)
  );

  hcl_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_apply_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (apply_request),
    .data_out(apply_request_sync)
  );

  hcl_apply_core #(.WIDTH(16)) u_apply_core (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_sync  (apply_request_sync),
    .held_data     (held_config),
    .acknowledge   (apply_acknowledge),
    .reload_request(reload_request),
    .config_out    (core_config),
    .loaded        (cfg_loaded)
  );

  hcl_sync #(.WIDTH(2), .RESET_VALUE(2'b00)) u_apply_status_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .data_in ({cfg_loaded, apply_acknowledge}),
    .data_out({loaded_sync, apply_acknowledge_sync})
  );

  // Reset by the core reset with value 1, as in the partitions, so a core in
  // reset always looks to the ring like one that waits for its reload.
  hcl_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_reload_sync (
    .clk     (ring_clk),
    .rst_n   (rst_n),
    .data_in (reload_request),
    .data_out(reload_request_sync)
  );

  logic unused_config;

  assign cfg_window_m1 = core_config[1:0];
  assign unused_config = ^core_config[15:2];

  // BIST start crossing
  logic bist_write;
  logic bist_request;
  logic bist_request_sync;
  logic bist_acknowledge;
  logic bist_acknowledge_sync;
  logic bist_pending;
  logic bist_armed;
  logic unused_bist_data;

  assign bist_write = reg_write && (reg_addr == ADDR_BIST_CTRL) && reg_wdata[0];

  // the request has no reset and can power up high or unknown, so the core's
  // reload request lets the ring drop it while both resets are asserted.
  // RELOAD = 0 keeps a reload from raising it.
  hcl_apply_ring #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0),
    .RELOAD     (1'b0)
  ) u_bist_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .start           (bist_write),
    .reload_request  (reload_request_sync),
    .data_in         (1'b1),
    .held_data       (unused_bist_data),
    .request         (bist_request),
    .acknowledge_sync(bist_acknowledge_sync),
    .pending         (bist_pending)
  );

  hcl_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_bist_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (bist_request),
    .data_out(bist_request_sync)
  );

  // The request has no reset and can power up high. A start is taken only
  // after the core has seen the request low once since its reset, so such a
  // request is acknowledged without starting a BIST.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_acknowledge <= 1'b0;
      bist_armed <= 1'b0;
    end else begin
      bist_acknowledge <= bist_request_sync;
      if (!bist_request_sync) begin
        bist_armed <= 1'b1;
      end
    end
  end

  assign bist_start = bist_request_sync && !bist_acknowledge && bist_armed;

  hcl_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_bist_acknowledge_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .data_in (bist_acknowledge),
    .data_out(bist_acknowledge_sync)
  );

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
    .status_in   ({bist_parts, bist_status}),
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
      ADDR_CONFIG:      reg_rdata = config_value;
      ADDR_APPLY:       reg_rdata = {14'b0, loaded_sync, apply_pending};
      ADDR_TMR_MASK:    reg_rdata = {13'b0, tmr_mask};
      ADDR_SEU_COUNT:   reg_rdata = seu_count;
      ADDR_SNAPSHOT:    reg_rdata = {15'b0, snapshot_pending};
      ADDR_BIST_CTRL:   reg_rdata = {15'b0, bist_pending};
      ADDR_BIST_STATUS: reg_rdata = {11'b0, status[4:0]};
      ADDR_BIST_PARTS:  reg_rdata = status[20:5];
      default:          reg_rdata = '0;
    endcase
  end

endmodule
