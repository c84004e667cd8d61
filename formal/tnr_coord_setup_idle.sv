// ===========================================================================
// tnr_coord_setup_idle.sv  Idle step properties of the row set-up
// ===========================================================================

`default_nettype none

module tnr_coord_setup_idle (
  input wire       clk,
  input wire       rst,
  input wire       busy,
  input wire [5:0] step,
  input wire       row_du1_enable
);

  // Reset up to the first edge, other inputs free
  logic reset_done = 1'b0;

  always_ff @(posedge clk)
    reset_done <= 1'b1;

  always_comb
    if (!reset_done)
      assume (rst);

  // Idle step, row_du1 enable without busy
  always_comb
    if (reset_done) begin
      assert (busy || step == 6'd0 || step == 6'd46);
      assert (row_du1_enable == (step == 6'd18));
    end

endmodule

bind tnr_coord_setup tnr_coord_setup_idle u_idle (
  .clk            (clk),
  .rst            (rst),
  .busy           (busy),
  .step           (step),
  .row_du1_enable (u_gate_row_du1.enable)
);

`default_nettype wire
