// APB bridge and registers

module bgs_regs
  import bgs_pkg::*;
(
  input  logic pclk,
  input  logic apb_reset,
  input  logic clk,
  input  logic core_reset,

  // APB slave
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,

  // configuration and commands
  output bgs_cfg_t cfg,
  output logic enable,
  output logic cmd_abort,
  output logic cmd_flush,
  output logic l0_done_valid,
  output logic [FRAME_W-1:0] l0_done_frame,

  // status
  input  logic busy,
  input  logic [1:0] pass,
  input  logic flush_active,
  input  logic abort_active,
  input  logic [1:0] slot_busy,
  input  logic [1:0] l0_ready,
  input  logic pinned_any,
  input  logic [FRAME_W-1:0] frame_started_num,
  input  logic [FRAME_W-1:0] frame_done_num,
  input  logic [FRAME_W-1:0] drop_num,
  input  logic [FRAME_W-1:0] drop_count,

  // interrupt events
  input  logic ev_frame_done,
  input  logic ev_overrun,
  input  logic ev_flush_done,
  input  logic ev_flush_refused,
  input  logic ev_abort_done,
  input  logic ev_axi_error
);

  logic req;
  logic req_core;
  logic ack;
  logic ack_apb;
  logic core_reset_apb;
  logic irq_core;
  logic [9:0] req_index;
  logic req_write;
  logic [31:0] req_wdata;
  logic [31:0] core_rdata;

  // cross req, ack, reset and interrupt
  bgs_sync u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_core)
  );

  bgs_sync u_sync_ack (
    .clk (pclk),
    .d   (ack),
    .q   (ack_apb)
  );

  bgs_sync u_sync_core_reset (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_reset_apb)
  );

  bgs_sync u_sync_irq (
    .clk (pclk),
    .d   (irq_core),
    .q   (irq)
  );

  // bridge on pclk
  bgs_regs_bridge u_bridge (
    .pclk          (pclk),
    .apb_reset     (apb_reset),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_in_reset (core_reset_apb),
    .ack           (ack_apb),
    .req           (req),
    .req_index     (req_index),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .core_rdata    (core_rdata)
  );

  // register file on clk
  bgs_regs_file u_file (
    .clk               (clk),
    .core_reset        (core_reset),
    .req               (req_core),
    .req_index         (req_index),
    .req_write         (req_write),
    .req_wdata         (req_wdata),
    .ack               (ack),
    .rdata             (core_rdata),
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
    .ev_axi_error      (ev_axi_error),
    .irq_core          (irq_core)
  );

endmodule
