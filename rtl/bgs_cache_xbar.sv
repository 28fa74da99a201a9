// State cache bank crossbar

module bgs_cache_xbar
  import bgs_pkg::*;
#(
  parameter int N_LANES = 3,
  parameter int WRITE_OFFSET = 4,
  parameter logic [7:0] FILL_PHASES = 8'b0000_1000,
  parameter logic [7:0] WB_PHASES = 8'b1000_0000
) (
  input  logic clk,
  input  logic reset,
  output logic [2:0] phase,

  // lane accesses
  input  logic [N_LANES-1:0] lane_rd_go,
  input  logic [N_LANES-1:0][7:0] lane_rd_addr,
  input  logic [N_LANES-1:0] lane_wr_go,
  input  logic [N_LANES-1:0][7:0] lane_wr_addr,
  input  logic [N_LANES-1:0][DATA_W-1:0] lane_wr_data,
  output logic [N_LANES-1:0] lane_rd_valid,
  output logic [N_LANES-1:0][DATA_W-1:0] lane_rd_data,

  // fill writes and write-back reads
  input  logic fill_we,
  input  logic [2:0] fill_bank,
  input  logic [7:0] fill_addr,
  input  logic [DATA_W-1:0] fill_data,
  input  logic wb_re,
  input  logic [2:0] wb_bank,
  input  logic [7:0] wb_addr,
  output logic [DATA_W-1:0] wb_rdata,

  // banks
  output logic [7:0] bank_ce,
  output logic [7:0] bank_we,
  output logic [7:0][7:0] bank_addr,
  output logic [7:0][DATA_W-1:0] bank_wdata,
  input  logic [7:0][DATA_W-1:0] bank_rdata
);

  logic [N_LANES-1:0][1:0] read_pipe;
  logic [N_LANES-1:0][2:0] lane_wr_bank;
  logic [1:0][2:0] wb_bank_pipe;

  // step the bank phase
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // register each bank's request from the owner of its phase
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        logic [2:0] owner;

        owner = phase - 3'(b);
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
        for (int k = 0; k < N_LANES; k++) begin
          if (owner == 3'(k)) begin
            bank_ce[b] <= lane_rd_go[k];
          end
          if (owner == 3'(k + WRITE_OFFSET)) begin
            bank_ce[b] <= lane_wr_go[k];
            bank_we[b] <= lane_wr_go[k];
          end
        end
        if (fill_we && fill_bank == 3'(b)) begin
          bank_ce[b] <= 1'b1;
          bank_we[b] <= 1'b1;
        end
        if (wb_re && wb_bank == 3'(b)) begin
          bank_ce[b] <= 1'b1;
        end
      end
    end
  end

  // Address and data registers are loaded every cycle without a reset, because the
  // request registers above qualify them. Fill and write-back name only banks in their
  // own phases, so their selects never meet a lane's.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] owner;

      owner = phase - 3'(b);
      bank_addr[b] <= wb_addr;
      bank_wdata[b] <= fill_data;
      for (int k = 0; k < N_LANES; k++) begin
        if (owner == 3'(k)) begin
          bank_addr[b] <= lane_rd_addr[k];
        end
        if (owner == 3'(k + WRITE_OFFSET)) begin
          bank_addr[b] <= lane_wr_addr[k];
          bank_wdata[b] <= lane_wr_data[k];
        end
      end
      if (fill_bank == 3'(b)) begin
        bank_addr[b] <= fill_addr;
      end
    end
  end

  // return each lane's read two edges after its request
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe <= '0;
      lane_rd_valid <= '0;
    end else begin
      for (int k = 0; k < N_LANES; k++) begin
        read_pipe[k] <= {read_pipe[k][0], lane_rd_go[k]};
        lane_rd_valid[k] <= read_pipe[k][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < N_LANES; k++) begin
      if (read_pipe[k][1]) begin
        lane_rd_data[k] <= bank_rdata[phase - 3'd2 - 3'(k)];
      end
    end
  end

  // return write-back reads from the bank they named
  always_ff @(posedge clk) begin
    wb_bank_pipe <= {wb_bank_pipe[0], wb_bank};
  end

  assign wb_rdata = bank_rdata[wb_bank_pipe[1]];

  // one writer per bank
  always_comb begin
    for (int k = 0; k < N_LANES; k++) begin
      lane_wr_bank[k] = phase - 3'(k + WRITE_OFFSET);
    end
  end

  // fill and write-back in their own phases
  fill_phase: assert property (@(posedge clk) disable iff (reset)
    fill_we |-> FILL_PHASES[phase - fill_bank]);

  wb_phase: assert property (@(posedge clk) disable iff (reset)
    wb_re |-> WB_PHASES[phase - wb_bank]);

  for (genvar k = 0; k < N_LANES; k++) begin : g_writer_check
    fill_and_lane: assert property (@(posedge clk) disable iff (reset)
      (fill_we && lane_wr_go[k]) |-> fill_bank != lane_wr_bank[k]);

    for (genvar j = k + 1; j < N_LANES; j++) begin : g_pair
      two_lanes: assert property (@(posedge clk) disable iff (reset)
        (lane_wr_go[j] && lane_wr_go[k]) |-> lane_wr_bank[j] != lane_wr_bank[k]);
    end
  end

endmodule
