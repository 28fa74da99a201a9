// Single-port SRAM wrapper

module bgs_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 128,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [ADDR_W-1:0] addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  // read data is valid only in the cycle after a read with ce high
  if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (DEPTH == 64 && WIDTH == 21) begin : g_64x21
    fakeram7_64x21 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end

endmodule
