package hcl_pkg;

  // window and labels
  localparam int WINDOW_DEPTH = 6;
  localparam int LABELS = 16;
  localparam logic [3:0] LABEL_NONE = 4'd15;

  // hit word fields
  localparam int HIT_BITS = 24;
  localparam int TS_BITS = 9;
  localparam int ROW_BITS = 8;

  // ring and queues
  localparam int RING_DEPTH = 256;
  localparam int RING_LIMIT = 240;
  localparam int MERGE_QUEUE_DEPTH = 6;
  localparam int BORDER_QUEUE_DEPTH = 8;

  // record codes
  localparam logic [8:0] CODE_ADDR = 9'h1ff;
  localparam logic [1:0] CODE_MERGE = 2'd1;
  localparam logic [1:0] CODE_FILL = 2'd3;

  // register ring
  localparam int FRAME_BITS = 29;
  localparam logic [3:0] STATION_BROADCAST = 4'd15;
  localparam logic [15:0] CONFIG_RESET = 16'h2003;

  // scan
  localparam int PART_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 80;

endpackage
