// GMM datapath definitions

package bgs_gmm_pkg;

  // pipeline depth of bgs_gmm, input to output
  localparam int GMM_LAT = 8;

  // one Gaussian of a mixture, weight in the low bits
  typedef struct packed {
    logic [15:0] variance;
    logic [13:0] mean;
    logic [11:0] weight;
  } gaussian_t;

  // 128-bit mixture as stored in the state banks
  typedef struct packed {
    logic fg;
    logic known;
    gaussian_t [2:0] gauss;
  } mixture_t;

endpackage
