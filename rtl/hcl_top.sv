module hcl_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic [15:0]  mx_valid,
  input  logic [383:0] mx_hit,
  output logic [15:0]  mx_ready,
  output logic         ser_valid,
  output logic [63:0]  ser_data,
  input  logic         ser_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [79:0]  scan_in,
  output logic [79:0]  scan_out
);

  import hcl_pkg::*;

  // resets
  logic core_rst_n;
  logic station_rst_n;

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
    .rst_out_n(station_rst_n)
  );

  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // partitions
  logic [3:0][1:0]  rec_valid;
  logic [3:0]       rec_merge;
  logic [3:0][63:0] rec_data;
  logic [3:0]       rec_next;
  logic [3:0]       rec_hold;

  logic [3:0]       edge_w_valid;
  logic [3:0][23:0] edge_w_hit;
  logic [3:0][3:0]  edge_w_label;
  logic [3:0]       edge_w_new;
  logic [3:0]       edge_w_clear;
  logic [3:0]       edge_e_valid;
  logic [3:0][23:0] edge_e_hit;
  logic [3:0][3:0]  edge_e_label;
  logic [3:0]       edge_e_new;
  logic [3:0]       edge_e_clear;
  logic [5:0]       queue_room;

  logic             west_ring_out;
  logic [3:0]       part_ring_out;

  logic             bist_hold;
  logic             bist_mode;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [7:0]       bist_addr;
  logic [31:0]      bist_wdata;
  logic [31:0]      bist_expect;
  logic             bist_check;
  logic             bist_clear;
  logic [3:0]       part_idle;
  logic [3:0][3:0]  part_fail;

  logic [3:0]       part_bist_hold;
  logic [3:0]       part_bist_mode;
  logic [3:0]       part_bist_men;
  logic [3:0]       part_bist_wen;
  logic [3:0]       part_bist_ren;
  logic [3:0][7:0]  part_bist_addr;
  logic [3:0][31:0] part_bist_wdata;
  logic [3:0][31:0] part_bist_expect;
  logic [3:0]       part_bist_check;
  logic [3:0]       part_bist_clear;
  logic [3:0]       part_bist_idle;
  logic [3:0][3:0]  part_bist_fail;

  hcl_part u_part0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .part_id     (2'd0),
    .mx_valid    (mx_valid[3:0]),
    .mx_hit      (mx_hit[95:0]),
    .mx_ready    (mx_ready[3:0]),
    .rec_valid   (rec_valid[0]),
    .rec_merge   (rec_merge[0]),
    .rec_data    (rec_data[0]),
    .rec_next    (rec_next[0]),
    .rec_hold    (rec_hold[0]),
    .edge_w_valid(edge_w_valid[0]),
    .edge_w_hit  (edge_w_hit[0]),
    .edge_w_label(edge_w_label[0]),
    .edge_w_new  (edge_w_new[0]),
    .edge_w_clear(edge_w_clear[0]),
    .edge_w_room (1'b1),
    .edge_e_valid(edge_e_valid[0]),
    .edge_e_hit  (edge_e_hit[0]),
    .edge_e_label(edge_e_label[0]),
    .edge_e_new  (edge_e_new[0]),
    .edge_e_clear(edge_e_clear[0]),
    .edge_e_room (queue_room[0]),
    .ring_in     (west_ring_out),
    .ring_out    (part_ring_out[0]),
    .bist_hold   (part_bist_hold[0]),
    .bist_mode   (part_bist_mode[0]),
    .bist_men    (part_bist_men[0]),
    .bist_wen    (part_bist_wen[0]),
    .bist_ren    (part_bist_ren[0]),
    .bist_addr   (part_bist_addr[0]),
    .bist_wdata  (part_bist_wdata[0]),
    .bist_expect (part_bist_expect[0]),
    .bist_check  (part_bist_check[0]),
    .bist_clear  (part_bist_clear[0]),
    .bist_idle   (part_bist_idle[0]),
    .bist_fail   (part_bist_fail[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:0]),
    .scan_out    (scan_out[15:0])
  );

  hcl_part u_part1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .part_id     (2'd1),
    .mx_valid    (mx_valid[7:4]),
    .mx_hit      (mx_hit[191:96]),
    .mx_ready    (mx_ready[7:4]),
    .rec_valid   (rec_valid[1]),
    .rec_merge   (rec_merge[1]),
    .rec_data    (rec_data[1]),
    .rec_next    (rec_next[1]),
    .rec_hold    (rec_hold[1]),
    .edge_w_valid(edge_w_valid[1]),
    .edge_w_hit  (edge_w_hit[1]),
    .edge_w_label(edge_w_label[1]),
    .edge_w_new  (edge_w_new[1]),
    .edge_w_clear(edge_w_clear[1]),
    .edge_w_room (queue_room[1]),
    .edge_e_valid(edge_e_valid[1]),
    .edge_e_hit  (edge_e_hit[1]),
    .edge_e_label(edge_e_label[1]),
    .edge_e_new  (edge_e_new[1]),
    .edge_e_clear(edge_e_clear[1]),
    .edge_e_room (queue_room[2]),
    .ring_in     (part_ring_out[0]),
    .ring_out    (part_ring_out[1]),
    .bist_hold   (part_bist_hold[1]),
    .bist_mode   (part_bist_mode[1]),
    .bist_men    (part_bist_men[1]),
    .bist_wen    (part_bist_wen[1]),
    .bist_ren    (part_bist_ren[1]),
    .bist_addr   (part_bist_addr[1]),
    .bist_wdata  (part_bist_wdata[1]),
    .bist_expect (part_bist_expect[1]),
    .bist_check  (part_bist_check[1]),
    .bist_clear  (part_bist_clear[1]),
    .bist_idle   (part_bist_idle[1]),
    .bist_fail   (part_bist_fail[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:16]),
    .scan_out    (scan_out[31:16])
  );

  hcl_part u_part2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .part_id     (2'd2),
    .mx_valid    (mx_valid[11:8]),
    .mx_hit      (mx_hit[287:192]),
    .mx_ready    (mx_ready[11:8]),
    .rec_valid   (rec_valid[2]),
    .rec_merge   (rec_merge[2]),
    .rec_data    (rec_data[2]),
    .rec_next    (rec_next[2]),
    .rec_hold    (rec_hold[2]),
    .edge_w_valid(edge_w_valid[2]),
    .edge_w_hit  (edge_w_hit[2]),
    .edge_w_label(edge_w_label[2]),
    .edge_w_new  (edge_w_new[2]),
    .edge_w_clear(edge_w_clear[2]),
    .edge_w_room (queue_room[3]),
    .edge_e_valid(edge_e_valid[2]),
    .edge_e_hit  (edge_e_hit[2]),
    .edge_e_label(edge_e_label[2]),
    .edge_e_new  (edge_e_new[2]),
    .edge_e_clear(edge_e_clear[2]),
    .edge_e_room (queue_room[4]),
    .ring_in     (part_ring_out[1]),
    .ring_out    (part_ring_out[2]),
    .bist_hold   (part_bist_hold[2]),
    .bist_mode   (part_bist_mode[2]),
    .bist_men    (part_bist_men[2]),
    .bist_wen    (part_bist_wen[2]),
    .bist_ren    (part_bist_ren[2]),
    .bist_addr   (part_bist_addr[2]),
    .bist_wdata  (part_bist_wdata[2]),
    .bist_expect (part_bist_expect[2]),
    .bist_check  (part_bist_check[2]),
    .bist_clear  (part_bist_clear[2]),
    .bist_idle   (part_bist_idle[2]),
    .bist_fail   (part_bist_fail[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[47:32]),
    .scan_out    (scan_out[47:32])
  );

  hcl_part u_part3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .part_id     (2'd3),
    .mx_valid    (mx_valid[15:12]),
    .mx_hit      (mx_hit[383:288]),
    .mx_ready    (mx_ready[15:12]),
    .rec_valid   (rec_valid[3]),
    .rec_merge   (rec_merge[3]),
    .rec_data    (rec_data[3]),
    .rec_next    (rec_next[3]),
    .rec_hold    (rec_hold[3]),
    .edge_w_valid(edge_w_valid[3]),
    .edge_w_hit  (edge_w_hit[3]),
    .edge_w_label(edge_w_label[3]),
    .edge_w_new  (edge_w_new[3]),
    .edge_w_clear(edge_w_clear[3]),
    .edge_w_room (queue_room[5]),
    .edge_e_valid(edge_e_valid[3]),
    .edge_e_hit  (edge_e_hit[3]),
    .edge_e_label(edge_e_label[3]),
    .edge_e_new  (edge_e_new[3]),
    .edge_e_clear(edge_e_clear[3]),
    .edge_e_room (1'b1),
    .ring_in     (part_ring_out[2]),
    .ring_out    (part_ring_out[3]),
    .bist_hold   (part_bist_hold[3]),
    .bist_mode   (part_bist_mode[3]),
    .bist_men    (part_bist_men[3]),
    .bist_wen    (part_bist_wen[3]),
    .bist_ren    (part_bist_ren[3]),
    .bist_addr   (part_bist_addr[3]),
    .bist_wdata  (part_bist_wdata[3]),
    .bist_expect (part_bist_expect[3]),
    .bist_check  (part_bist_check[3]),
    .bist_clear  (part_bist_clear[3]),
    .bist_idle   (part_bist_idle[3]),
    .bist_fail   (part_bist_fail[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[63:48]),
    .scan_out    (scan_out[63:48])
  );

  // the west edge of u_part0 and the east edge of u_part3 have no border, and no border compare reads the
  // allocation flags
  logic unused_outer_edges;

  assign unused_outer_edges = ^{edge_w_valid[0], edge_w_hit[0], edge_w_label[0], edge_w_clear[0],
                                edge_e_valid[3], edge_e_hit[3], edge_e_label[3], edge_e_clear[3],
                                edge_w_new, edge_e_new};

  // top scan chains are stitched in the layout
  logic unused_scan;

  assign scan_out[79:64] = '0;
  assign unused_scan = ^scan_in[79:64];

  // border compares and queues (queue 2b is the west side of border b)
  logic [1:0]       window_m1;
  logic             cfg_loaded;
  logic [2:0]       compare_idle;
  logic [5:0]       queue_push;
  logic [5:0][42:0] queue_record;
  logic [5:0][1:0]  queue_pending;
  logic [5:0]       queue_pop;
  logic [5:0]       queue_ready;
  logic [5:0]       queue_several;
  logic [5:0][63:0] queue_word;

  for (genvar border = 0; border < 3; border++) begin : g_border
    hcl_border_compare u_compare (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_enable      (test_enable),
      .bist_clear       (bist_clear),
      .window_m1        (window_m1),
      .west_valid       (edge_e_valid[border]),
      .west_hit         (edge_e_hit[border]),
      .west_label       (edge_e_label[border]),
      .west_clear       (edge_e_clear[border]),
      .east_valid       (edge_w_valid[border+1]),
      .east_hit         (edge_w_hit[border+1]),
      .east_label       (edge_w_label[border+1]),
      .east_clear       (edge_w_clear[border+1]),
      .west_record_valid(queue_push[2*border]),
      .west_record      (queue_record[2*border]),
      .west_pending     (queue_pending[2*border]),
      .east_record_valid(queue_push[2*border+1]),
      .east_record      (queue_record[2*border+1]),
      .east_pending     (queue_pending[2*border+1]),
      .idle             (compare_idle[border])
    );

    hcl_border_queue #(
      .REGION(4'(4*border+3)),
      .TARGET(4'(4*border+4))
    ) u_west_queue (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .test_enable(test_enable),
      .allow      (cfg_loaded),
      .push       (queue_push[2*border]),
      .push_record(queue_record[2*border]),
      .pending    (queue_pending[2*border]),
      .pop        (queue_pop[2*border]),
      .ready      (queue_ready[2*border]),
      .several    (queue_several[2*border]),
      .word       (queue_word[2*border]),
      .room       (queue_room[2*border])
    );

    hcl_border_queue #(
      .REGION(4'(4*border+4)),
      .TARGET(4'(4*border+3))
    ) u_east_queue (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .test_enable(test_enable),
      .allow      (cfg_loaded),
      .push       (queue_push[2*border+1]),
      .push_record(queue_record[2*border+1]),
      .pending    (queue_pending[2*border+1]),
      .pop        (queue_pop[2*border+1]),
      .ready      (queue_ready[2*border+1]),
      .several    (queue_several[2*border+1]),
      .word       (queue_word[2*border+1]),
      .room       (queue_room[2*border+1])
    );
  end

  // event builder and output FIFO
  logic        builder_idle;
  logic [8:0]  fifo_count;
  logic        fifo_write;
  logic [63:0] fifo_data;
  logic [63:0] fifo_read_word;
  logic        fifo_empty;
  logic        fifo_bist_mode;
  logic        fifo_bist_wen;
  logic        fifo_bist_ren;
  logic [7:0]  fifo_bist_addr;
  logic [31:0] fifo_bist_wdata;

  hcl_event_builder u_event_builder (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rec_valid    (rec_valid),
    .rec_merge    (rec_merge),
    .rec_data     (rec_data),
    .rec_next     (rec_next),
    .rec_hold     (rec_hold),
    .queue_ready  (queue_ready),
    .queue_several(queue_several),
    .queue_push   (queue_push),
    .queue_word   (queue_word),
    .queue_pop    (queue_pop),
    .fifo_count   (fifo_count),
    .write_valid  (fifo_write),
    .write_data   (fifo_data),
    .idle         (builder_idle)
  );

  hcl_output_fifo u_output_fifo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_enable(test_enable),
    .write_valid(fifo_write),
    .write_data (fifo_data),
    .count      (fifo_count),
    .ser_valid  (ser_valid),
    .ser_data   (ser_data),
    .ser_ready  (ser_ready),
    .bist_mode  (fifo_bist_mode),
    .bist_wen   (fifo_bist_wen),
    .bist_ren   (fifo_bist_ren),
    .bist_addr  (fifo_bist_addr),
    .bist_wdata (fifo_bist_wdata),
    .read_word  (fifo_read_word),
    .empty      (fifo_empty)
  );

  // BIST
  logic        bist_start;
  logic        top_idle;
  logic [4:0]  bist_status;
  logic [15:0] bist_parts;
  logic [63:0] fifo_bist_word;

  assign top_idle = (compare_idle == 3'b111) && (queue_ready == 6'b000000) && builder_idle && fifo_empty;

  hcl_bist_controller u_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .part_idle  (part_idle),
    .top_idle   (top_idle),
    .part_fail  (part_fail),
    .read_word  (fifo_bist_word),
    .bist_hold  (bist_hold),
    .bist_mode  (bist_mode),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_expect(bist_expect),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .status     (bist_status),
    .parts      (bist_parts)
  );

  // BIST register stages, placed beside each partition's BIST pins and beside the FIFO SRAMs
  for (genvar part = 0; part < 4; part++) begin : g_bist_stage
    hcl_bist_stage u_stage (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .bist_hold   (bist_hold),
      .bist_mode   (bist_mode),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata[1:0]),
      .bist_expect (bist_expect[1:0]),
      .bist_check  (bist_check),
      .bist_clear  (bist_clear),
      .part_idle   (part_idle[part]),
      .part_fail   (part_fail[part]),
      .stage_hold  (part_bist_hold[part]),
      .stage_mode  (part_bist_mode[part]),
      .stage_men   (part_bist_men[part]),
      .stage_wen   (part_bist_wen[part]),
      .stage_ren   (part_bist_ren[part]),
      .stage_addr  (part_bist_addr[part]),
      .stage_wdata (part_bist_wdata[part]),
      .stage_expect(part_bist_expect[part]),
      .stage_check (part_bist_check[part]),
      .stage_clear (part_bist_clear[part]),
      .stage_idle  (part_bist_idle[part]),
      .stage_fail  (part_bist_fail[part])
    );
  end

  hcl_fifo_bist_stage u_bist_stage_fifo (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bist_mode      (bist_mode),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata[1:0]),
    .read_word      (fifo_bist_word),
    .stage_mode     (fifo_bist_mode),
    .stage_wen      (fifo_bist_wen),
    .stage_ren      (fifo_bist_ren),
    .stage_addr     (fifo_bist_addr),
    .stage_wdata    (fifo_bist_wdata),
    .stage_read_word(fifo_read_word)
  );

  // ring stations
  logic word_sent;
  logic merge_sent;

  assign word_sent = ser_valid && ser_ready;
  assign merge_sent = word_sent && (ser_data[23:15] == CODE_ADDR) && (ser_data[14:13] == CODE_MERGE);

  hcl_west_registers u_west_registers (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (station_rst_n),
    .ring_in      (ring_in),
    .ring_out     (west_ring_out),
    .cfg_window_m1(window_m1),
    .cfg_loaded   (cfg_loaded),
    .bist_start   (bist_start),
    .bist_status  (bist_status),
    .bist_parts   (bist_parts)
  );

  hcl_east_registers u_east_registers (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .ring_clk  (ring_clk),
    .ring_rst_n(station_rst_n),
    .ring_in   (part_ring_out[3]),
    .ring_out  (ring_out),
    .word_sent (word_sent),
    .merge_sent(merge_sent)
  );

endmodule
