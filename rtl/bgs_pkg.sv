// Lampwork-BGS shared definitions

package bgs_pkg;

  // sizes
  localparam int ADDR_W = 40;
  localparam int DATA_W = 128;
  localparam int LINE_W = 27;
  localparam int TILE_W = 15;
  localparam int LUMA_W = 10;
  localparam int FRAME_W = 16;

  // AXI clients
  localparam int RD_FILL = 0;
  localparam int RD_LUMA = 1;
  localparam int RD_TILE = 2;
  localparam int N_RD = 3;
  localparam int WR_BACK = 0;
  localparam int WR_PYRAMID = 1;
  localparam int WR_MASK = 2;
  localparam int N_WR = 3;

  // register block identity
  localparam logic [31:0] BGS_ID = 32'h4247_5301;

  // configuration held in the core register file
  typedef struct packed {
    logic [7:0]  tiles_x;
    logic [7:0]  tiles_y;
    logic [3:0]  alpha_shift;
    logic [7:0]  match_thresh;
    logic [11:0] bg_thresh;
    logic [15:0] var_init;
    logic [15:0] var_min;
    logic [11:0] weight_init;
    logic [ADDR_W-1:0] model_base;
    logic [1:0][ADDR_W-1:0] l1_base;
    logic [1:0][ADDR_W-1:0] l2_base;
    logic [1:0][ADDR_W-1:0] l0_base;
    logic [1:0][ADDR_W-1:0] mask_base;
  } bgs_cfg_t;

  // GMM parameters as used by the lanes
  typedef struct packed {
    logic [3:0]  alpha_shift;
    logic [7:0]  match_thresh;
    logic [11:0] bg_thresh;
    logic [15:0] var_init;
    logic [15:0] var_min;
    logic [11:0] weight_init;
  } gmm_param_t;

  // line descriptor from the sequencer to a lane
  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic fine;
    logic refine;
    logic last;
    logic [15:0][LUMA_W-1:0] luma;
    logic [63:0][LUMA_W-1:0] child;
  } line_desc_t;

  // line result from a lane to the mask writer
  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic fine;
    logic refine;
    logic last;
    logic [15:0] mask;
    logic [63:0] child_mask;
  } line_result_t;

endpackage
