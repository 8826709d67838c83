package hcl_region_pkg;

  // window entry as a neighbor sees it
  typedef struct packed {
    logic       valid;
    logic [7:0] row;
    logic [8:0] ts;
    logic [3:0] label;
    logic [2:0] west_column;
    logic [2:0] east_column;
  } border_entry_t;

  // neighbor exchange
  typedef struct packed {
    border_entry_t [hcl_pkg::WINDOW_DEPTH-1:0] entry;
    logic                hit_valid;
    logic [7:0]          hit_row;
    logic [8:0]          hit_ts;
    logic [2:0]          hit_column;
    logic [3:0]          result_label;
  } neighbor_t;

  // decode register
  typedef struct packed {
    logic [23:0]     hit;
    logic            malformed;
    logic [2:0][1:0] mask;
    logic [4:0][3:0] dilated;
    logic [6:0][8:0] row_target;
    logic [4:0]      border_dilated;
  } decoded_t;

  // merges of one hit
  typedef struct packed {
    logic [3:0]  label;
    logic [8:0]  ts;
    logic        own_valid;
    logic [14:0] own_mask;
    logic        border_valid;
    logic        border_east;
    logic [14:0] border_before;
    logic [14:0] border_after;
  } merge_entry_t;

endpackage
