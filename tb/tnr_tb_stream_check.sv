// ===========================================================================
// tnr_tb_stream_check.sv  Valid/ready and reset checks of one stream
// ===========================================================================

`timescale 1ns/1ps

module tnr_tb_stream_check #(
  parameter string NAME       = "stream",
  parameter int    WIDTH      = 1,
  parameter bit    BLOCK_SENDS = 1'b1
) (
  input  wire logic             clk,
  input  wire logic             checks_on,
  input  wire logic             reset_window,
  input  wire logic             in_reset,
  input  wire logic             valid,
  input  wire logic             ready,
  input  wire logic [WIDTH-1:0] data,
  input  int                    cycle,
  output int                    errors
);

  logic             pending = 1'b0;
  logic [WIDTH-1:0] held    = '0;

  initial errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 4)
      $display("ERROR cycle %0d: %s %s", cycle, NAME, message);
  endtask

  always @(posedge clk) begin
    // Valid held with stable data
    if (!checks_on || reset_window) begin
      pending <= 1'b0;
    end else begin
      if (pending && !valid)
        report("valid dropped before the transfer");
      else if (pending && data !== held)
        report($sformatf("data changed before the transfer (%h to %h)", held, data));
      pending <= valid && !ready;
      held    <= data;
    end

    // Quiet while the core is in reset
    if (in_reset) begin
      if (valid && ready)
        report("transfer while the core is in reset");
      else if (BLOCK_SENDS && valid)
        report("valid high while the core is in reset");
      else if (!BLOCK_SENDS && ready)
        report("ready high while the core is in reset");
    end

    // Control outputs known after reset
    if (checks_on && !reset_window && $isunknown(BLOCK_SENDS ? valid : ready))
      report("control output unknown");
  end

endmodule
