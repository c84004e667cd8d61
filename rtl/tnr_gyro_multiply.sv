// ============================================================================
// tnr_gyro_multiply.sv  Gyro multiply, shift and add pipeline
// ============================================================================
`default_nettype none

module tnr_gyro_multiply (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire  [15:0] in_a,
  input  wire  [15:0] in_b,
  input  wire  [15:0] in_base,
  input  wire  [3:0]  in_shift,
  input  wire  [3:0]  in_tag,
  output logic        out_valid,
  output logic [15:0] out_result,
  output logic [3:0]  out_tag
);

  // --------------------------------------------------------------------------
  // Stage 1: partial products by nibble of b
  // --------------------------------------------------------------------------
  logic signed [20:0] nibble_product [4];
  logic        [15:0] base_1;
  logic        [3:0]  shift_1;
  logic        [3:0]  tag_1;
  logic               valid_1;

  always_ff @(posedge clk) begin
    if (rst) valid_1 <= 1'b0;
    else     valid_1 <= in_valid;
  end

  logic               clk_stage_1;

  tnr_clock_gate u_gate_stage_1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_1)
  );

  always_ff @(posedge clk_stage_1) begin
    for (int i = 0; i < 4; i++) begin
      nibble_product[i] <= $signed(in_a) * $signed({1'b0, in_b[4*i +: 4]});
    end
    base_1  <= in_base;
    shift_1 <= in_shift;
    tag_1   <= in_tag;
  end

  // --------------------------------------------------------------------------
  // Stage 2: byte sums
  // --------------------------------------------------------------------------
  logic signed [24:0] low_product;
  logic signed [24:0] high_product;
  logic        [15:0] base_2;
  logic        [3:0]  shift_2;
  logic        [3:0]  tag_2;
  logic               valid_2;

  always_ff @(posedge clk) begin
    if (rst) valid_2 <= 1'b0;
    else     valid_2 <= valid_1;
  end

  logic               clk_stage_2;

  tnr_clock_gate u_gate_stage_2 (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_2)
  );

  always_ff @(posedge clk_stage_2) begin
    low_product  <= 25'(nibble_product[0]) + (25'(nibble_product[1]) <<< 4);
    high_product <= 25'(nibble_product[2]) + (25'(nibble_product[3]) <<< 4);
    base_2       <= base_1;
    shift_2      <= shift_1;
    tag_2        <= tag_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: product sum
  // --------------------------------------------------------------------------
  logic signed [31:0] product;
  logic        [15:0] base_3;
  logic        [3:0]  shift_3;
  logic        [3:0]  tag_3;
  logic               valid_3;

  always_ff @(posedge clk) begin
    if (rst) valid_3 <= 1'b0;
    else     valid_3 <= valid_2;
  end

  logic               clk_stage_3;

  tnr_clock_gate u_gate_stage_3 (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_3)
  );

  always_ff @(posedge clk_stage_3) begin
    product <= 32'(low_product) + (32'(high_product) <<< 8);
    base_3  <= base_2;
    shift_3 <= shift_2;
    tag_3   <= tag_2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: arithmetic shift, low half, add
  // --------------------------------------------------------------------------
  logic [15:0] shifted;
  logic        clk_stage_4;

  assign shifted = 16'(product >>> shift_3);

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= valid_3;
  end

  tnr_clock_gate u_gate_stage_4 (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_4)
  );

  always_ff @(posedge clk_stage_4) begin
    out_result <= base_3 + shifted;
    out_tag    <= tag_3;
  end

endmodule

`default_nettype wire
