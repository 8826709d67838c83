module hcl_part
  import hcl_region_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [1:0]   part_id,

  input  logic [3:0]   mx_valid,
  input  logic [95:0]  mx_hit,
  output logic [3:0]   mx_ready,

  output logic [1:0]   rec_valid,
  output logic         rec_merge,
  output logic [63:0]  rec_data,
  output logic         rec_next,
  input  logic         rec_hold,

  output logic         edge_w_valid,
  output logic [23:0]  edge_w_hit,
  output logic [3:0]   edge_w_label,
  output logic         edge_w_new,
  output logic         edge_w_clear,
  input  logic         edge_w_room,

  output logic         edge_e_valid,
  output logic [23:0]  edge_e_hit,
  output logic [3:0]   edge_e_label,
  output logic         edge_e_new,
  output logic         edge_e_clear,
  input  logic         edge_e_room,

  input  logic         ring_in,
  output logic         ring_out,

  input  logic         bist_hold,
  input  logic         bist_mode,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [31:0]  bist_wdata,
  input  logic [31:0]  bist_expect,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic         bist_idle,
  output logic [3:0]   bist_fail,

  input  logic         scan_en,
  input  logic         test_mode,
  // chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;

  hcl_reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  hcl_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_core_rst_n)
  );

  // input registers
  logic        hold;
  logic        clear;
  logic        sram_bist_mode;
  logic        sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [7:0]  sram_bist_addr;
  logic [31:0] sram_bist_wdata;
  logic [31:0] expect_data;
  logic [31:0] expect_late;
  logic        check_late;
  logic        check;
  logic        west_room;
  logic        east_room;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold <= 1'b0;
      clear <= 1'b0;
      sram_bist_mode <= 1'b0;
      sram_bist_men <= 1'b0;
      sram_bist_wen <= 1'b0;
      sram_bist_ren <= 1'b0;
      sram_bist_addr <= '0;
      sram_bist_wdata <= '0;
      expect_data <= '0;
      check <= 1'b0;
      west_room <= 1'b0;
      east_room <= 1'b0;
    end else begin
      hold <= bist_hold;
      clear <= bist_clear;
      sram_bist_mode <= bist_mode;
      sram_bist_men <= bist_men;
      sram_bist_wen <= bist_wen;
      sram_bist_ren <= bist_ren;
      sram_bist_addr <= bist_addr;
      sram_bist_wdata <= bist_wdata;
      expect_data <= bist_expect;
      check <= bist_check;
      west_room <= edge_w_room;
      east_room <= edge_e_room;
    end
  end

  // the rings register the bist bus once more beside their macros, so the compare waits one cycle too
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_late <= 1'b0;
    end else begin
      check_late <= check;
    end
  end

  always_ff @(posedge clk) begin
    expect_late <= expect_data;
  end

  // station and configuration
  logic [1:0]       cfg_window_m1;
  logic [11:0]      cfg_idle_limit;
  logic             cfg_loaded;
  logic [3:0][15:0] unclustered_count;
  logic [3:0][15:0] malformed_count;

  hcl_part_registers u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_core_rst_n),
    .part_id          (part_id),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .cfg_window_m1    (cfg_window_m1),
    .cfg_idle_limit   (cfg_idle_limit),
    .cfg_loaded       (cfg_loaded),
    .unclustered_count(unclustered_count),
    .malformed_count  (malformed_count),
    .bist_fail        (bist_fail)
  );

  // regions
  neighbor_t        neighbor [4];
  logic [3:0]       region_room;
  logic [3:0]       merge_valid;
  logic [3:0][63:0] merge_word;
  logic [3:0]       merge_take;
  logic [3:0]       hit_valid;
  logic [3:0][31:0] hit_record;
  logic [3:0]       hit_take;
  // only the outer regions' edge streams leave the partition
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       edge_valid;
  logic [23:0]      edge_hit [4];
  logic [3:0]       edge_label [4];
  logic [3:0]       edge_new;
  logic [3:0]       edge_clear;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][31:0] bist_rdata;
  logic [3:0]       region_idle;

  assign region_room = {east_room, 1'b1, 1'b1, west_room};

  for (genvar region = 0; region < 4; region++) begin : g_region
    neighbor_t west_in;
    neighbor_t east_in;

    if (region == 0) begin : g_west_end
      assign west_in = '0;
    end else begin : g_west
      assign west_in = neighbor[region - 1];
    end

    if (region == 3) begin : g_east_end
      assign east_in = '0;
    end else begin : g_east
      assign east_in = neighbor[region + 1];
    end

    hcl_region #(.REGION(region)) u_region (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .part_id          (part_id),
      .cfg_window_m1    (cfg_window_m1),
      .cfg_idle_limit   (cfg_idle_limit),
      .cfg_loaded       (cfg_loaded),
      .mx_valid         (mx_valid[region]),
      .mx_hit           (mx_hit[24*region +: 24]),
      .mx_ready         (mx_ready[region]),
      .hold             (hold),
      .room             (region_room[region]),
      .clear            (clear),
      .neighbor_out     (neighbor[region]),
      .west_in          (west_in),
      .east_in          (east_in),
      .west_present     (region != 0),
      .east_present     (region != 3),
      .merge_valid      (merge_valid[region]),
      .merge_word       (merge_word[region]),
      .merge_take       (merge_take[region]),
      .hit_valid        (hit_valid[region]),
      .hit_record       (hit_record[region]),
      .hit_take         (hit_take[region]),
      .edge_valid       (edge_valid[region]),
      .edge_hit         (edge_hit[region]),
      .edge_label       (edge_label[region]),
      .edge_new         (edge_new[region]),
      .edge_clear       (edge_clear[region]),
      .unclustered_count(unclustered_count[region]),
      .malformed_count  (malformed_count[region]),
      .bist_mode        (sram_bist_mode),
      .bist_men         (sram_bist_men),
      .bist_wen         (sram_bist_wen),
      .bist_ren         (sram_bist_ren),
      .bist_addr        (sram_bist_addr),
      .bist_wdata       (sram_bist_wdata),
      .bist_rdata       (bist_rdata[region]),
      .idle             (region_idle[region])
    );
  end

  // edge streams of the outer regions
  assign edge_w_valid = edge_valid[0];
  assign edge_w_hit = edge_hit[0];
  assign edge_w_label = edge_label[0];
  assign edge_w_new = edge_new[0];
  assign edge_w_clear = edge_clear[0];

  assign edge_e_valid = edge_valid[3];
  assign edge_e_hit = edge_hit[3];
  assign edge_e_label = edge_label[3];
  assign edge_e_new = edge_new[3];
  assign edge_e_clear = edge_clear[3];

  // record lanes
  logic lanes_empty;

  hcl_part_output u_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .clear      (clear),
    .merge_valid(merge_valid),
    .merge_word (merge_word),
    .merge_take (merge_take),
    .hit_valid  (hit_valid),
    .hit_record (hit_record),
    .hit_take   (hit_take),
    .rec_valid  (rec_valid),
    .rec_merge  (rec_merge),
    .rec_data   (rec_data),
    .rec_next   (rec_next),
    .rec_hold   (rec_hold),
    .empty      (lanes_empty)
  );

  // bist
  hcl_bist_compare u_bist_compare (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bist_hold  (hold),
    .bist_check (check_late),
    .bist_expect(expect_late),
    .read_data  (bist_rdata),
    .bist_fail  (bist_fail)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_idle <= 1'b0;
    end else begin
      bist_idle <= (&region_idle) && lanes_empty;
    end
  end

endmodule
