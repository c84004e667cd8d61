// ============================================================================
// tnr_coord.sv  Coordinate generator and pixel input sequencing
// ============================================================================
`default_nettype none

module tnr_coord (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         test_mode,

  input  wire  [15:0] pix_in_tdata,
  input  wire         pix_in_tvalid,
  input  wire         pix_in_tlast,
  input  wire  [1:0]  pix_in_tuser,
  output logic        pix_in_tready,

  input  wire         cfg_enable,
  input  wire  [5:0]  cfg_stripes,
  input  wire  [11:0] cfg_height,
  input  wire  [11:0] cfg_cx,
  input  wire  [11:0] cfg_cy,
  input  wire  [15:0] cfg_focal,
  input  wire  [15:0] cfg_roll,
  input  wire  [15:0] cfg_frame_time,
  input  wire  [15:0] cfg_line_time,
  input  wire  [2:0]  cfg_blend_shift,

  input  wire         mesh_cmd_valid,
  input  wire         mesh_cmd_load,
  input  wire  [1:0]  mesh_cmd_halves,
  input  wire  [7:0]  mesh_cmd_entry,
  input  wire  [63:0] mesh_cmd_data,
  output logic        mesh_cmd_done,
  output logic        mesh_cmd_error,

  output logic [15:0] cur_start,
  output logic [15:0] cur_line,
  output logic [15:0] ref_start,
  output logic [15:0] ref_line,
  output logic        stripe_start,
  output logic        frame_end,
  output logic [15:0] cover_time,
  input  wire         covered,
  output logic        rot_req,
  output logic [11:0] rot_row,
  input  wire         rot_valid,
  input  wire  [15:0] rot_x,
  input  wire  [15:0] rot_y,
  input  wire  [15:0] rot_z,

  output logic        c0_valid,
  output logic [31:0] c0_u,
  output logic [31:0] c0_v,
  output logic [6:0]  c0_x,
  output logic [11:0] c0_y,
  output logic [9:0]  c0_cur,
  output logic [5:0]  stripe_index,
  output logic        stripe_first_of_frame,
  input  wire  [12:0] band_rows,
  input  wire  [12:0] pair_row_limit,
  input  wire         stripe_done,
  output logic [2:0]  blend_shift,

  output logic        status_busy,
  output logic        status_active,
  output logic [1:0]  status_loaded,
  output logic        status_resync,
  output logic [5:0]  status_stripe,
  output logic        err_pix_sideband
);

  // --------------------------------------------------------------------------
  // Sequencing state
  // --------------------------------------------------------------------------
  logic        running;
  logic        resync;
  logic [6:0]  x;
  logic [11:0] y;
  logic [5:0]  stripe;
  logic [6:0]  x_next;
  logic [11:0] y_next;
  logic [5:0]  stripe_next;
  logic        previous_done;
  logic        last_in_flight;
  logic        active;
  logic [1:0]  loaded;
  logic        in_ready_q;
  logic        take;
  logic        drop;
  logic        row_first;
  logic        stripe_last_pixel;
  logic        frame_last_stripe;
  logic        start_go;
  logic        offered;
  logic        cover_ok;
  logic        frame_over;
  logic        in_valid;
  logic [9:0]  in_cur;
  logic [6:0]  in_x;
  logic [11:0] in_y;
  logic        in_first;
  logic        in_middle;

  assign take              = pix_in_tvalid && in_ready_q && !resync;
  assign drop              = pix_in_tvalid && in_ready_q && resync;
  assign row_first         = (x == 7'd0);
  assign stripe_last_pixel = (x == 7'd127) && (y == cfg_height - 12'd1);
  assign frame_last_stripe = (stripe == cfg_stripes - 6'd1);
  assign frame_over        = stripe_done && !previous_done && last_in_flight;

  assign status_resync = resync;
  assign status_stripe = stripe;
  assign status_active = active;
  assign status_loaded = loaded;

  // A stripe starts once its first pixel is offered and every interlock
  // holds. The offer is taken from a register to keep the wide stripe start
  // fanout off the input port, so a start follows the offer by one cycle.
  assign start_go = offered && !running && !resync && cfg_enable &&
                    previous_done && loaded[!active] &&
                    (stripe != 6'd0 || cover_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      running        <= 1'b0;
      resync         <= 1'b1;
      y_next         <= 12'd1;
      stripe_next    <= 6'd1;
      previous_done  <= 1'b1;
      last_in_flight <= 1'b0;
      status_busy    <= 1'b0;
      frame_end      <= 1'b0;
      offered        <= 1'b0;
    end else begin
      frame_end <= 1'b0;
      offered   <= pix_in_tvalid && !in_ready_q;

      // Resynchronization after reset
      if (resync && cfg_enable && pix_in_tvalid && !in_ready_q && pix_in_tuser[1])
        resync <= 1'b0;

      // Stripe start
      if (start_go) begin
        running        <= 1'b1;
        previous_done  <= 1'b0;
        last_in_flight <= frame_last_stripe;
        if (stripe == 6'd0) status_busy <= 1'b1;
      end

      // Last pixel of the stripe
      if (take && stripe_last_pixel) running <= 1'b0;

      // Next counter values
      y_next      <= y + 12'd1;
      stripe_next <= frame_last_stripe ? 6'd0 : stripe + 6'd1;

      // Stripe and frame end
      if (stripe_done && !previous_done) previous_done <= 1'b1;

      if (frame_over) begin
        frame_end   <= 1'b1;
        status_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // The next values are held in their own registers. Otherwise synthesis
  // folds the take into the incrementer carry chain, which puts the late
  // input valid at the start of a long ripple path.
  logic clk_column;
  logic clk_row;
  logic clk_stripe;

  tnr_clock_gate u_gate_column (
    .clk         (clk),
    .enable      (take || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_column)
  );

  tnr_clock_gate u_gate_row (
    .clk         (clk),
    .enable      ((take && x == 7'd127) || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_row)
  );

  tnr_clock_gate u_gate_stripe (
    .clk         (clk),
    .enable      ((take && stripe_last_pixel) || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_stripe)
  );

  always_ff @(posedge clk_column) begin
    if (rst) begin
      x      <= 7'd0;
      x_next <= 7'd1;
    end else begin
      x      <= x_next;
      x_next <= x + 7'd2;
    end
  end

  always_ff @(posedge clk_row) begin
    if (rst)                    y <= 12'd0;
    else if (stripe_last_pixel) y <= 12'd0;
    else                        y <= y_next;
  end

  always_ff @(posedge clk_stripe) begin
    if (rst) stripe <= 6'd0;
    else     stripe <= stripe_next;
  end

  // --------------------------------------------------------------------------
  // Stripe start outputs and staged frame registers
  // --------------------------------------------------------------------------
  logic clk_stripe_index;
  logic clk_frame;

  always_ff @(posedge clk) begin
    if (rst) stripe_start <= 1'b0;
    else     stripe_start <= start_go;
  end

  tnr_clock_gate u_gate_stripe_index (
    .clk         (clk),
    .enable      (start_go || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_stripe_index)
  );

  tnr_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      ((start_go && stripe == 6'd0) || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_frame)
  );

  always_ff @(posedge clk_stripe_index) begin
    if (rst) begin
      stripe_index          <= 6'd0;
      stripe_first_of_frame <= 1'b0;
    end else begin
      stripe_index          <= stripe;
      stripe_first_of_frame <= (stripe == 6'd0);
    end
  end

  always_ff @(posedge clk_frame) begin
    if (rst) begin
      cur_start   <= 16'd0;
      cur_line    <= 16'd0;
      ref_start   <= 16'd0;
      ref_line    <= 16'd0;
      blend_shift <= 3'd0;
    end else begin
      ref_start   <= cur_start;
      ref_line    <= cur_line;
      cur_start   <= cfg_frame_time;
      cur_line    <= cfg_line_time;
      blend_shift <= cfg_blend_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Sideband check
  // --------------------------------------------------------------------------
  logic expect_stripe;
  logic expect_frame;
  logic expect_last;

  assign expect_stripe = (x == 7'd0) && (y == 12'd0);
  assign expect_frame  = expect_stripe && (stripe == 6'd0);
  assign expect_last   = (x == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) err_pix_sideband <= 1'b0;
    else     err_pix_sideband <= take && ((pix_in_tuser[0] != expect_stripe) ||
                                          (pix_in_tuser[1] != expect_frame) ||
                                          (pix_in_tlast != expect_last));
  end

  // --------------------------------------------------------------------------
  // Cover time
  // --------------------------------------------------------------------------
  // t_cur(HEIGHT - 1) is formed by shift and add, one bit of HEIGHT - 1 a
  // cycle, with the frame time preloaded above the eight dropped bits. Any
  // change of the registers restarts it, and the coverage test is held off
  // from the change until the gyro answer to the new time is registered.
  localparam logic [3:0] COVER_STEPS = 4'd12;

  logic [15:0] cover_frame;
  logic [15:0] cover_line;
  logic [11:0] cover_height;
  logic        cover_changed;
  logic        cover_restart;
  logic [3:0]  cover_step;
  logic        cover_finish;
  logic [23:0] cover_sum;
  logic [23:0] cover_addend;
  logic [11:0] cover_rows;
  logic [2:0]  cover_hold;

  assign cover_changed = cfg_frame_time != cover_frame ||
                         cfg_line_time != cover_line ||
                         cfg_height != cover_height;

  always_ff @(posedge clk) begin
    cover_frame  <= cfg_frame_time;
    cover_line   <= cfg_line_time;
    cover_height <= cfg_height;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cover_restart <= 1'b1;
      cover_step    <= 4'd0;
      cover_finish  <= 1'b0;
    end else begin
      cover_restart <= cover_changed;
      cover_finish  <= !cover_restart && (cover_step == 4'd1);
      if (cover_restart)
        cover_step <= COVER_STEPS;
      else if (cover_step != 4'd0)
        cover_step <= cover_step - 4'd1;
    end
  end

  logic clk_cover_shift;
  logic clk_cover_sum;
  logic clk_cover_time;

  tnr_clock_gate u_gate_cover_shift (
    .clk         (clk),
    .enable      (cover_restart || cover_step != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (clk_cover_shift)
  );

  tnr_clock_gate u_gate_cover_sum (
    .clk         (clk),
    .enable      (cover_restart || (cover_step != 4'd0 && cover_rows[0])),
    .test_enable (scan_en),
    .gated_clk   (clk_cover_sum)
  );

  tnr_clock_gate u_gate_cover_time (
    .clk         (clk),
    .enable      (cover_finish),
    .test_enable (scan_en),
    .gated_clk   (clk_cover_time)
  );

  always_ff @(posedge clk_cover_shift) begin
    if (cover_restart) begin
      cover_addend <= {8'd0, cover_line};
      cover_rows   <= cover_height - 12'd1;
    end else begin
      cover_addend <= {cover_addend[22:0], 1'b0};
      cover_rows   <= {1'b0, cover_rows[11:1]};
    end
  end

  always_ff @(posedge clk_cover_sum) begin
    if (cover_restart) cover_sum <= {cover_frame, 8'd0};
    else               cover_sum <= cover_sum + cover_addend;
  end

  always_ff @(posedge clk_cover_time) begin
    cover_time <= cover_sum[23:8];
  end

  always_ff @(posedge clk) begin
    if (rst)
      cover_hold <= 3'd5;
    else if (frame_over || cover_changed || cover_restart ||
             cover_step != 4'd0 || cover_finish)
      cover_hold <= 3'd5;
    else if (cover_hold != 3'd0)
      cover_hold <= cover_hold - 3'd1;
  end

  // A change of the times or the height holds the start off in the cycle in
  // which it shows, before the hold count has seen it: covered still answers
  // for the old times then.
  assign cover_ok = covered && (cover_hold == 3'd0) && !cover_changed;

  // --------------------------------------------------------------------------
  // Mesh halves and commands
  // --------------------------------------------------------------------------
  // Every command is judged against the halves as they stand before a swap
  // in the same cycle. A write waits while the row set-up reads.
  logic        mesh_ce;
  logic        mesh_we;
  logic [7:0]  mesh_addr;
  logic [63:0] mesh_rdata;
  logic        setup_read;
  logic [7:0]  setup_addr;
  logic        command_go;
  logic        load_refused;
  logic        write_refused;
  logic        command_refused;
  logic        write_go;
  logic [1:0]  active_mask;

  assign active_mask     = active ? 2'b10 : 2'b01;
  assign load_refused    = |(mesh_cmd_halves & (active_mask | loaded));
  assign write_refused   = (mesh_cmd_entry[7] == active) || loaded[mesh_cmd_entry[7]];
  assign command_refused = mesh_cmd_load ? load_refused : write_refused;
  assign command_go      = mesh_cmd_valid && !mesh_cmd_done &&
                           (mesh_cmd_load || write_refused || !setup_read);
  assign write_go        = command_go && !mesh_cmd_load && !write_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      active         <= 1'b1;
      loaded         <= 2'b00;
      mesh_cmd_done  <= 1'b0;
      mesh_cmd_error <= 1'b0;
    end else begin
      mesh_cmd_done  <= command_go;
      mesh_cmd_error <= command_go && command_refused;
      if (command_go && mesh_cmd_load && !load_refused)
        loaded <= loaded | mesh_cmd_halves;
      if (start_go) begin
        active          <= !active;
        loaded[!active] <= 1'b0;
      end
    end
  end

  assign mesh_ce   = setup_read || write_go;
  assign mesh_we   = !setup_read;
  assign mesh_addr = setup_read ? setup_addr : mesh_cmd_entry;

  tnr_sram_256x64 u_mesh (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (mesh_ce),
    .we        (mesh_we),
    .addr      (mesh_addr),
    .wdata     (mesh_cmd_data),
    .rdata     (mesh_rdata)
  );

  // --------------------------------------------------------------------------
  // Row set-up
  // --------------------------------------------------------------------------
  // The work registers hold the set-up of the next row to start. They are
  // copied into the accumulators at that row's first pixel, which frees
  // them for the following row.
  logic        setup_go;
  logic        setup_busy;
  logic        setup_done;
  logic [12:0] setup_row;
  logic        work_valid;
  logic [31:0] work_u0;
  logic [31:0] work_v0;
  logic [31:0] work_du0;
  logic [31:0] work_du1;
  logic [31:0] work_dv0;
  logic [31:0] work_dv1;

  assign setup_go = running && !setup_busy && !work_valid &&
                    (setup_row < {1'b0, cfg_height});

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_row  <= 13'd0;
      work_valid <= 1'b0;
    end else if (start_go) begin
      setup_row  <= 13'd0;
      work_valid <= 1'b0;
    end else begin
      if (setup_go) setup_row <= setup_row + 13'd1;
      if (setup_done)                   work_valid <= 1'b1;
      else if (in_valid && in_first)    work_valid <= 1'b0;
    end
  end

  tnr_coord_setup u_setup (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (setup_go),
    .row          (setup_row[11:0]),
    .half         (active),
    .stripe_index (stripe_index),
    .cfg_focal    (cfg_focal),
    .cfg_roll     (cfg_roll),
    .cfg_cx       (cfg_cx),
    .cfg_cy       (cfg_cy),
    .mesh_read    (setup_read),
    .mesh_addr    (setup_addr),
    .mesh_rdata   (mesh_rdata),
    .rot_req      (rot_req),
    .rot_row      (rot_row),
    .rot_valid    (rot_valid),
    .rot_x        (rot_x),
    .rot_y        (rot_y),
    .rot_z        (rot_z),
    .busy         (setup_busy),
    .done         (setup_done),
    .row_u0       (work_u0),
    .row_v0       (work_v0),
    .row_du0      (work_du0),
    .row_du1      (work_du1),
    .row_dv0      (work_dv0),
    .row_dv1      (work_dv1)
  );

  // --------------------------------------------------------------------------
  // Row start conditions
  // --------------------------------------------------------------------------
  // The flags are evaluated one cycle early for the next row to start. The
  // band row count and the pair limit only grow within a stripe, so a flag
  // that is one cycle old is never too optimistic.
  logic [12:0] target_row;
  logic [12:0] band_need;
  logic        row_ok;

  assign target_row = {1'b0, y} + (row_first ? 13'd0 : 13'd1);
  assign band_need  = (target_row + 13'd7 < {1'b0, cfg_height}) ? target_row + 13'd7
                                                                : {1'b0, cfg_height};

  always_ff @(posedge clk) begin
    if (rst) row_ok <= 1'b0;
    else     row_ok <= running && work_valid && !setup_done &&
                       (band_rows >= band_need) && (target_row < pair_row_limit);
  end

  // --------------------------------------------------------------------------
  // Input ready
  // --------------------------------------------------------------------------
  // While resynchronizing, a pixel is taken only after it has been seen
  // offered without the frame bit. The valid rule keeps it on the port, so
  // the frame start pixel is never taken by mistake.
  logic ready_next;

  always_comb begin
    if (resync)
      ready_next = cfg_enable && pix_in_tvalid && !pix_in_tuser[1] && !drop;
    else if (!running || !cfg_enable)
      ready_next = 1'b0;
    else if (take && stripe_last_pixel)
      ready_next = 1'b0;
    else if (take)
      ready_next = (x != 7'd127) || row_ok;
    else
      ready_next = !row_first || row_ok;
  end

  always_ff @(posedge clk) begin
    if (rst) in_ready_q <= 1'b0;
    else     in_ready_q <= ready_next;
  end

  // The synchronized reset clears the register one edge after it rises, so
  // the port is gated with it: no pixel is taken in the first reset cycle.
  assign pix_in_tready = in_ready_q && !rst;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // A taken pixel waits here for one cycle, so that the input port only
  // drives the counters and this register. The column decodes are made
  // here too, so the C0 selects come straight from flops.
  always_ff @(posedge clk) begin
    if (rst) in_valid <= 1'b0;
    else     in_valid <= take;
  end

  logic clk_input;

  tnr_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  always_ff @(posedge clk_input) begin
    in_cur    <= pix_in_tdata[9:0];
    in_x      <= x;
    in_y      <= y;
    in_first  <= row_first;
    in_middle <= (x == 7'd64);
  end

  // --------------------------------------------------------------------------
  // C0 accumulators
  // --------------------------------------------------------------------------
  logic [31:0] step_u;
  logic [31:0] step_v;
  logic [31:0] second_du;
  logic [31:0] second_dv;

  always_ff @(posedge clk) begin
    if (rst) c0_valid <= 1'b0;
    else     c0_valid <= in_valid;
  end

  logic        clk_c0;
  logic        clk_step;
  logic        clk_second;

  tnr_clock_gate u_gate_c0 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_c0)
  );

  tnr_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (in_valid && (in_first || in_middle)),
    .test_enable (scan_en),
    .gated_clk   (clk_step)
  );

  tnr_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (in_valid && in_first),
    .test_enable (scan_en),
    .gated_clk   (clk_second)
  );

  always_ff @(posedge clk_c0) begin
    c0_u   <= in_first ? work_u0 : c0_u + step_u;
    c0_v   <= in_first ? work_v0 : c0_v + step_v;
    c0_x   <= in_x;
    c0_y   <= in_y;
    c0_cur <= in_cur;
  end

  // The middle column switches to the second half's step
  always_ff @(posedge clk_step) begin
    if (in_first) begin
      step_u <= work_du0;
      step_v <= work_dv0;
    end else begin
      step_u <= second_du;
      step_v <= second_dv;
    end
  end

  always_ff @(posedge clk_second) begin
    second_du <= work_du1;
    second_dv <= work_dv1;
  end

endmodule

`default_nettype wire
