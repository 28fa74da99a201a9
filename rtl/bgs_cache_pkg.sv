// Lampwork-BGS lane and cache interface

package bgs_cache_pkg;

  import bgs_pkg::*;

  // lane to cache
  typedef struct packed {
    logic lookup_valid;
    logic [LINE_W-1:0] lookup_line;
    logic lookup_slot;
    logic rd_en;
    logic rd_slot;
    logic rd_half;
    logic wr_en;
    logic wr_slot;
    logic wr_half;
    logic [DATA_W-1:0] wr_data;
    logic release_en;
    logic release_slot;
  } lane_to_cache_t;

  // cache to lane
  typedef struct packed {
    logic [2:0] phase;
    logic lookup_taken;
    logic lookup_hit;
    logic lookup_done;
    logic rd_valid;
    logic [DATA_W-1:0] rd_data;
  } cache_to_lane_t;

endpackage
