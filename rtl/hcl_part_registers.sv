module hcl_part_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [1:0]  part_id,
  input  logic        ring_in,
  output logic        ring_out,
  output logic [1:0]  cfg_window_m1,
  output logic [11:0] cfg_idle_limit,
  output logic        cfg_loaded,
  input  logic [63:0] unclustered_count,
  input  logic [63:0] malformed_count,
  input  logic [3:0]  bist_fail
);

  import hcl_pkg::*;

  localparam int STATUS_BITS = 132;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONFIG = 6'h01;
  localparam logic [5:0] ADDR_APPLY = 6'h02;
  localparam logic [5:0] ADDR_TMR_MASK = 6'h03;
  localparam logic [5:0] ADDR_SEU_COUNT = 6'h04;
  localparam logic [5:0] ADDR_SNAPSHOT = 6'h05;
  localparam logic [5:0] ADDR_BIST_FAIL = 6'h10;

  // bits 3:2 of CONFIG are not implemented and read as 0
  localparam logic [13:0] CONFIG_PACKED_RESET = {CONFIG_RESET[15:4], CONFIG_RESET[1:0]};

  logic [3:0]  station_id;
  logic        reg_write;
  logic [5:0]  reg_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] reg_rdata;
  logic        read_unused;

  assign station_id = {2'b00, part_id} + 4'd1;

  hcl_ring_station u_station (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .station_id(station_id),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_read  (read_unused)
  );

  // configuration copies
  logic        config_write;
  logic [2:0]  tmr_mask;
  logic [13:0] config_value;
  logic        corrected;

  assign config_write = reg_write && (reg_addr == ADDR_CONFIG);

  hcl_tmr_register #(
    .WIDTH      (14),
    .RESET_VALUE(CONFIG_PACKED_RESET)
  ) u_config (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .write     (config_write),
    .write_mask(tmr_mask),
    .write_data({reg_wdata[15:4], reg_wdata[1:0]}),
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
  logic [13:0] held_config;
  logic [13:0] core_config;
  logic        loaded_sync;

  assign apply_start = reg_write && (reg_addr == ADDR_APPLY) && reg_wdata[0];

  hcl_apply_ring #(
    .WIDTH      (14),
    .RESET_VALUE(CONFIG_PACKED_RESET)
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

  hcl_apply_core #(.WIDTH(14)) u_apply_core (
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

  // reset by the core reset to 1, so the ring sees a core in reset as one
  // waiting for its reload; the input is 1 at release, so no timing hazard
  hcl_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_reload_sync (
    .clk     (ring_clk),
    .rst_n   (rst_n),
    .data_in (reload_request),
    .data_out(reload_request_sync)
  );

  assign cfg_window_m1 = core_config[1:0];
  assign cfg_idle_limit = core_config[13:2];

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
    .status_in   ({bist_fail, malformed_count, unclustered_count}),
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
    reg_rdata = '0;
    if (reg_addr[5:3] == 3'b001) begin
      reg_rdata = status[16*reg_addr[2:0] +: 16];
    end else begin
      case (reg_addr)
        ADDR_ID:        reg_rdata = {8'h48, station_id, 4'h1};
        ADDR_CONFIG:    reg_rdata = {config_value[13:2], 2'b00, config_value[1:0]};
        ADDR_APPLY:     reg_rdata = {14'b0, loaded_sync, apply_pending};
        ADDR_TMR_MASK:  reg_rdata = {13'b0, tmr_mask};
        ADDR_SEU_COUNT: reg_rdata = seu_count;
        ADDR_SNAPSHOT:  reg_rdata = {15'b0, snapshot_pending};
        ADDR_BIST_FAIL: reg_rdata = {12'b0, status[STATUS_BITS-1 -: 4]};
        default:        reg_rdata = '0;
      endcase
    end
  end

endmodule
