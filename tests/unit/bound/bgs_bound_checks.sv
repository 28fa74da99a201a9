// Timing rules bound into design units

`timescale 1ns/1ps

// A gated clock rises only after a cycle in which its enable, its reset or the scan enable was high.
module bgs_tb_gate_check (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  input  logic gated_clk
);

  bit open_next = 1'b1;
  bit armed = 1'b0;
  int stray = 0;
  string unit;

  initial begin
    unit = $sformatf("%m");
  end

  // take the enable at the falling edge, where it has settled for the next rising edge
  always @(negedge clk) begin
    open_next = enable || reset || test_enable;
    armed = 1'b1;
  end

  // report the first stray edge of each gate and count them all
  always @(posedge gated_clk) begin
    if (armed && !open_next) begin
      if (stray == 0) begin
        $display("BENCH ERROR %0t bind: gated clock of %s ran while its enable was low", $realtime, unit);
      end
      stray++;
      bgs_tb.errors++;
    end
  end

endmodule

// A lane frees a line slot in the cycle after the line's last mixture write and its result.
module bgs_tb_lane_check #(
  parameter int PINS = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic write_valid,
  input  logic write_last,
  input  logic [1:0] write_slot,
  input  logic push,
  input  logic [1:0] result_slot,
  input  logic [PINS-1:0] slot_busy
);

  bit [PINS-1:0] written = '0;
  bit [PINS-1:0] reported = '0;
  bit [PINS-1:0] due = '0;
  longint freed = 0;
  int late = 0;
  string lane;

  initial begin
    lane = $sformatf("%m");
  end

  always @(negedge clk) begin
    if (reset) begin
      written = '0;
      reported = '0;
      due = '0;
    end else begin
      for (int p = 0; p < PINS; p++) begin
        bit write_now;
        bit result_now;

        // judge the slot finished in the cycle before
        if (due[p]) begin
          due[p] = 1'b0;
          freed++;
          if (slot_busy[p]) begin
            if (late == 0) begin
              $display("BENCH ERROR %0t bind: lane %s slot %0d still busy in the cycle after its last write and result",
                       $realtime, lane, p);
            end
            late++;
            bgs_tb.errors++;
          end
        end

        // follow the last write and the result of the slot's line
        write_now = write_valid && write_last && int'(write_slot) == p;
        result_now = push && int'(result_slot) == p;
        if ((written[p] || write_now) && (reported[p] || result_now)) begin
          due[p] = 1'b1;
          written[p] = 1'b0;
          reported[p] = 1'b0;
        end else begin
          written[p] = written[p] || write_now;
          reported[p] = reported[p] || result_now;
        end
      end
    end
  end

endmodule

// Check each gate against its unit's own enable and the block's scan enable.
bind bgs_lane bgs_tb_gate_check u_gate_check (
  .clk         (clk),
  .enable      (busy),
  .test_enable (scan_en),
  .reset       (reset),
  .gated_clk   (gated_clk)
);

bind bgs_mask bgs_tb_gate_check u_gate_check (
  .clk         (clk),
  .enable      (take),
  .test_enable (scan_en),
  .reset       (reset),
  .gated_clk   (pack_clk)
);

bind bgs_pyramid bgs_tb_gate_check u_gate_check (
  .clk         (clk),
  .enable      (pipe_active),
  .test_enable (scan_en),
  .reset       (reset),
  .gated_clk   (data_clk)
);

bind bgs_lane bgs_tb_lane_check #(.PINS(PINS)) u_lane_check (
  .clk         (clk),
  .reset       (reset),
  .write_valid (write_valid),
  .write_last  (write_last),
  .write_slot  (2'(write_slot)),
  .push        (push),
  .result_slot (2'(result_slot)),
  .slot_busy   (slot_busy)
);
