// Lampwork-BGS top level

module bgs_top
  import bgs_pkg::*;
  import bgs_cache_pkg::*;
(
  // clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  // ISP luma stream
  input  logic isp_tvalid,
  output logic isp_tready,
  input  logic [63:0] isp_tdata,
  input  logic isp_tlast,
  input  logic isp_tuser,

  // AXI write address
  output logic [3:0] m_axi_awid,
  output logic [ADDR_W-1:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic [3:0] m_axi_awcache,
  output logic [2:0] m_axi_awprot,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,

  // AXI write data
  output logic [DATA_W-1:0] m_axi_wdata,
  output logic [15:0] m_axi_wstrb,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,

  // AXI write response
  input  logic [3:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,

  // AXI read address
  output logic [3:0] m_axi_arid,
  output logic [ADDR_W-1:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,

  // AXI read data
  input  logic [3:0] m_axi_rid,
  input  logic [DATA_W-1:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  // APB slave
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // interrupt, pclk domain
  output logic irq,

  // scan
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Two lanes: the first synthesis counted 104,600 cells with three, and two come nearest the planned 48,000.
  localparam int N_LANES = 2;

  // scan chains are stitched in the layout database
  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic core_reset;
  logic apb_reset;

  bgs_sync u_rst_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  bgs_sync u_rst_sync_apb (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_rst_n_sync)
  );

  // scan mode takes the reset straight from its port
  bgs_reset_mux u_rst_mux_core (
    .scan_mode  (scan_mode),
    .port_rst_n (rst_n),
    .sync_rst_n (core_rst_n_sync),
    .reset      (core_reset)
  );

  bgs_reset_mux u_rst_mux_apb (
    .scan_mode  (scan_mode),
    .port_rst_n (presetn),
    .sync_rst_n (apb_rst_n_sync),
    .reset      (apb_reset)
  );

  // configuration and status
  bgs_cfg_t cfg;
  gmm_param_t gmm_param;
  logic enable;
  logic cmd_abort;
  logic cmd_flush;
  logic l0_done_valid;
  logic [FRAME_W-1:0] l0_done_frame;
  logic busy;
  logic [1:0] pass;
  logic flush_active;
  logic abort_active;
  logic [1:0] slot_busy;
  logic [1:0] l0_ready;
  logic pinned_any;
  logic [FRAME_W-1:0] frame_started_num;
  logic [FRAME_W-1:0] frame_done_num;
  logic [FRAME_W-1:0] drop_num;
  logic [FRAME_W-1:0] drop_count;
  logic ev_frame_done;
  logic ev_overrun;
  logic ev_flush_done;
  logic ev_flush_refused;
  logic ev_abort_done;
  logic ev_axi_error;

  assign gmm_param.alpha_shift = cfg.alpha_shift;
  assign gmm_param.match_thresh = cfg.match_thresh;
  assign gmm_param.bg_thresh = cfg.bg_thresh;
  assign gmm_param.var_init = cfg.var_init;
  assign gmm_param.var_min = cfg.var_min;
  assign gmm_param.weight_init = cfg.weight_init;

  // AXI read clients
  logic [N_RD-1:0] rd_req_valid;
  logic [N_RD-1:0] rd_req_ready;
  logic [N_RD-1:0][ADDR_W-1:0] rd_req_addr;
  logic [N_RD-1:0][3:0] rd_req_len;
  logic [N_RD-1:0] rd_valid;
  logic [N_RD-1:0] rd_ready;
  logic [DATA_W-1:0] rd_data;
  logic rd_last;

  // AXI write clients
  logic [N_WR-1:0] wr_req_valid;
  logic [N_WR-1:0] wr_req_ready;
  logic [N_WR-1:0][ADDR_W-1:0] wr_req_addr;
  logic [N_WR-1:0][3:0] wr_req_len;
  logic [N_WR-1:0] wr_valid;
  logic [N_WR-1:0] wr_ready;
  logic [N_WR-1:0][DATA_W-1:0] wr_data;
  logic [N_WR-1:0] wr_done;

  // frame hand-over from the pyramid builder
  logic frame_begin_valid;
  logic frame_begin_slot;
  logic frame_ready_valid;
  logic frame_ready_slot;
  logic frame_cancel_valid;
  logic frame_cancel_slot;

  // prefetch and cache control
  logic pf_valid;
  logic pf_ready;
  logic [LINE_W-1:0] pf_line;
  logic cache_flush_start;
  logic cache_flush_done;
  logic cache_drain;
  logic cache_idle;

  // line descriptors and results
  line_desc_t desc;
  logic [N_LANES-1:0] desc_valid;
  logic [N_LANES-1:0] desc_ready;
  line_result_t [N_LANES-1:0] result;
  logic [N_LANES-1:0] result_valid;
  logic [N_LANES-1:0] result_ready;
  lane_to_cache_t [N_LANES-1:0] lane_req;
  cache_to_lane_t [N_LANES-1:0] lane_rsp;

  // pass control
  logic frame_slot;
  logic coarse_start;
  logic fine_start;
  logic mask_frame_start;
  logic coarse_results_done;
  logic fine_results_done;
  logic mask_frame_done;
  logic dilate_start;
  logic dilate_done;
  logic pass_abort;

  // coarse marks from the mask writer to propagation
  logic mark_valid;
  logic [LINE_W-1:0] mark_line;
  logic [15:0] mark_mask;
  logic mark_last;

  // refine bitmap read ports
  logic sched_bm_rd_en;
  logic [7:0] sched_bm_rd_addr;
  logic sched_bm_rd_valid;
  logic mask_bm_rd_en;
  logic [7:0] mask_bm_rd_addr;
  logic mask_bm_rd_valid;
  logic [DATA_W-1:0] bm_rd_data;

  // active tiles and tile buffer reads
  logic act_valid;
  logic [TILE_W-1:0] act_tile;
  logic act_buf;
  logic act_end;
  logic act_pop;
  logic tb_rd_en;
  logic tb_rd_buf;
  logic [7:0] tb_rd_addr;
  logic [63:0] tb_rd_data;

  // APB bridge and registers
  bgs_regs u_regs (
    .pclk              (pclk),
    .apb_reset         (apb_reset),
    .clk               (clk),
    .core_reset        (core_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .cfg               (cfg),
    .enable            (enable),
    .cmd_abort         (cmd_abort),
    .cmd_flush         (cmd_flush),
    .l0_done_valid     (l0_done_valid),
    .l0_done_frame     (l0_done_frame),
    .busy              (busy),
    .pass              (pass),
    .flush_active      (flush_active),
    .abort_active      (abort_active),
    .slot_busy         (slot_busy),
    .l0_ready          (l0_ready),
    .pinned_any        (pinned_any),
    .frame_started_num (frame_started_num),
    .frame_done_num    (frame_done_num),
    .drop_num          (drop_num),
    .drop_count        (drop_count),
    .ev_frame_done     (ev_frame_done),
    .ev_overrun        (ev_overrun),
    .ev_flush_done     (ev_flush_done),
    .ev_flush_refused  (ev_flush_refused),
    .ev_abort_done     (ev_abort_done),
    .ev_axi_error      (ev_axi_error)
  );

  // pyramid builder
  bgs_pyramid u_pyramid (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .cfg                (cfg),
    .enable             (enable),
    .abort              (cmd_abort),
    .isp_tvalid         (isp_tvalid),
    .isp_tready         (isp_tready),
    .isp_tdata          (isp_tdata),
    .isp_tlast          (isp_tlast),
    .isp_tuser          (isp_tuser),
    .wr_req_valid       (wr_req_valid[WR_PYRAMID]),
    .wr_req_ready       (wr_req_ready[WR_PYRAMID]),
    .wr_req_addr        (wr_req_addr[WR_PYRAMID]),
    .wr_req_len         (wr_req_len[WR_PYRAMID]),
    .wr_valid           (wr_valid[WR_PYRAMID]),
    .wr_ready           (wr_ready[WR_PYRAMID]),
    .wr_data            (wr_data[WR_PYRAMID]),
    .wr_done            (wr_done[WR_PYRAMID]),
    .slot_busy          (slot_busy),
    .frame_begin_valid  (frame_begin_valid),
    .frame_begin_slot   (frame_begin_slot),
    .frame_ready_valid  (frame_ready_valid),
    .frame_ready_slot   (frame_ready_slot),
    .frame_cancel_valid (frame_cancel_valid),
    .frame_cancel_slot  (frame_cancel_slot),
    .frame_num          (frame_started_num),
    .drop_num           (drop_num),
    .drop_count         (drop_count),
    .ev_overrun         (ev_overrun)
  );

  // AXI master
  bgs_axi u_axi (
    .clk           (clk),
    .reset         (core_reset),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_req_len    (rd_req_len),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .wr_req_valid  (wr_req_valid),
    .wr_req_ready  (wr_req_ready),
    .wr_req_addr   (wr_req_addr),
    .wr_req_len    (wr_req_len),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_done       (wr_done),
    .ev_axi_error  (ev_axi_error)
  );

  // frame sequencer
  bgs_seq #(
    .N_LANES (N_LANES)
  ) u_seq (
    .clk                 (clk),
    .reset               (core_reset),
    .cfg                 (cfg),
    .cmd_abort           (cmd_abort),
    .cmd_flush           (cmd_flush),
    .l0_done_valid       (l0_done_valid),
    .l0_done_frame       (l0_done_frame),
    .frame_started_num   (frame_started_num),
    .frame_begin_valid   (frame_begin_valid),
    .frame_begin_slot    (frame_begin_slot),
    .frame_ready_valid   (frame_ready_valid),
    .frame_ready_slot    (frame_ready_slot),
    .frame_cancel_valid  (frame_cancel_valid),
    .frame_cancel_slot   (frame_cancel_slot),
    .slot_busy           (slot_busy),
    .busy                (busy),
    .pass                (pass),
    .flush_active        (flush_active),
    .abort_active        (abort_active),
    .l0_ready            (l0_ready),
    .frame_done_num      (frame_done_num),
    .ev_frame_done       (ev_frame_done),
    .ev_flush_done       (ev_flush_done),
    .ev_flush_refused    (ev_flush_refused),
    .ev_abort_done       (ev_abort_done),
    .rd_req_valid        (rd_req_valid[RD_LUMA]),
    .rd_req_ready        (rd_req_ready[RD_LUMA]),
    .rd_req_addr         (rd_req_addr[RD_LUMA]),
    .rd_req_len          (rd_req_len[RD_LUMA]),
    .rd_valid            (rd_valid[RD_LUMA]),
    .rd_ready            (rd_ready[RD_LUMA]),
    .rd_data             (rd_data),
    .rd_last             (rd_last),
    .pf_valid            (pf_valid),
    .pf_ready            (pf_ready),
    .pf_line             (pf_line),
    .cache_flush_start   (cache_flush_start),
    .cache_flush_done    (cache_flush_done),
    .cache_drain         (cache_drain),
    .cache_idle          (cache_idle),
    .pinned_any          (pinned_any),
    .desc                (desc),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .frame_slot          (frame_slot),
    .coarse_start        (coarse_start),
    .fine_start          (fine_start),
    .mask_frame_start    (mask_frame_start),
    .coarse_results_done (coarse_results_done),
    .fine_results_done   (fine_results_done),
    .mask_frame_done     (mask_frame_done),
    .dilate_start        (dilate_start),
    .dilate_done         (dilate_done),
    .pass_abort          (pass_abort),
    .act_valid           (act_valid),
    .act_tile            (act_tile),
    .act_buf             (act_buf),
    .act_end             (act_end),
    .act_pop             (act_pop),
    .tb_rd_en            (tb_rd_en),
    .tb_rd_buf           (tb_rd_buf),
    .tb_rd_addr          (tb_rd_addr),
    .tb_rd_data          (tb_rd_data)
  );

  // state cache
  bgs_cache #(
    .N_LANES (N_LANES)
  ) u_cache (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .model_base   (cfg.model_base),
    .lane_req     (lane_req),
    .lane_rsp     (lane_rsp),
    .pf_valid     (pf_valid),
    .pf_ready     (pf_ready),
    .pf_line      (pf_line),
    .flush_start  (cache_flush_start),
    .flush_done   (cache_flush_done),
    .drain        (cache_drain),
    .idle         (cache_idle),
    .pinned_any   (pinned_any),
    .rd_req_valid (rd_req_valid[RD_FILL]),
    .rd_req_ready (rd_req_ready[RD_FILL]),
    .rd_req_addr  (rd_req_addr[RD_FILL]),
    .rd_req_len   (rd_req_len[RD_FILL]),
    .rd_valid     (rd_valid[RD_FILL]),
    .rd_ready     (rd_ready[RD_FILL]),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .wr_req_valid (wr_req_valid[WR_BACK]),
    .wr_req_ready (wr_req_ready[WR_BACK]),
    .wr_req_addr  (wr_req_addr[WR_BACK]),
    .wr_req_len   (wr_req_len[WR_BACK]),
    .wr_valid     (wr_valid[WR_BACK]),
    .wr_ready     (wr_ready[WR_BACK]),
    .wr_data      (wr_data[WR_BACK]),
    .wr_done      (wr_done[WR_BACK])
  );

  // GMM lanes
  bgs_lane #(
    .LANE    (0),
    .N_LANES (N_LANES)
  ) u_lane_0 (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .param        (gmm_param),
    .desc         (desc),
    .desc_valid   (desc_valid[0]),
    .desc_ready   (desc_ready[0]),
    .result       (result[0]),
    .result_valid (result_valid[0]),
    .result_ready (result_ready[0]),
    .cache_req    (lane_req[0]),
    .cache_rsp    (lane_rsp[0])
  );

  bgs_lane #(
    .LANE    (1),
    .N_LANES (N_LANES)
  ) u_lane_1 (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .param        (gmm_param),
    .desc         (desc),
    .desc_valid   (desc_valid[1]),
    .desc_ready   (desc_ready[1]),
    .result       (result[1]),
    .result_valid (result_valid[1]),
    .result_ready (result_ready[1]),
    .cache_req    (lane_req[1]),
    .cache_rsp    (lane_rsp[1])
  );

  // propagation
  bgs_prop u_prop (
    .clk               (clk),
    .reset             (core_reset),
    .cfg               (cfg),
    .coarse_start      (coarse_start),
    .mark_valid        (mark_valid),
    .mark_line         (mark_line),
    .mark_mask         (mark_mask),
    .mark_last         (mark_last),
    .dilate_start      (dilate_start),
    .dilate_done       (dilate_done),
    .abort             (pass_abort),
    .sched_bm_rd_en    (sched_bm_rd_en),
    .sched_bm_rd_addr  (sched_bm_rd_addr),
    .sched_bm_rd_valid (sched_bm_rd_valid),
    .mask_bm_rd_en     (mask_bm_rd_en),
    .mask_bm_rd_addr   (mask_bm_rd_addr),
    .mask_bm_rd_valid  (mask_bm_rd_valid),
    .bm_rd_data        (bm_rd_data)
  );

  // tile scheduler
  bgs_sched u_sched (
    .clk          (clk),
    .reset        (core_reset),
    .cfg          (cfg),
    .frame_slot   (frame_slot),
    .fine_start   (fine_start),
    .abort        (pass_abort),
    .bm_rd_en     (sched_bm_rd_en),
    .bm_rd_addr   (sched_bm_rd_addr),
    .bm_rd_valid  (sched_bm_rd_valid),
    .bm_rd_data   (bm_rd_data),
    .rd_req_valid (rd_req_valid[RD_TILE]),
    .rd_req_ready (rd_req_ready[RD_TILE]),
    .rd_req_addr  (rd_req_addr[RD_TILE]),
    .rd_req_len   (rd_req_len[RD_TILE]),
    .rd_valid     (rd_valid[RD_TILE]),
    .rd_ready     (rd_ready[RD_TILE]),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .act_valid    (act_valid),
    .act_tile     (act_tile),
    .act_buf      (act_buf),
    .act_end      (act_end),
    .act_pop      (act_pop),
    .tb_rd_en     (tb_rd_en),
    .tb_rd_buf    (tb_rd_buf),
    .tb_rd_addr   (tb_rd_addr),
    .tb_rd_data   (tb_rd_data)
  );

  // mask writer
  bgs_mask #(
    .N_LANES (N_LANES)
  ) u_mask (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .cfg                 (cfg),
    .frame_slot          (frame_slot),
    .frame_start         (mask_frame_start),
    .abort               (pass_abort),
    .result              (result),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .coarse_results_done (coarse_results_done),
    .fine_results_done   (fine_results_done),
    .frame_done          (mask_frame_done),
    .mark_valid          (mark_valid),
    .mark_line           (mark_line),
    .mark_mask           (mark_mask),
    .mark_last           (mark_last),
    .bm_rd_en            (mask_bm_rd_en),
    .bm_rd_addr          (mask_bm_rd_addr),
    .bm_rd_valid         (mask_bm_rd_valid),
    .bm_rd_data          (bm_rd_data),
    .wr_req_valid        (wr_req_valid[WR_MASK]),
    .wr_req_ready        (wr_req_ready[WR_MASK]),
    .wr_req_addr         (wr_req_addr[WR_MASK]),
    .wr_req_len          (wr_req_len[WR_MASK]),
    .wr_valid            (wr_valid[WR_MASK]),
    .wr_ready            (wr_ready[WR_MASK]),
    .wr_data             (wr_data[WR_MASK]),
    .wr_done             (wr_done[WR_MASK])
  );

endmodule
