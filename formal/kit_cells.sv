// ===========================================================================
// kit_cells.sv  Clock gate cell model for the proofs
// ===========================================================================

`default_nettype none

// The kit's own model does not elaborate in the formal front end (its timing
// checks and primitives), so the latch and the gating AND are written out here.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  wire  ENA,
  input  wire  SE,
  input  wire  CLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

`default_nettype wire
