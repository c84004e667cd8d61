// ============================================================================
// tnr_coord_mac.sv  Row set-up multiply-accumulate, four bits a cycle
// ============================================================================
`default_nettype none

module tnr_coord_mac (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         feed_valid,
  input  wire         feed_first,
  input  wire         feed_last,
  input  wire  [1:0]  feed_chunk,
  input  wire  [32:0] feed_a,
  input  wire  [15:0] feed_b,
  input  wire  [37:0] feed_base,
  output logic [37:0] result
);

  // --------------------------------------------------------------------------
  // Feed register
  // --------------------------------------------------------------------------
  // The operands are registered first because the set-up decodes them from
  // its step count.
  logic        [32:0] a_q;
  logic        [3:0]  nibble_q;
  logic        [1:0]  chunk_q;
  logic        [37:0] feed_base_q;
  logic               feed_valid_q;
  logic               feed_first_q;
  logic               feed_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid_q <= 1'b0;
      feed_first_q <= 1'b0;
      feed_last_q  <= 1'b0;
    end else begin
      feed_valid_q <= feed_valid;
      feed_first_q <= feed_first;
      feed_last_q  <= feed_last;
    end
  end

  logic clk_feed;
  logic clk_feed_base;

  tnr_clock_gate u_gate_feed (
    .clk         (clk),
    .enable      (feed_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_feed)
  );

  tnr_clock_gate u_gate_feed_base (
    .clk         (clk),
    .enable      (feed_valid && feed_first),
    .test_enable (scan_en),
    .gated_clk   (clk_feed_base)
  );

  always_ff @(posedge clk_feed) begin
    a_q      <= feed_a;
    nibble_q <= feed_b[4*feed_chunk +: 4];
    chunk_q  <= feed_chunk;
  end

  always_ff @(posedge clk_feed_base) begin
    feed_base_q <= feed_base;
  end

  // The multiplier b is taken in nibbles from the least significant end. The
  // last nibble fed carries the sign of b.
  logic signed [4:0]  digit;
  logic signed [37:0] partial;
  logic signed [37:0] partial_wide;

  assign digit        = {feed_last_q & nibble_q[3], nibble_q};
  assign partial      = $signed(a_q) * digit;
  assign partial_wide = partial <<< (4 * chunk_q);

  // --------------------------------------------------------------------------
  // Stage 1: shifted partial product
  // --------------------------------------------------------------------------
  logic        [37:0] partial_q;
  logic        [37:0] base_q;
  logic               first_q;
  logic               valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      valid_q <= feed_valid_q;
      first_q <= feed_first_q;
    end
  end

  logic clk_partial;
  logic clk_base;

  tnr_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (feed_valid_q),
    .test_enable (scan_en),
    .gated_clk   (clk_partial)
  );

  tnr_clock_gate u_gate_base (
    .clk         (clk),
    .enable      (feed_valid_q && feed_first_q),
    .test_enable (scan_en),
    .gated_clk   (clk_base)
  );

  always_ff @(posedge clk_partial) begin
    partial_q <= partial_wide;
  end

  always_ff @(posedge clk_base) begin
    base_q <= feed_base_q;
  end

  // --------------------------------------------------------------------------
  // Stage 2: accumulate
  // --------------------------------------------------------------------------
  logic clk_result;

  tnr_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    result <= (first_q ? base_q : result) + partial_q;
  end

endmodule

`default_nettype wire
