// ============================================================================
// tnr_blend.sv  Noise-weighted blend and output streams
// ============================================================================
`default_nettype none

module tnr_blend #(
  parameter int SEARCH_RADIUS_X = 2,
  parameter int SEARCH_RADIUS_Y = 2
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  input  wire          stripe_start,
  input  wire          stripe_first_of_frame,
  input  wire  [11:0]  cfg_height,
  input  wire  [447:0] cfg_noise,
  input  wire  [2:0]   blend_shift,
  output logic         stripe_done,

  // search results
  input  wire          result_valid,
  input  wire  [3:0]   result_bx,
  input  wire  [15:0]  result_sad,
  input  wire  [2:0]   result_dx,
  input  wire  [2:0]   result_dy,
  output logic [9:0]   vector_row_limit,

  // block vectors for the pair buffer
  output logic [9:0]   vector_rows_done,
  input  wire  [4:0]   vector_block,
  output logic [2:0]   vector_dx,
  output logic [2:0]   vector_dy,

  // pair buffer streams
  input  wire          blend_current_valid,
  input  wire  [59:0]  blend_current_data,
  output logic         blend_current_ready,
  input  wire          blend_segment_valid,
  input  wire  [179:0] blend_segment_data,
  input  wire  [6:0]   blend_segment_base,
  input  wire  [2:0]   blend_segment_dx,
  output logic         blend_segment_ready,

  // pixel output
  output logic [15:0]  pix_out_tdata,
  output logic         pix_out_tvalid,
  output logic         pix_out_tlast,
  output logic [1:0]   pix_out_tuser,
  input  wire          pix_out_tready,

  // block motion
  output logic [31:0]  mv_data,
  output logic         mv_valid,
  input  wire          mv_ready
);

  localparam int QUEUE = 8;
  localparam int DELAY = 16;

  logic [11:0] last_row;
  logic [8:0]  last_block_row;
  logic        frame_first;

  assign last_row       = cfg_height - 12'd1;
  assign last_block_row = last_row[11:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_first <= 1'b0;
    end else if (stripe_start) begin
      frame_first <= stripe_first_of_frame;
    end
  end

  // ===========================================================================
  // Vector store
  // ===========================================================================

  // Two banks of 16 blocks. A bank is refilled only after both the blend and
  // the block-motion stream are done with its block row. An entry holds
  // {sad, dy, dx}.
  logic [21:0] vector_entry [2][16];
  logic        fill_bank;
  logic        row_filled;
  logic        clk_vector_rows;

  assign row_filled = result_valid && result_bx == 4'd15;

  tnr_clock_gate u_gate_vector_rows (
    .clk         (clk),
    .enable      (row_filled || rst || stripe_start),
    .test_enable (scan_en),
    .gated_clk   (clk_vector_rows)
  );

  // The bank written is a copy of the low bit of the row count, so that the
  // count does not also drive the write select of every entry.
  always_ff @(posedge clk_vector_rows) begin
    if (rst || stripe_start) begin
      vector_rows_done <= '0;
      fill_bank        <= 1'b0;
    end else begin
      vector_rows_done <= vector_rows_done + 10'd1;
      fill_bank        <= !fill_bank;
    end
  end

  // One gate for each entry. Each entry is a register of its own generate
  // block and the array is only wired from them, because an array written on
  // several gated clocks is inferred as a memory that cannot be mapped.
  for (genvar bank = 0; bank < 2; bank++) begin : g_vector_bank
    for (genvar block = 0; block < 16; block++) begin : g_vector_entry
      logic        entry_write;
      logic        clk_vector_entry;
      logic [21:0] value;

      assign entry_write = result_valid && fill_bank == 1'(bank) && result_bx == 4'(block);

      tnr_clock_gate u_gate_vector_entry (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (clk_vector_entry)
      );

      always_ff @(posedge clk_vector_entry) begin
        value <= {result_sad, result_dy, result_dx};
      end

      assign vector_entry[bank][block] = value;
    end
  end

  assign {vector_dy, vector_dx} = vector_entry[vector_block[4]][vector_block[3:0]][5:0];

  // Bank release
  logic [9:0] blend_rows_done;
  logic [9:0] motion_rows_done;

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      vector_row_limit <= 10'd2;
    end else if (blend_rows_done < motion_rows_done) begin
      vector_row_limit <= blend_rows_done + 10'd2;
    end else begin
      vector_row_limit <= motion_rows_done + 10'd2;
    end
  end

  // ===========================================================================
  // Block-motion stream
  // ===========================================================================

  logic [3:0]  motion_block;
  logic        motion_load;
  logic        motion_last;
  logic        motion_finished;
  logic        motion_first;
  logic [21:0] motion_entry;

  // Records pending, a cycle old. One flag serves the current block row and
  // one the next, because the row may have just moved on.
  logic       motion_this;
  logic       motion_next;
  logic       motion_moved;
  logic       motion_pending;
  logic [9:0] motion_rows_plus;
  logic       mv_valid_q;

  assign motion_pending = motion_moved ? motion_next : motion_this;
  assign motion_first   = motion_rows_done == '0 && motion_block == '0;
  assign motion_load    = motion_pending && (!mv_valid_q || mv_ready);
  assign motion_entry   = vector_entry[motion_rows_done[0]][motion_block];

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      motion_this  <= 1'b0;
      motion_next  <= 1'b0;
      motion_moved <= 1'b0;
    end else begin
      motion_this  <= motion_rows_done < vector_rows_done;
      motion_next  <= motion_rows_done + 10'd1 < vector_rows_done;
      motion_moved <= motion_load && motion_block == 4'd15;
    end
  end

  // The row count steps at most once in 16 cycles, so its successor is
  // registered ahead of the port ready.
  always_ff @(posedge clk) begin
    motion_rows_plus <= motion_rows_done + 10'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      mv_valid_q      <= 1'b0;
      motion_finished <= 1'b0;
    end else begin
      if (motion_load) begin
        mv_valid_q <= 1'b1;
      end else if (mv_ready) begin
        mv_valid_q <= 1'b0;
      end
      if (mv_valid_q && mv_ready && motion_last) begin
        motion_finished <= 1'b1;
      end
    end
  end

  // Gated with the synchronized reset, which clears the register one edge
  // later: no record is offered in the first reset cycle.
  assign mv_valid = mv_valid_q && !rst;

  logic clk_motion_block;

  tnr_clock_gate u_gate_motion_block (
    .clk         (clk),
    .enable      (motion_load || rst || stripe_start),
    .test_enable (scan_en),
    .gated_clk   (clk_motion_block)
  );

  always_ff @(posedge clk_motion_block) begin
    if (rst || stripe_start) begin
      motion_last      <= 1'b0;
      motion_block     <= '0;
      motion_rows_done <= '0;
    end else begin
      motion_last  <= motion_rows_done[8:0] == last_block_row && motion_block == 4'd15;
      motion_block <= motion_block + 4'd1;
      if (motion_block == 4'd15) begin
        motion_rows_done <= motion_rows_plus;
      end
    end
  end

  // The record holds each vector component once. Its sign extension to four
  // bits is wiring, because a second flop would only ever copy the first.
  logic [27:0] motion_record;
  logic        clk_motion_record;

  tnr_clock_gate u_gate_motion_record (
    .clk         (clk),
    .enable      (motion_load),
    .test_enable (scan_en),
    .gated_clk   (clk_motion_record)
  );

  always_ff @(posedge clk_motion_record) begin
    motion_record <= {frame_first && motion_first, motion_first, motion_block, motion_entry[5:0],
                      motion_entry[21:6]};
  end

  assign mv_data = {2'b00, motion_record[27:22], motion_record[21], motion_record[21:19],
                    motion_record[18], motion_record[18:16], motion_record[15:0]};

  // ===========================================================================
  // Blend feed
  // ===========================================================================

  // A block row is started a fixed time after its vectors are complete. The
  // readers fetch meanwhile, so the start never varies with arbitration and
  // block rows follow each other without a gap.
  logic [DELAY-1:0] rows_delay;
  logic [9:0]       rows_ready;
  logic             block_ready;
  logic             clk_rows_ready;

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      rows_delay <= '0;
    end else begin
      rows_delay <= {rows_delay[DELAY-2:0], result_valid && result_bx == 4'd15};
    end
  end

  tnr_clock_gate u_gate_rows_ready (
    .clk         (clk),
    .enable      (rows_delay[DELAY-1] || rst || stripe_start),
    .test_enable (scan_en),
    .gated_clk   (clk_rows_ready)
  );

  always_ff @(posedge clk_rows_ready) begin
    if (rst || stripe_start) begin
      rows_ready <= '0;
    end else begin
      rows_ready <= rows_ready + 10'd1;
    end
  end

  logic        active;
  logic [6:0]  column;
  logic [11:0] row;
  logic [2:0]  current_pixel;
  logic [3:0]  outstanding;
  logic        need_current;
  logic        need_segment;
  logic        advance;

  assign need_current = current_pixel == 3'd0;
  assign need_segment = column[2:0] == 3'd0;

  // Launch only with room for every pixel in flight, so the pipeline never
  // has to stop.
  assign advance = active && outstanding < 4'(QUEUE + 1) && block_ready
                && (!need_current || blend_current_valid)
                && (!need_segment || blend_segment_valid);

  assign blend_current_ready = advance && need_current;
  assign blend_segment_ready = advance && need_segment;

  // The flags are a cycle old when used, so one is kept for the pixel
  // waiting now and one for the pixel after it.
  logic check_this;
  logic check_next;
  logic ready_this;
  logic ready_next;
  logic moved;

  assign check_this  = column == 7'd0 && row[2:0] == 3'd0;
  assign check_next  = column == 7'd127 && row[2:0] == 3'd7;
  assign block_ready = moved ? ready_next : ready_this;

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      ready_this <= 1'b0;
      ready_next <= 1'b0;
      moved      <= 1'b0;
    end else begin
      ready_this <= !check_this || {1'b0, row[11:3]} < rows_ready;
      ready_next <= !check_next || {1'b0, row[11:3]} + 10'd1 < rows_ready;
      moved      <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      column        <= '0;
      current_pixel <= '0;
    end else if (stripe_start) begin
      active        <= 1'b1;
      column        <= '0;
      current_pixel <= '0;
    end else if (advance) begin
      column <= column + 7'd1;
      if (column == 7'd127) begin
        current_pixel <= '0;
        if (row == last_row) begin
          active <= 1'b0;
        end
      end else begin
        current_pixel <= (current_pixel == 3'd5) ? 3'd0 : current_pixel + 3'd1;
      end
    end
  end

  // The row counts are gated apart from the column, because the launch
  // condition reads the column but never the row.
  logic row_end;
  logic clk_row;

  assign row_end = advance && column == 7'd127;

  tnr_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (row_end || rst || stripe_start),
    .test_enable (scan_en),
    .gated_clk   (clk_row)
  );

  always_ff @(posedge clk_row) begin
    if (rst || stripe_start) begin
      row             <= '0;
      blend_rows_done <= '0;
    end else begin
      row <= row + 12'd1;
      if (row[2:0] == 3'd7) begin
        blend_rows_done <= blend_rows_done + 10'd1;
      end
    end
  end

  logic [59:0]  current_hold;
  logic [179:0] segment_hold;
  logic [6:0]   segment_base;
  logic [2:0]   segment_dx;
  logic         clk_current_hold;
  logic         clk_segment_hold;

  tnr_clock_gate u_gate_current_hold (
    .clk         (clk),
    .enable      (blend_current_ready),
    .test_enable (scan_en),
    .gated_clk   (clk_current_hold)
  );

  tnr_clock_gate u_gate_segment_hold (
    .clk         (clk),
    .enable      (blend_segment_ready),
    .test_enable (scan_en),
    .gated_clk   (clk_segment_hold)
  );

  always_ff @(posedge clk_current_hold) begin
    current_hold <= blend_current_data;
  end

  always_ff @(posedge clk_segment_hold) begin
    segment_hold <= blend_segment_data;
    segment_base <= blend_segment_base;
    segment_dx   <= blend_segment_dx;
  end

  // ===========================================================================
  // Blend pipeline
  // ===========================================================================

  // Tags are {end of stripe, tuser[1:0], tlast}. The stages are a packed
  // array, because an unpacked one written on the five stage clocks is
  // inferred as a memory that cannot be mapped.
  logic [4:0]      valid;
  logic [4:0][3:0] tag;

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], advance};
    end
  end

  // Stage 0: current pixel and moved column
  logic [9:0]        current0;
  logic [6:0]        moved0;
  logic [2:0]        dx_now;
  logic signed [8:0] column_sum;
  logic              origin;
  logic              clk_stage0;

  assign dx_now     = need_segment ? blend_segment_dx : segment_dx;
  assign column_sum = $signed({2'b00, column}) + $signed({{6{dx_now[2]}}, dx_now});
  assign origin     = column == 7'd0 && row == 12'd0;

  tnr_clock_gate u_gate_stage0 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_stage0)
  );

  always_ff @(posedge clk_stage0) begin
    current0 <= need_current ? blend_current_data[9:0] : current_hold[10*current_pixel +: 10];
    moved0   <= (column_sum < 0) ? 7'd0 : (column_sum > 127) ? 7'd127 : column_sum[6:0];
    tag[0]   <= {column == 7'd127 && row == last_row, origin && frame_first, origin, column == 7'd127};
  end

  // Stage 1: reference pixel from the segment
  logic [9:0] current1;
  logic [9:0] reference1;
  logic [4:0] pick;

  logic       clk_stage1;

  assign pick = 5'(moved0 - segment_base);

  tnr_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_stage1)
  );

  always_ff @(posedge clk_stage1) begin
    current1   <= current0;
    reference1 <= segment_hold[10*pick +: 10];
    tag[1]     <= tag[0];
  end

  // Stage 2: table index
  logic [9:0]         current2;
  logic signed [10:0] change2;
  logic [5:0]         index2;
  logic [9:0]         distance;
  logic [9:0]         scaled;

  assign distance = (current1 > reference1) ? current1 - reference1 : reference1 - current1;
  logic               clk_stage2;

  assign scaled   = distance >> blend_shift;

  tnr_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  always_ff @(posedge clk_stage2) begin
    current2 <= current1;
    change2  <= $signed({1'b0, reference1}) - $signed({1'b0, current1});
    index2   <= (scaled > 10'd63) ? 6'd63 : scaled[5:0];
    tag[2]   <= tag[1];
  end

  // Stage 3: noise table
  logic [9:0]         current3;
  logic signed [10:0] change3;
  logic [6:0]         weight3;
  logic               clk_stage3;

  tnr_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    current3 <= current2;
    change3  <= change2;
    weight3  <= cfg_noise[7*index2 +: 7];
    tag[3]   <= tag[2];
  end

  // Stage 4: weighted change, ((64 - k) C + k R + 32) >> 6 = C + ((k (R - C) + 32) >>> 6)
  logic [9:0] current4;
  logic [9:0] change4;
  logic       clk_stage4;

  tnr_clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_stage4)
  );

  always_ff @(posedge clk_stage4) begin
    current4 <= current3;
    change4  <= 10'(($signed({1'b0, weight3}) * change3 + 19'sd32) >>> 6);
    tag[4]   <= tag[3];
  end

  // Stage 5: result into the queue
  // The result always lies in 0 to 1023, so a 10-bit sum is exact.
  logic [9:0] result5;

  assign result5 = current4 + change4;

  // ===========================================================================
  // Output queue and port registers
  // ===========================================================================

  logic [13:0] queue [QUEUE];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_fill;
  logic        queue_take;
  logic        pixel_accept;
  logic        pixel_end;
  logic        pixel_finished;
  logic        out_valid_q;

  assign queue_take   = queue_fill != '0 && (!out_valid_q || pix_out_tready);
  assign pixel_accept = out_valid_q && pix_out_tready;

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    logic        entry_write;
    logic        clk_queue;
    logic [13:0] value;

    assign entry_write = valid[4] && queue_write == 3'(entry);

    tnr_clock_gate u_gate_queue (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (clk_queue)
    );

    always_ff @(posedge clk_queue) begin
      value <= {tag[4], result5};
    end

    assign queue[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      queue_write    <= '0;
      queue_read     <= '0;
      queue_fill     <= '0;
      outstanding    <= '0;
      out_valid_q    <= 1'b0;
      pixel_finished <= 1'b0;
    end else begin
      if (valid[4]) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_take) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_fill  <= queue_fill + 4'(valid[4]) - 4'(queue_take);
      outstanding <= outstanding + 4'(advance) - 4'(pixel_accept);
      if (queue_take) begin
        out_valid_q <= 1'b1;
      end else if (pix_out_tready) begin
        out_valid_q <= 1'b0;
      end
      if (pixel_accept && pixel_end) begin
        pixel_finished <= 1'b1;
      end
    end
  end

  // Gated with the synchronized reset, which clears the register one edge
  // later: no pixel is offered in the first reset cycle.
  assign pix_out_tvalid = out_valid_q && !rst;

  logic clk_pixel_data;

  tnr_clock_gate u_gate_pixel_data (
    .clk         (clk),
    .enable      (queue_take),
    .test_enable (scan_en),
    .gated_clk   (clk_pixel_data)
  );

  always_ff @(posedge clk_pixel_data) begin
    pix_out_tdata <= {6'd0, queue[queue_read][9:0]};
    pixel_end     <= queue[queue_read][13];
  end

  // Sideband outputs are known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      pix_out_tlast <= 1'b0;
      pix_out_tuser <= '0;
    end else if (queue_take) begin
      pix_out_tlast <= queue[queue_read][10];
      pix_out_tuser <= queue[queue_read][12:11];
    end
  end

  // ===========================================================================
  // Stripe end
  // ===========================================================================

  logic done_reported;

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      stripe_done   <= 1'b0;
      done_reported <= 1'b0;
    end else begin
      stripe_done   <= pixel_finished && motion_finished && !done_reported;
      done_reported <= done_reported || (pixel_finished && motion_finished);
    end
  end

endmodule

`default_nettype wire
