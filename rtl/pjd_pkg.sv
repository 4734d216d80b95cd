package pjd_pkg;

  localparam int COEF_W = 12;
  localparam int TILE_W = 64 * COEF_W;
  localparam int MAX_SCANS = 16;
  localparam int OFS_W = 22;

  // tile tag, carried beside every tile in the lane chain
  typedef struct packed {
    logic       valid;
    logic       pad;
    logic       first;
    logic       last;
    logic       sink_be;
    logic [1:0] comp;
    logic [6:0] bx;
    logic [7:0] by;
  } tag_t;

  // one entry of the scan table
  typedef struct packed {
    logic [2:0]            comps;
    logic [5:0]            ss;
    logic [5:0]            se;
    logic [3:0]            ah;
    logic [3:0]            al;
    logic [OFS_W-1:0]      data_ofs;
    logic [2:0][OFS_W-1:0] dht_ofs;
  } scan_t;

  // image geometry, fixed for a command
  typedef struct packed {
    logic            yuv420;
    logic [10:0]     width;
    logic [11:0]     height;
    logic [7:0]      mcu_cols;
    logic [8:0]      mcu_rows;
    logic [2:0][7:0] tile_cols;
    logic [2:0][8:0] tile_rows;
    logic [2:0][7:0] data_cols;
    logic [2:0][8:0] data_rows;
    logic [4:0]      scans;
  } geom_t;

  // checkpoint word
  typedef struct packed {
    logic [OFS_W-1:0]  byte_ofs;
    logic [2:0]        bit_ofs;
    logic              skip_zero;
    logic [1:0]        spare;
    logic [35:0]       state;
  } ckpt_t;

endpackage
