// Core register file

module bgs_regs_file
  import bgs_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // crossing from the bridge
  input  logic req,
  input  logic [9:0] req_index,
  input  logic req_write,
  input  logic [31:0] req_wdata,
  output logic ack,
  output logic [31:0] rdata,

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
  input  logic ev_axi_error,
  output logic irq_core
);

  // word indices
  localparam logic [9:0] ID = 10'd0;
  localparam logic [9:0] CTRL = 10'd1;
  localparam logic [9:0] STATUS = 10'd2;
  localparam logic [9:0] IRQ_STATUS = 10'd3;
  localparam logic [9:0] IRQ_ENABLE = 10'd4;
  localparam logic [9:0] FRAME_SIZE = 10'd5;
  localparam logic [9:0] GMM_CTRL = 10'd6;
  localparam logic [9:0] GMM_INIT = 10'd7;
  localparam logic [9:0] GMM_VMIN = 10'd8;
  localparam logic [9:0] FRAME_NUM = 10'd9;
  localparam logic [9:0] DROP_NUM = 10'd10;
  localparam logic [9:0] L0_DONE = 10'd11;
  localparam logic [9:0] MODEL_BASE_LO = 10'd16;
  localparam logic [9:0] MODEL_BASE_HI = 10'd17;
  localparam logic [9:0] BASE_FIRST = 10'd18;
  localparam int N_BASES = 8;

  // accept a request once req has been seen low since reset
  logic armed;
  logic accept;
  logic write;

  assign accept = req & armed & !ack;
  assign write = accept & req_write;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!req) begin
        armed <= 1'b1;
      end
      if (accept) begin
        ack <= 1'b1;
      end else if (!req) begin
        ack <= 1'b0;
      end
    end
  end

  // declare register state
  logic ctrl_enable;
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic [7:0] tiles_x;
  logic [7:0] tiles_y;
  logic [3:0] alpha_shift;
  logic [7:0] match_thresh;
  logic [11:0] bg_thresh;
  logic [15:0] var_init;
  logic [11:0] weight_init;
  logic [15:0] var_min;
  logic [ADDR_W-1:8] model_base;
  logic [N_BASES-1:0][ADDR_W-1:4] base;
  logic [5:0] events;

  assign events = {ev_axi_error, ev_abort_done, ev_flush_refused, ev_flush_done, ev_overrun, ev_frame_done};

  // update control and interrupt registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctrl_enable <= 1'b0;
      cmd_abort <= 1'b0;
      cmd_flush <= 1'b0;
      l0_done_valid <= 1'b0;
      l0_done_frame <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq_core <= 1'b0;
    end else begin
      cmd_abort <= 1'b0;
      cmd_flush <= 1'b0;
      l0_done_valid <= 1'b0;
      if (write && req_index == CTRL) begin
        ctrl_enable <= req_wdata[0] & !req_wdata[1];
        cmd_abort <= req_wdata[1];
        cmd_flush <= req_wdata[2];
      end

      // hold enable at 0 from the abort command to abort_done
      if (cmd_abort || abort_active) begin
        ctrl_enable <= 1'b0;
      end

      if (write && req_index == L0_DONE) begin
        l0_done_frame <= req_wdata[FRAME_W-1:0];
        l0_done_valid <= 1'b1;
      end

      // an event wins over a clear in the same cycle
      if (write && req_index == IRQ_STATUS) begin
        irq_status <= (irq_status & ~req_wdata[5:0]) | events;
      end else begin
        irq_status <= irq_status | events;
      end
      if (write && req_index == IRQ_ENABLE) begin
        irq_enable <= req_wdata[5:0];
      end
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // write frame size and GMM parameters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tiles_x <= 8'd240;
      tiles_y <= 8'd135;
      alpha_shift <= 4'd5;
      match_thresh <= 8'd100;
      bg_thresh <= 12'd2867;
      var_init <= 16'h0E10;
      weight_init <= 12'd205;
      var_min <= 16'h0040;
    end else if (write) begin
      if (req_index == FRAME_SIZE) begin
        tiles_x <= req_wdata[7:0];
        tiles_y <= req_wdata[15:8];
      end
      if (req_index == GMM_CTRL) begin
        alpha_shift <= req_wdata[3:0];
        match_thresh <= req_wdata[11:4];
        bg_thresh <= req_wdata[23:12];
      end
      if (req_index == GMM_INIT) begin
        var_init <= req_wdata[15:0];
        weight_init <= req_wdata[27:16];
      end
      if (req_index == GMM_VMIN) begin
        var_min <= req_wdata[15:0];
      end
    end
  end

  // write DRAM base addresses, low and high words
  always_ff @(posedge clk) begin
    if (core_reset) begin
      model_base <= '0;
      base <= '0;
    end else if (write) begin
      if (req_index == MODEL_BASE_LO) begin
        model_base[31:8] <= req_wdata[31:8];
      end
      if (req_index == MODEL_BASE_HI) begin
        model_base[39:32] <= req_wdata[7:0];
      end
      for (int index = 0; index < N_BASES; index++) begin
        if (req_index == BASE_FIRST + 10'(2 * index)) begin
          base[index][31:4] <= req_wdata[31:4];
        end
        if (req_index == BASE_FIRST + 10'(2 * index + 1)) begin
          base[index][39:32] <= req_wdata[7:0];
        end
      end
    end
  end

  // select the read value
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (req_index)
      ID: read_value = BGS_ID;
      CTRL: read_value = {31'd0, ctrl_enable};
      STATUS: read_value = {22'd0, pinned_any, l0_ready, slot_busy, abort_active, flush_active, pass, busy};
      IRQ_STATUS: read_value = {26'd0, irq_status};
      IRQ_ENABLE: read_value = {26'd0, irq_enable};
      FRAME_SIZE: read_value = {16'd0, tiles_y, tiles_x};
      GMM_CTRL: read_value = {8'd0, bg_thresh, match_thresh, alpha_shift};
      GMM_INIT: read_value = {4'd0, weight_init, var_init};
      GMM_VMIN: read_value = {16'd0, var_min};
      FRAME_NUM: read_value = {frame_done_num, frame_started_num};
      DROP_NUM: read_value = {drop_count, drop_num};
      L0_DONE: read_value = {16'd0, l0_done_frame};
      MODEL_BASE_LO: read_value = {model_base[31:8], 8'd0};
      MODEL_BASE_HI: read_value = {24'd0, model_base[39:32]};
      default: begin
        for (int index = 0; index < N_BASES; index++) begin
          if (req_index == BASE_FIRST + 10'(2 * index)) begin
            read_value = {base[index][31:4], 4'd0};
          end
          if (req_index == BASE_FIRST + 10'(2 * index + 1)) begin
            read_value = {24'd0, base[index][39:32]};
          end
        end
      end
    endcase
  end

  // hold read data for the bridge, never reset
  always_ff @(posedge clk) begin
    if (accept) begin
      rdata <= read_value;
    end
  end

  // assemble the configuration
  assign enable = ctrl_enable;
  assign cfg.tiles_x = tiles_x;
  assign cfg.tiles_y = tiles_y;
  assign cfg.alpha_shift = alpha_shift;
  assign cfg.match_thresh = match_thresh;
  assign cfg.bg_thresh = bg_thresh;
  assign cfg.var_init = var_init;
  assign cfg.var_min = var_min;
  assign cfg.weight_init = weight_init;
  assign cfg.model_base = {model_base, 8'd0};
  assign cfg.l1_base[0] = {base[0], 4'd0};
  assign cfg.l1_base[1] = {base[1], 4'd0};
  assign cfg.l2_base[0] = {base[2], 4'd0};
  assign cfg.l2_base[1] = {base[3], 4'd0};
  assign cfg.l0_base[0] = {base[4], 4'd0};
  assign cfg.l0_base[1] = {base[5], 4'd0};
  assign cfg.mask_base[0] = {base[6], 4'd0};
  assign cfg.mask_base[1] = {base[7], 4'd0};

endmodule
