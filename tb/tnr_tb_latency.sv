// ===========================================================================
// tnr_tb_latency.sv  Coordinate to warped pixel latency assertion
// ===========================================================================

`timescale 1ns/1ps

// Bound into tnr by tests/run_bench.sh only. It reads internal signals, which
// the sign-off bench may not do, and it cannot run on a netlist.
module tnr_tb_latency #(
  parameter int LIMIT = 8
) (
  input wire logic        clk,
  input wire logic        rst,
  input wire logic        c0_valid,
  input wire logic [6:0]  c0_x,
  input wire logic [11:0] c0_y,
  input wire logic        w_valid,
  input wire logic [6:0]  w_x,
  input wire logic [11:0] w_y
);

  typedef struct {
    longint     cycle;
    logic [6:0] x;
    logic [11:0] y;
  } entry_t;

  entry_t pending [$];
  longint cycle   = 0;
  longint pixels  = 0;
  int     least   = 1 << 30;
  int     most    = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst) begin
      pending.delete();
    end else begin
      if (w_valid) begin
        if (pending.size() == 0) begin
          $error("latency: warped pixel (%0d, %0d) without a coordinate", w_x, w_y);
        end else begin
          automatic entry_t head    = pending.pop_front();
          automatic int     latency = int'(cycle - head.cycle);
          assert (head.x == w_x && head.y == w_y)
            else $error("latency: warped pixel (%0d, %0d) follows the coordinate of (%0d, %0d)",
                        w_x, w_y, head.x, head.y);
          assert (latency <= LIMIT)
            else $error("latency: pixel (%0d, %0d) took %0d cycles from coordinate to warped pixel, limit %0d",
                        w_x, w_y, latency, LIMIT);
          pixels++;
          if (latency < least) least = latency;
          if (latency > most) most = latency;
        end
      end
      if (c0_valid)
        pending.push_back('{cycle, c0_x, c0_y});
    end
  end

  final
    if (pixels > 0)
      $display("latency: coordinate to warped pixel %0d to %0d cycles over %0d pixels (limit %0d)",
               least, most, pixels, LIMIT);

endmodule

bind tnr tnr_tb_latency u_latency (
  .clk      (clk),
  .rst      (rst),
  .c0_valid (c0_valid),
  .c0_x     (c0_x),
  .c0_y     (c0_y),
  .w_valid  (w_valid),
  .w_x      (w_x),
  .w_y      (w_y)
);
