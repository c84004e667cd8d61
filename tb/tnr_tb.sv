// ===========================================================================
// tnr_tb.sv  Copper-TNR top-level self-checking testbench
// ===========================================================================

`timescale 1ns/1ps

module tnr_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int PIXEL_LINES  = 36864;
  localparam int REF_LINES    = 36864;
  localparam int RECORD_WORDS = 16384;
  localparam int MESH_WORDS   = 1024;
  localparam int GYRO_WORDS   = 1024;
  localparam int CASE_WORDS   = 512;
  localparam int MAX_STRIPES  = 128;
  localparam int DMA_LATENCY  = 256;
  localparam int QUEUE_DEPTH  = 64;
  localparam int STALE_DELAY  = 6000;
  localparam int GYRO_NEVER   = 1 << 30;
  localparam int STALL_LIMIT  = 40000;
  localparam int APB_WAIT_MAX = 400;
  localparam int APB_RECOVERY = 8;

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] MESH_LOADED = 12'h00C;
  localparam logic [11:0] ERRORS      = 12'h010;
  localparam logic [11:0] IMG_SIZE    = 12'h014;
  localparam logic [11:0] CENTER      = 12'h018;
  localparam logic [11:0] GAIN        = 12'h01C;
  localparam logic [11:0] GYRO_CFG    = 12'h020;
  localparam logic [11:0] FRAME_TIME  = 12'h024;
  localparam logic [11:0] LINE_TIME   = 12'h028;
  localparam logic [11:0] BLEND_CFG   = 12'h02C;
  localparam logic [11:0] NOISE       = 12'h100;
  localparam logic [11:0] MESH        = 12'h800;

  localparam logic [31:0] ID_VALUE    = 32'h544E5201;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real  clk_period = 0.909;
  logic clk        = 1'b0;
  logic pclk       = 1'b0;
  int   cycle      = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // APB clock at 5 ns, started off a clk edge so the phase keeps drifting
  localparam real PCLK_PERIOD = 5.0;

  initial begin
    #1.37;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // A direct cast of $realtime gives whole time units in this simulator,
  // so it is read into a real first.
  function automatic longint time_ps();
    real now = $realtime;
    return longint'(now * 1000.0 + 0.5);
  endfunction

  // ===========================================================================
  // Block under test
  // ===========================================================================

  logic        rst_n         = 1'b0;
  logic        presetn       = 1'b0;

  logic [15:0] pix_in_tdata  = '0;
  logic        pix_in_tvalid = 1'b0;
  logic        pix_in_tlast  = 1'b0;
  logic [1:0]  pix_in_tuser  = '0;
  wire         pix_in_tready;

  wire  [15:0] pix_out_tdata;
  wire         pix_out_tvalid;
  wire         pix_out_tlast;
  wire  [1:0]  pix_out_tuser;
  logic        pix_out_tready = 1'b0;

  wire  [31:0] mv_data;
  wire         mv_valid;
  logic        mv_ready      = 1'b0;

  logic [63:0] ref_tdata     = '0;
  logic        ref_tvalid    = 1'b0;
  logic        ref_tlast     = 1'b0;
  logic        ref_tuser     = 1'b0;
  wire         ref_tready;

  wire  [31:0] fetch_data;
  wire         fetch_valid;
  logic        fetch_ready   = 1'b0;

  logic [63:0] gyro_data     = '0;
  logic        gyro_valid    = 1'b0;
  wire         gyro_ready;

  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [11:0] apb_paddr     = '0;
  logic [31:0] apb_pwdata    = '0;
  logic [3:0]  apb_pstrb     = '0;
  logic [2:0]  apb_pprot     = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  wire  [11:0] scan_out;

  tnr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .pix_in_tdata   (pix_in_tdata),
    .pix_in_tvalid  (pix_in_tvalid),
    .pix_in_tlast   (pix_in_tlast),
    .pix_in_tuser   (pix_in_tuser),
    .pix_in_tready  (pix_in_tready),
    .pix_out_tdata  (pix_out_tdata),
    .pix_out_tvalid (pix_out_tvalid),
    .pix_out_tlast  (pix_out_tlast),
    .pix_out_tuser  (pix_out_tuser),
    .pix_out_tready (pix_out_tready),
    .mv_data        (mv_data),
    .mv_valid       (mv_valid),
    .mv_ready       (mv_ready),
    .ref_tdata      (ref_tdata),
    .ref_tvalid     (ref_tvalid),
    .ref_tlast      (ref_tlast),
    .ref_tuser      (ref_tuser),
    .ref_tready     (ref_tready),
    .fetch_data     (fetch_data),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .gyro_data      (gyro_data),
    .gyro_valid     (gyro_valid),
    .gyro_ready     (gyro_ready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Errors and run end
  // ===========================================================================

  string test_name = "workload";
  bit    trace     = 1'b0;
  int    errors    = 0;
  int    check_errors [6];

  task automatic fail(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 12)
      finish_run();
  endtask

  // Text of a condition, without the padding that a ?: of literals gets
  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic int total_errors();
    int sum = errors;
    foreach (check_errors[i])
      sum += check_errors[i];
    return sum;
  endfunction

  // ===========================================================================
  // Reset tracking
  // ===========================================================================

  // Bit 1 of the samples is the second stage of a two-flop synchronizer, so
  // a domain is in reset while it is low, from the second edge that samples
  // the reset low to the second that samples it high. Outputs are judged in
  // every such cycle. The sources and sinks restart once four edges have
  // sampled the reset low.
  logic [3:0] core_reset_samples = 4'b1111;
  logic [3:0] apb_reset_samples  = 4'b1111;
  logic       core_started       = 1'b0;
  logic       apb_started        = 1'b0;
  int         reset_target       = 0;
  int         gen                = 0;
  int         core_resets        = 0;

  always @(posedge clk) begin
    core_reset_samples <= {core_reset_samples[2:0], rst_n};
    if (core_reset_samples == 4'b0000)
      core_started <= 1'b1;
  end

  always @(posedge pclk) begin
    apb_reset_samples <= {apb_reset_samples[2:0], presetn};
    if (apb_reset_samples == 4'b0000)
      apb_started <= 1'b1;
  end

  wire core_reset_settled = core_reset_samples == 4'b0000;
  wire core_reset_window  = core_reset_samples != 4'b1111 || !rst_n;
  wire core_checks_on     = core_started;
  wire core_in_reset      = !core_reset_samples[1];
  wire core_reset_begins  = core_reset_samples[1:0] == 2'b10;
  wire apb_in_reset       = !apb_reset_samples[1];
  wire apb_reset_begins   = apb_reset_samples[1:0] == 2'b10;

  always @(posedge pclk) begin
    if (apb_in_reset && apb_pready)
      fail("apb_pready high while the APB side is in reset");
    if (apb_started && presetn && $isunknown({apb_pready, apb_pready ? apb_pslverr : 1'b0}))
      fail("apb_pready or apb_pslverr unknown");
  end

  // Response outputs rest at zero
  always @(negedge pclk)
    if ((apb_started || apb_in_reset) && !apb_pready && (apb_pslverr !== 1'b0 || apb_prdata !== 32'd0))
      fail($sformatf("apb_pslverr %b and apb_prdata %h while apb_pready is low", apb_pslverr, apb_prdata));

  // ===========================================================================
  // Stream protocol checks
  // ===========================================================================

  tnr_tb_stream_check #(.NAME("pix_in"), .WIDTH(19), .BLOCK_SENDS(1'b0)) u_check_pix_in (
    .clk (clk), .checks_on (core_checks_on), .reset_window (core_reset_window),
    .in_reset (core_in_reset), .valid (pix_in_tvalid), .ready (pix_in_tready),
    .data ({pix_in_tlast, pix_in_tuser, pix_in_tdata}), .cycle (cycle), .errors (check_errors[0]));

  tnr_tb_stream_check #(.NAME("pix_out"), .WIDTH(19), .BLOCK_SENDS(1'b1)) u_check_pix_out (
    .clk (clk), .checks_on (core_checks_on), .reset_window (core_reset_window),
    .in_reset (core_in_reset), .valid (pix_out_tvalid), .ready (pix_out_tready),
    .data ({pix_out_tlast, pix_out_tuser, pix_out_tdata}), .cycle (cycle), .errors (check_errors[1]));

  tnr_tb_stream_check #(.NAME("mv"), .WIDTH(32), .BLOCK_SENDS(1'b1)) u_check_mv (
    .clk (clk), .checks_on (core_checks_on), .reset_window (core_reset_window),
    .in_reset (core_in_reset), .valid (mv_valid), .ready (mv_ready),
    .data (mv_data), .cycle (cycle), .errors (check_errors[2]));

  tnr_tb_stream_check #(.NAME("ref"), .WIDTH(66), .BLOCK_SENDS(1'b0)) u_check_ref (
    .clk (clk), .checks_on (core_checks_on), .reset_window (core_reset_window),
    .in_reset (core_in_reset), .valid (ref_tvalid), .ready (ref_tready),
    .data ({ref_tuser, ref_tlast, ref_tdata}), .cycle (cycle), .errors (check_errors[3]));

  tnr_tb_stream_check #(.NAME("fetch"), .WIDTH(32), .BLOCK_SENDS(1'b1)) u_check_fetch (
    .clk (clk), .checks_on (core_checks_on), .reset_window (core_reset_window),
    .in_reset (core_in_reset), .valid (fetch_valid), .ready (fetch_ready),
    .data (fetch_data), .cycle (cycle), .errors (check_errors[4]));

  tnr_tb_stream_check #(.NAME("gyro"), .WIDTH(64), .BLOCK_SENDS(1'b0)) u_check_gyro (
    .clk (clk), .checks_on (core_checks_on), .reset_window (core_reset_window),
    .in_reset (core_in_reset), .valid (gyro_valid), .ready (gyro_ready),
    .data (gyro_data), .cycle (cycle), .errors (check_errors[5]));

  // ===========================================================================
  // Case data
  // ===========================================================================

  logic [31:0]  case_word   [CASE_WORDS];
  logic [191:0] cur_mem     [PIXEL_LINES];
  logic [191:0] out_mem     [PIXEL_LINES];
  logic [191:0] ref_mem     [REF_LINES];
  logic [31:0]  mv_mem      [RECORD_WORDS];
  logic [63:0]  mesh_mem    [MESH_WORDS];
  logic [95:0]  gyro_mem    [GYRO_WORDS];

  string case_root   = "tests/cases";
  int    cycle_limit = 400000;

  int stripes, height, width, frames, segments;
  int frame_pixels, stripe_pixels, stripe_records, frame_records, mesh_nodes;
  int seg_first_frame [8];
  int seg_frames      [8];
  int seg_gyro_first  [8];
  int seg_gyro_count  [8];

  task automatic load_case();
    string dir = {case_root, "/", test_name, "/"};

    $readmemh({dir, "case.hex"}, case_word);
    $readmemh({dir, "cur.hex"},  cur_mem);
    $readmemh({dir, "out.hex"},  out_mem);
    $readmemh({dir, "ref.hex"},  ref_mem);
    $readmemh({dir, "mv.hex"},   mv_mem);
    $readmemh({dir, "mesh.hex"}, mesh_mem);
    $readmemh({dir, "gyro.hex"}, gyro_mem);

    stripes        = case_word[0];
    height         = case_word[1];
    frames         = case_word[2];
    segments       = case_word[3];
    width          = 128 * stripes;
    frame_pixels   = width * height;
    stripe_pixels  = 128 * height;
    stripe_records = 2 * height;
    frame_records  = stripe_records * stripes;
    mesh_nodes     = 3 * ((height - 1) / 64 + 2);
    for (int s = 0; s < 8; s++) begin
      seg_first_frame[s] = case_word[16 + 4 * s];
      seg_frames[s]      = case_word[17 + 4 * s];
      seg_gyro_first[s]  = case_word[18 + 4 * s];
      seg_gyro_count[s]  = case_word[19 + 4 * s];
    end

    if (stripes < 2 || height < 16 || frames < 1 || segments < 1 || frames * frame_pixels > 16 * PIXEL_LINES) begin
      $display("ERROR: case %s is missing or malformed", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    cycle_limit = 2 * frames * frame_pixels + 400000;
    $display("case %s: %0d x %0d pixels, %0d frames in %0d segments", test_name, width, height, frames, segments);
  endtask

  function automatic logic [9:0] cur_pixel(input int index);
    return cur_mem[index >> 4][12 * (index & 15) +: 10];
  endfunction

  function automatic logic [9:0] out_pixel(input int index);
    return out_mem[index >> 4][12 * (index & 15) +: 10];
  endfunction

  function automatic logic [31:0] frame_word(input int frame, input int field);
    return case_word[64 + 4 * frame + field];
  endfunction

  // Sideband {tlast, tuser[1:0]} of a pixel from its position
  function automatic logic [2:0] sideband(input int index);
    int in_frame  = index % frame_pixels;
    int in_stripe = in_frame % stripe_pixels;
    return {(in_stripe % 128) == 127, in_frame == 0, in_stripe == 0};
  endfunction

  // Reference pixel of a frame, from its own file or the output of a frame
  function automatic logic [9:0] ref_pixel(input int frame, input int column, input int row);
    logic [31:0] source;
    int          index;

    if (frame >= frames || column >= width || row >= height)
      return 10'd0;
    source = frame_word(frame, 3);
    if (source[31]) begin
      index = (int'(source[15:0]) * height + row) * width + column;
      return ref_mem[index >> 4][12 * (index & 15) +: 10];
    end
    index = int'(source) * frame_pixels + (column / 128) * stripe_pixels + row * 128 + column % 128;
    return out_pixel(index);
  endfunction

  function automatic int window_start(input int stripe);
    int start = 128 * stripe - 32;
    if (start < 0)
      start = 0;
    if (start > width - 192)
      start = width - 192;
    return start;
  endfunction

  // ===========================================================================
  // Stimulus settings
  // ===========================================================================

  int src_gap_pct          = 0;
  int out_stall_pct        = 0;
  int mv_stall_pct         = 0;
  int fetch_stall_pct      = 0;
  int ref_gap_pct          = 0;
  int gyro_gap_pct         = 0;
  bit long_stalls          = 1'b0;
  bit gyro_timed           = 1'b0;
  int dma_bottom_delay     = 0;
  int dma_random_delay_pct = 0;
  int dma_bad_last_row     = -1;
  int sideband_error_at [4] = '{-1, -1, -1, -1};
  int sideband_error_bits [4] = '{0, 0, 0, 0};

  function automatic bit chance(input int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  function automatic int long_stall(input int remaining);
    if (remaining > 0)
      return remaining - 1;
    if (long_stalls && $urandom_range(799) == 0)
      return $urandom_range(400, 40);
    return 0;
  endfunction

  // ===========================================================================
  // Stripe statistics
  // ===========================================================================

  int stripe_offer     [MAX_STRIPES];
  int stripe_in_first  [MAX_STRIPES];
  int stripe_out_last  [MAX_STRIPES];
  int stripe_mv_last   [MAX_STRIPES];
  int stripe_row_start [MAX_STRIPES];
  int stripe_row_worst [MAX_STRIPES];
  int frame_in_first   [64];
  int progress_cycle   = 0;

  initial begin
    foreach (stripe_offer[i]) begin
      stripe_offer[i]     = -1;
      stripe_in_first[i]  = -1;
      stripe_out_last[i]  = -1;
      stripe_mv_last[i]   = -1;
      stripe_row_start[i] = -1;
      stripe_row_worst[i] = 0;
    end
    foreach (frame_in_first[i])
      frame_in_first[i] = -1;
  end

  // ===========================================================================
  // Pixel source
  // ===========================================================================

  int src_pos      = 0;
  int src_end      = 0;
  int src_jump_pos = 0;
  int src_jump_end = 0;
  bit src_jump     = 1'b0;
  int src_accepted = 0;
  int src_discard_end = -1;
  int src_hold_at  = -1;

  // A timed offer drives the held pixel on a clk edge counted from the pclk
  // edge that raises an APB request, so that the pixel and the access reach
  // the core a fixed number of cycles apart. Offsets before the request are
  // needed too, so the edge is predicted from the clk period and checked
  // against the edge actually seen.
  bit         timed_armed     = 1'b0;
  longint     timed_launch_ps = 0;
  int         timed_offset    = 0;
  logic [2:0] timed_flip      = '0;
  int         timed_edge      = -1;
  int         timed_anchor    = -1;
  int         timed_driven    = -1;
  int         timed_taken     = -1;
  longint     edge_ps         = 0;
  longint     period_ps       = 1;

  always @(posedge clk) begin
    automatic longint now_ps    = time_ps();
    automatic bit     timed_now = 1'b0;

    period_ps = now_ps - edge_ps;
    edge_ps   = now_ps;
    if (timed_armed) begin
      if (timed_edge < 0) begin
        timed_edge = cycle + int'((timed_launch_ps - now_ps) / period_ps) + timed_offset;
        if (timed_edge < cycle)
          fail($sformatf("timed offer: offset %0d is already past", timed_offset));
      end
      if (timed_anchor < 0 && now_ps > timed_launch_ps)
        timed_anchor = cycle;
      timed_now = timed_driven < 0 && cycle == timed_edge;
    end

    if (pix_in_tvalid && pix_in_tready) begin
      if (src_pos >= src_discard_end) begin
        if (src_pos % stripe_pixels == 0 && stripe_in_first[src_pos / stripe_pixels] < 0)
          stripe_in_first[src_pos / stripe_pixels] = cycle;
        if (src_pos % frame_pixels == 0 && frame_in_first[src_pos / frame_pixels] < 0)
          frame_in_first[src_pos / frame_pixels] = cycle;
      end
      if (timed_driven >= 0 && timed_taken < 0)
        timed_taken = cycle;
      if (window_open)
        window_in++;
      src_accepted++;
      progress_cycle = cycle;
      src_pos++;
      if (src_pos >= src_end && src_jump) begin
        src_pos  = src_jump_pos;
        src_end  = src_jump_end;
        src_jump = 1'b0;
      end
      pix_in_tvalid <= 1'b0;
    end

    if (!pix_in_tvalid || pix_in_tready) begin
      if (timed_now && src_pos != src_hold_at)
        fail($sformatf("timed offer: the source is at pixel %0d, not held at %0d", src_pos, src_hold_at));
      if (src_pos < src_end && (timed_now || (src_pos != src_hold_at && !chance(src_gap_pct)))) begin
        automatic logic [2:0] bits = sideband(src_pos);
        foreach (sideband_error_at[i])
          if (sideband_error_at[i] == src_pos)
            bits ^= sideband_error_bits[i][2:0];
        if (timed_now) begin
          bits ^= timed_flip;
          timed_driven = cycle;
          src_hold_at  = -1;
        end
        pix_in_tvalid <= 1'b1;
        pix_in_tdata  <= {6'd0, cur_pixel(src_pos)};
        pix_in_tuser  <= bits[1:0];
        pix_in_tlast  <= bits[2];
        if (src_pos % stripe_pixels == 0 && stripe_offer[src_pos / stripe_pixels] < 0)
          stripe_offer[src_pos / stripe_pixels] = cycle;
      end else begin
        pix_in_tvalid <= 1'b0;
      end
    end else if (timed_now) begin
      fail("timed offer: an earlier pixel is still waiting on the port");
    end
  end

  // ===========================================================================
  // Pixel sink
  // ===========================================================================

  int out_pos     = 0;
  int out_end     = 0;
  int out_stall   = 0;
  int out_checked = 0;
  int out_wrong   = 0;

  // Power window over the steady rows of stripe 0
  localparam int WINDOW_MARGIN_ROWS = 64;

  bit  window_open      = 1'b0;
  int  window_from      = -1;
  int  window_to        = -1;
  int  window_out       = 0;
  int  window_in        = 0;
  real window_from_ns   = 0.0;
  real window_to_ns     = 0.0;

  always @(posedge clk) begin
    if (core_reset_settled) begin
      out_pos = seg_first_frame[reset_target] * frame_pixels;
      out_end = out_pos + seg_frames[reset_target] * frame_pixels;
    end

    // Outputs count only once the first core reset has acted.
    if (core_started && pix_out_tvalid && pix_out_tready && !core_reset_settled) begin
      progress_cycle = cycle;
      if (out_pos >= out_end) begin
        fail($sformatf("pix_out: unexpected pixel %h after the last expected one", pix_out_tdata));
      end else begin
        automatic int          in_stripe = out_pos % stripe_pixels;
        automatic int          stripe    = out_pos / stripe_pixels;
        automatic logic [2:0]  bits      = sideband(out_pos);
        automatic logic [15:0] expected  = {6'd0, out_pixel(out_pos)};

        if (pix_out_tdata !== expected || {pix_out_tlast, pix_out_tuser} !== bits) begin
          out_wrong++;
          fail($sformatf("pix_out: frame %0d stripe %0d row %0d column %0d: got %h tuser %b tlast %b, expected %h tuser %b tlast %b",
                         out_pos / frame_pixels, stripe % stripes, in_stripe / 128, in_stripe % 128,
                         pix_out_tdata, pix_out_tuser, pix_out_tlast, expected, bits[1:0], bits[2]));
        end
        out_checked++;
        if (window_open)
          window_out++;
        if (stripe == 0 && height >= 4 * WINDOW_MARGIN_ROWS) begin
          if (in_stripe == WINDOW_MARGIN_ROWS * 128) begin
            window_open    = 1'b1;
            window_from    = cycle;
            window_from_ns = $realtime;
          end else if (in_stripe == (height - WINDOW_MARGIN_ROWS) * 128) begin
            window_open  = 1'b0;
            window_to    = cycle;
            window_to_ns = $realtime;
          end
        end
        stripe_out_last[stripe] = cycle;
        if (in_stripe % 128 == 0) begin
          if (in_stripe / 128 >= 8 && stripe_row_start[stripe] >= 0
              && cycle - stripe_row_start[stripe] > stripe_row_worst[stripe])
            stripe_row_worst[stripe] = cycle - stripe_row_start[stripe];
          stripe_row_start[stripe] = cycle;
        end
        out_pos++;
      end
    end

    out_stall = long_stall(out_stall);
    pix_out_tready <= out_stall == 0 && !chance(out_stall_pct);
  end

  // ===========================================================================
  // Block-motion sink
  // ===========================================================================

  int mv_pos     = 0;
  int mv_end     = 0;
  int mv_stall   = 0;
  int mv_checked = 0;
  bit mv_hold    = 1'b0;

  always @(posedge clk) begin
    if (core_reset_settled) begin
      mv_pos = seg_first_frame[reset_target] * frame_records;
      mv_end = mv_pos + seg_frames[reset_target] * frame_records;
    end

    if (core_started && mv_valid && mv_ready && !core_reset_settled) begin
      progress_cycle = cycle;
      if (mv_pos >= mv_end) begin
        fail($sformatf("mv: unexpected record %h after the last expected one", mv_data));
      end else begin
        automatic int in_stripe = mv_pos % stripe_records;
        if (mv_data !== mv_mem[mv_pos])
          fail($sformatf("mv: frame %0d stripe %0d block row %0d column %0d: got %h, expected %h",
                         mv_pos / frame_records, (mv_pos / stripe_records) % stripes,
                         in_stripe / 16, in_stripe % 16, mv_data, mv_mem[mv_pos]));
        mv_checked++;
        stripe_mv_last[mv_pos / stripe_records] = cycle;
        mv_pos++;
      end
    end

    mv_stall = long_stall(mv_stall);
    mv_ready <= mv_stall == 0 && !mv_hold && !chance(mv_stall_pct);
  end

  // ===========================================================================
  // Reference DMA
  // ===========================================================================

  // The DMA is not reset by rst_n, so words requested before a core reset
  // still arrive after it.
  int q_due   [QUEUE_DEPTH];
  int q_frame [QUEUE_DEPTH];
  int q_row   [QUEUE_DEPTH];
  int q_x     [QUEUE_DEPTH];
  int q_count [QUEUE_DEPTH];
  bit q_bad_last [QUEUE_DEPTH];
  int q_head  = 0;
  int q_tail  = 0;
  int q_size  = 0;
  int q_word  = 0;

  int dma_frame        = 0;
  int dma_stripe       = 0;
  int dma_row          = 0;
  int dma_rows         = 0;
  int dma_markers      = 0;
  int dma_words        = 0;
  bit dma_want_marker  = 1'b1;
  bit dma_marker_back  = 1'b0;
  int dma_marker_cycle = -1;
  int dma_stall        = 0;

  function automatic int dma_rows_queued();
    int count = 0;
    for (int i = 0; i < q_size; i++)
      if (q_count[(q_head + i) % QUEUE_DEPTH] != 0)
        count++;
    return count;
  endfunction

  function automatic int dma_markers_queued();
    int count = 0;
    for (int i = 0; i < q_size; i++)
      if (q_count[(q_head + i) % QUEUE_DEPTH] == 0)
        count++;
    return count;
  endfunction

  // Later requests wait behind these, because the model answers in order
  function automatic void dma_delay_queued(input int cycles);
    for (int i = 0; i < q_size; i++)
      q_due[(q_head + i) % QUEUE_DEPTH] += cycles;
  endfunction

  function automatic logic [63:0] dma_word(input int slot, input int word);
    logic [63:0] data = '0;
    for (int k = 0; k < 6; k++)
      data[10 * k +: 10] = ref_pixel(q_frame[slot], q_x[slot] + 6 * word + k, q_row[slot]);
    return data;
  endfunction

  always @(posedge clk) begin
    automatic bit sent = ref_tvalid && ref_tready;

    // Requests
    if (core_reset_settled) begin
      dma_want_marker  = 1'b1;
      dma_marker_back  = 1'b0;
      dma_marker_cycle = -1;
      dma_frame        = seg_first_frame[reset_target];
      dma_stripe       = 0;
      dma_row          = 0;
    end else if (core_started && fetch_valid && fetch_ready) begin
      automatic int count = fetch_data[7:0];
      automatic int x     = fetch_data[19:8];
      automatic int row   = fetch_data[31:20];
      automatic int extra = 0;

      if (trace)
        $display("fetch cycle %0d: count %0d column %0d row %0d, frame %0d stripe %0d, %0d queued",
                 cycle, count, x, row, dma_frame, dma_stripe, q_size);
      if (count == 0) begin
        if (!dma_want_marker)
          fail($sformatf("fetch: marker request %h not after a core reset", fetch_data));
        dma_want_marker = 1'b0;
        dma_markers++;
      end else begin
        if (count != 32)
          fail($sformatf("fetch: request %h with a count of %0d", fetch_data, count));
        if (dma_want_marker)
          fail($sformatf("fetch: row request %h before the marker request", fetch_data));
        else if (!dma_marker_back)
          fail($sformatf("fetch: row request %h before the marker beat returned", fetch_data));
        if (row != dma_row || x != window_start(dma_stripe))
          fail($sformatf("fetch: request %h for row %0d at column %0d, expected row %0d at column %0d (stripe %0d)",
                         fetch_data, row, x, dma_row, window_start(dma_stripe), dma_stripe));
        if (row >= height - 2)
          extra += dma_bottom_delay;
        if (chance(dma_random_delay_pct))
          extra += $urandom_range(800, 300);
      end

      if (q_size == QUEUE_DEPTH) begin
        fail("fetch: more requests outstanding than the DMA model holds");
      end else begin
        q_due[q_tail]      = cycle + DMA_LATENCY + extra;
        q_frame[q_tail]    = dma_frame;
        q_row[q_tail]      = row;
        q_x[q_tail]        = x;
        q_count[q_tail]    = count;
        q_bad_last[q_tail] = count != 0 && dma_rows == dma_bad_last_row;
        q_tail = (q_tail + 1) % QUEUE_DEPTH;
        q_size++;
      end

      if (count != 0) begin
        dma_rows++;
        dma_row++;
        if (dma_row == height) begin
          dma_row = 0;
          dma_stripe++;
          if (dma_stripe == stripes) begin
            dma_stripe = 0;
            dma_frame++;
          end
        end
      end
    end

    // Returned words
    if (sent) begin
      if (trace && (ref_tuser || ref_tlast))
        $display("ref cycle %0d: %s of a request for row %0d", cycle, ref_tuser ? "marker beat" : "last word",
                 q_row[q_head]);
      dma_words++;
      if (ref_tuser && !core_reset_window && !dma_marker_back) begin
        dma_marker_back  = 1'b1;
        dma_marker_cycle = cycle;
      end
      q_word++;
      if (q_word >= (q_count[q_head] == 0 ? 1 : q_count[q_head])) begin
        q_word = 0;
        q_head = (q_head + 1) % QUEUE_DEPTH;
        q_size--;
      end
    end

    if (!ref_tvalid || sent) begin
      if (q_size > 0 && cycle >= q_due[q_head] && !chance(ref_gap_pct)) begin
        ref_tvalid <= 1'b1;
        if (q_count[q_head] == 0) begin
          ref_tdata <= {$urandom, $urandom};
          ref_tuser <= 1'b1;
          ref_tlast <= 1'b1;
        end else begin
          ref_tdata <= dma_word(q_head, q_word);
          ref_tuser <= 1'b0;
          ref_tlast <= q_bad_last[q_head] ? q_word == 30 : q_word == 31;
        end
      end else begin
        ref_tvalid <= 1'b0;
      end
    end

    dma_stall = long_stall(dma_stall);
    // No request is taken before the first core reset has acted, because
    // the outputs of a netlist start from an arbitrary state.
    fetch_ready <= core_started && dma_stall == 0 && !chance(fetch_stall_pct);
  end

  // ===========================================================================
  // Gyro link partner
  // ===========================================================================

  int gyro_pos       = 0;
  int gyro_end       = 0;
  int gyro_base      = 0;
  int gyro_sent      = 0;
  int gyro_held      = 0;
  int gyro_not_ready = 0;

  // Samples from gyro_stop on are held back. With gyro_reset_offer set, the
  // next one is first offered in the first cycle of a core reset.
  int gyro_stop        = GYRO_NEVER;
  bit gyro_reset_offer = 1'b0;

  always @(posedge clk) begin
    automatic bit sent = gyro_valid && gyro_ready;

    if (sent) begin
      gyro_sent++;
      gyro_pos++;
    end

    if (gyro_reset_offer && core_reset_begins) begin
      gyro_stop        = gyro_pos + 1;
      gyro_reset_offer = 1'b0;
    end

    // A core reset restarts the list of the next segment. Only its first
    // sample goes before GYRO_CFG is written again, because every later one
    // is integrated with the shift in force when it is accepted.
    if (core_reset_settled) begin
      gyro_pos  = seg_gyro_first[reset_target];
      gyro_end  = gyro_pos + 1;
      gyro_base = GYRO_NEVER;
    end

    if (!gyro_valid || sent || core_reset_settled) begin
      if (gyro_pos < gyro_end && gyro_pos < gyro_stop && !chance(gyro_gap_pct)
          && (!gyro_timed || gyro_mem[gyro_pos][95:64] == 0
              || cycle >= gyro_base + int'(gyro_mem[gyro_pos][95:64]))) begin
        gyro_valid <= 1'b1;
        gyro_data  <= gyro_mem[gyro_pos][63:0];
      end else begin
        gyro_valid <= 1'b0;
      end
    end

    if (!core_reset_window) begin
      if (gyro_valid && !gyro_ready)
        gyro_held++;
      if (!gyro_ready)
        gyro_not_ready++;
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  bit apb_locked   = 1'b0;
  int apb_accesses = 0;

  task automatic apb_lock();
    while (apb_locked)
      @(posedge pclk);
    apb_locked = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_locked = 1'b0;
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // One access on a bus already held. The master drops an access that
  // presetn catches, as the SoC side of the bus would.
  task automatic apb_cycle(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           input logic [3:0] strobe, output logic [31:0] rdata, output bit error,
                           output bit done);
    int waits = 0;

    rdata = '0;
    error = 1'b0;
    done  = 1'b0;
    @(posedge pclk);
    if (!presetn)
      return;

    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? wdata : $urandom;
    apb_pstrb   <= write ? strobe : 4'b0000;
    apb_pprot   <= 3'($urandom);
    apb_accesses++;

    @(posedge pclk);
    if (!presetn) begin
      apb_psel <= 1'b0;
      return;
    end
    apb_penable <= 1'b1;

    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
      if (apb_pready)
        break;
      waits++;
      if (waits > APB_WAIT_MAX) begin
        fail($sformatf("apb: access to %h hangs", address));
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        finish_run();
      end
    end

    rdata = apb_prdata;
    error = apb_pslverr;
    done  = 1'b1;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;

    if (trace)
      $display("apb cycle %0d: %s %h data %h strobe %b, PSLVERR %b", cycle, write ? "write" : "read ",
               address, write ? wdata : rdata, strobe, error);
    if ((error || write) && rdata !== 32'd0)
      fail($sformatf("apb: prdata %h is not zero in a %s access to %h", rdata,
                     error ? "failed" : "write", address));
  endtask

  // Accesses that a core reset may cut are not judged
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit error);
    bit done;
    apb_lock();
    apb_cycle(write, address, wdata, strobe, rdata, error, done);
    apb_unlock();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    int          start_gen = gen;
    apb_access(1'b1, address, data, 4'hF, rdata, error);
    if (error && gen == start_gen)
      fail($sformatf("apb: write of %h to %h ended with PSLVERR", data, address));
  endtask

  task automatic reg_write_fails(input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input string what);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b1, address, data, strobe, rdata, error);
    if (!error)
      fail($sformatf("apb: %s (write of %h to %h) did not end with PSLVERR", what, data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int start_gen = gen;
    apb_access(1'b0, address, 32'd0, 4'h0, data, error);
    if (error && gen == start_gen)
      fail($sformatf("apb: read of %h ended with PSLVERR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("apb: read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic reg_read_fails(input logic [11:0] address, input string what);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b0, address, 32'd0, 4'h0, rdata, error);
    if (!error)
      fail($sformatf("apb: %s (read of %h) did not end with PSLVERR", what, address));
  endtask

  // Read that may end with PSLVERR just after a core reset, but otherwise
  // must return the expected value
  task automatic reg_expect_or_error(input logic [11:0] address, input logic [31:0] expected,
                                     input string what);
    logic [31:0] data;
    bit          error;
    apb_access(1'b0, address, 32'd0, 4'h0, data, error);
    $display("%s: read of %h gave %h with PSLVERR %b", what, address, data, error);
    if (!error && data !== expected)
      fail($sformatf("apb: %s read of %h gave %h, expected %h", what, address, data, expected));
  endtask

  // Retry until the core answers again after a reset
  task automatic reg_expect_after_reset(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit          error = 1'b1;
    for (int tries = 0; tries < 50 && error; tries++) begin
      apb_access(1'b0, address, 32'd0, 4'h0, data, error);
      if (error)
        wait_pclk(4);
    end
    if (error)
      fail($sformatf("apb: read of %h still ends with PSLVERR long after the core reset", address));
    else if (data !== expected)
      fail($sformatf("apb: read of %h gave %h after a core reset, expected %h", address, data, expected));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset(input int low_cycles, input int target);
    gen++;
    core_resets++;
    reset_target = target;
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  // Waits until the core has left reset: two edges sample rst_n high
  task automatic wait_core_out_of_reset();
    while (core_reset_samples[1:0] != 2'b11)
      @(posedge clk);
  endtask

  real apb_reset_end_ns = 0.0;

  task automatic apb_reset(input int low_cycles);
    @(posedge pclk);
    #1.1;
    presetn = 1'b0;
    repeat (low_cycles) @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    apb_reset_end_ns = $realtime;
  endtask

  // Called as the first access after an APB reset ends. Its answer takes two
  // pclk edges to leave reset, four with the acknowledge low and two through
  // the acknowledge synchronizer. A quicker answer was taken from the
  // acknowledge of an access before the reset.
  task automatic check_apb_recovery();
    real cycles = ($realtime - apb_reset_end_ns) / PCLK_PERIOD;
    $display("apb reset: first access answered %0.1f pclk cycles after presetn rose", cycles);
    if (cycles < APB_RECOVERY)
      fail($sformatf("apb: first access after the APB reset answered %0.1f pclk cycles after presetn rose, before the recovery of %0d",
                     cycles, APB_RECOVERY));
  endtask

  // ===========================================================================
  // Software sequence
  // ===========================================================================

  int mesh_delay_stripe = -1;
  int loaded_writes     = 0;
  int mesh_late_start   = -1;
  int enable_cycle [8]  = '{default: -1};

  task automatic configure(input int seg);
    int first = seg_first_frame[seg];

    reg_expect_after_reset(ID, ID_VALUE);
    reg_write(IMG_SIZE, case_word[1] << 16 | case_word[0]);
    reg_write(CENTER, case_word[4]);
    reg_write(GAIN, case_word[5]);
    reg_write(GYRO_CFG, case_word[6]);

    // Samples flow once the shift is set, timed ones counted from the enable
    gyro_end  = seg_gyro_first[seg] + seg_gyro_count[seg];
    gyro_base = GYRO_NEVER;

    for (int i = 0; i < 64; i++)
      reg_write(NOISE + 12'(4 * i), case_word[256 + i]);
    reg_write(FRAME_TIME, frame_word(first, 0));
    reg_write(LINE_TIME, frame_word(first, 1));
    reg_write(BLEND_CFG, frame_word(first, 2));
  endtask

  // The low word waits in the block for its high word, so the pair keeps
  // the bus to avoid another mesh write landing in between.
  task automatic mesh_pair(input int half, input int node, input logic [63:0] entry,
                           output bit low_error, output bit high_error);
    logic [11:0] address = MESH + 12'(8 * (128 * half + node));
    logic [31:0] rdata;
    bit          done;
    apb_lock();
    apb_cycle(1'b1, address, entry[31:0], 4'hF, rdata, low_error, done);
    apb_cycle(1'b1, address + 12'd4, entry[63:32], 4'hF, rdata, high_error, done);
    apb_unlock();
  endtask

  task automatic write_mesh_node(input int half, input int node, input logic [63:0] entry);
    bit low_error, high_error;
    int start_gen = gen;
    mesh_pair(half, node, entry, low_error, high_error);
    if ((low_error || high_error) && gen == start_gen)
      fail($sformatf("apb: mesh write of half %0d node %0d ended with PSLVERR", half, node));
  endtask

  task automatic mesh_pair_fails(input int half, input int node, input logic [63:0] entry,
                                 input string what);
    bit low_error, high_error;
    mesh_pair(half, node, entry, low_error, high_error);
    if (low_error)
      fail($sformatf("apb: %s: low word ended with PSLVERR, the check belongs to the high word", what));
    if (!high_error)
      fail($sformatf("apb: %s: high word did not end with PSLVERR", what));
  endtask

  // The idle half is free once STATUS.ACTIVE names the other one
  task automatic mesh_writer(input int seg, input int my_gen);
    int first = seg_first_frame[seg] * stripes;
    int count = seg_frames[seg] * stripes;

    for (int i = 0; i < count; i++) begin
      int          half = i & 1;
      int          line = (first + i) * mesh_nodes;
      logic [31:0] status;

      forever begin
        reg_read(STATUS, status);
        if (gen != my_gen)
          return;
        if (status[1] != half[0])
          break;
        wait_pclk(8);
      end

      for (int node = 0; node < mesh_nodes; node++) begin
        if (first + i == mesh_delay_stripe && node == mesh_nodes - 1) begin
          while (stripe_out_last[first + i - 1] < 0 || stripe_mv_last[first + i - 1] < 0
                 || out_pos < (first + i) * stripe_pixels || mv_pos < (first + i) * stripe_records)
            wait_pclk(4);
          wait_clk(400);
          $display("mesh: last entry of stripe %0d written %0d cycles after the previous stripe ended",
                   first + i, cycle - stripe_out_last[first + i - 1]);
          mesh_late_start = cycle;
          write_mesh_node(half, node, mesh_mem[line + node]);
        end else begin
          write_mesh_node(half, node, mesh_mem[line + node]);
        end
        if (gen != my_gen)
          return;
      end
      reg_write(MESH_LOADED, 32'(1 << half));
      loaded_writes++;
      if (gen != my_gen)
        return;
    end
  endtask

  // Staged registers of frame f are written once frame f - 1 is under way
  int staged_delay_pixels = 0;

  bit staged_by_run = 1'b0;

  task automatic staged_writer(input int seg, input int my_gen);
    int first = seg_first_frame[seg];
    if (staged_by_run)
      return;
    for (int f = first + 1; f < first + seg_frames[seg]; f++) begin
      while (frame_in_first[f - 1] < 0 || src_accepted < 1)
        wait_pclk(4);
      if (staged_delay_pixels > 0)
        while (src_pos < (f - 1) * frame_pixels + staged_delay_pixels && src_pos >= (f - 1) * frame_pixels)
          wait_pclk(4);
      if (gen != my_gen)
        return;
      reg_write(FRAME_TIME, frame_word(f, 0));
      reg_write(LINE_TIME, frame_word(f, 1));
      reg_write(BLEND_CFG, frame_word(f, 2));
      $display("staged: times of frame %0d written at cycle %0d", f, cycle);
    end
  endtask

  // Configures a segment and releases its streams
  task automatic start_segment(input int seg, input bit move_source = 1'b1, input bit enable = 1'b1);
    int first  = seg_first_frame[seg];
    int my_gen = gen;
    int loaded = loaded_writes;

    configure(seg);
    progress_cycle = cycle;
    if (move_source) begin
      src_pos = first * frame_pixels;
      src_end = src_pos + seg_frames[seg] * frame_pixels;
    end
    fork
      mesh_writer(seg, my_gen);
      staged_writer(seg, my_gen);
    join_none

    // First stripe's mesh goes in before the enable
    while (loaded_writes == loaded)
      wait_pclk(2);
    if (enable)
      enable_segment(seg);
  endtask

  task automatic enable_segment(input int seg);
    gyro_base          = cycle;
    enable_cycle[seg]  = cycle;
    reg_write(CTRL, 32'd1);
    progress_cycle = cycle;
    $display("segment %0d: enabled at cycle %0d", seg, cycle);
  endtask

  task automatic wait_segment(input int seg);
    int last = (seg_first_frame[seg] + seg_frames[seg]);
    while (out_pos < last * frame_pixels || mv_pos < last * frame_records) begin
      @(posedge clk);
      if (cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("no stream progress for %0d cycles: %0d of %0d pixels and %0d of %0d records out, %0d pixels in",
                       STALL_LIMIT, out_pos, last * frame_pixels, mv_pos, last * frame_records, src_pos));
        finish_run();
      end
    end
    $display("segment %0d: complete at cycle %0d", seg, cycle);
  endtask

  // ===========================================================================
  // Run summary
  // ===========================================================================

  function automatic bit first_after_enable(input int stripe);
    for (int s = 0; s < segments; s++)
      if (stripe == seg_first_frame[s] * stripes)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int segment_of(input int stripe);
    for (int s = segments - 1; s >= 0; s--)
      if (stripe >= seg_first_frame[s] * stripes)
        return s;
    return 0;
  endfunction

  // The fill of a stripe is its time beyond one cycle a pixel, from the later
  // of its first offered pixel and the previous stripe's last output, or from
  // the start of the CTRL.ENABLE write for the first stripe after it, to its
  // own last output pixel or record.
  task automatic stripe_report(input bit print_figure);
    int worst = -2147483647;
    for (int g = 0; g < frames * stripes && g < MAX_STRIPES; g++) begin
      int last_out = stripe_out_last[g] > stripe_mv_last[g] ? stripe_out_last[g] : stripe_mv_last[g];
      int start    = stripe_offer[g];
      bit enabled  = first_after_enable(g);
      int period, fill;

      if (stripe_in_first[g] < 0 || stripe_out_last[g] < 0 || stripe_mv_last[g] < 0)
        continue;
      if (enabled) begin
        if (enable_cycle[segment_of(g)] > start)
          start = enable_cycle[segment_of(g)];
      end else if (stripe_out_last[g - 1] >= 0 && stripe_mv_last[g - 1] >= 0) begin
        int previous = stripe_out_last[g - 1] > stripe_mv_last[g - 1] ? stripe_out_last[g - 1] : stripe_mv_last[g - 1];
        if (previous > start && previous < last_out)
          start = previous;
      end
      period = last_out - start;
      fill   = period - height * 128;
      $display("stripe %3d: %7d cycles from its %s, worst steady row %4d cycles, fill %5d cycles",
               g, period, choose(enabled, "CTRL.ENABLE write", "start"), stripe_row_worst[g], fill);
      if (fill > worst)
        worst = fill;
    end
    if (print_figure) begin
      $display("worst fill over %0d stripes of %0d rows: %0d cycles", frames * stripes, height, worst);
      $display("FIGURE stripe_fill_cycles %0d", worst);
    end
  endtask

  task automatic window_report();
    real duty_out, duty_in;
    if (window_from < 0 || window_to <= window_from) begin
      fail("power window: stripe 0 never reached its closing row");
      return;
    end
    duty_out = 100.0 * window_out / (window_to - window_from);
    duty_in  = 100.0 * window_in / (window_to - window_from);
    $display("power window: output rows %0d to %0d of stripe 0, %0.1f to %0.1f ns, %0d cycles, output duty %0.2f%%, input duty %0.2f%%",
             WINDOW_MARGIN_ROWS, height - WINDOW_MARGIN_ROWS, window_from_ns, window_to_ns,
             window_to - window_from, duty_out, duty_in);
    $display("FIGURE steady_from_ns %0d", int'($ceil(window_from_ns)));
    $display("FIGURE steady_to_ns %0d", int'($floor(window_to_ns)));
  endtask

  task automatic finish_run();
    int total = total_errors();
    $display("summary %s: %0d cycles, %0d pixels in, %0d pixels and %0d records checked, %0d row requests, %0d markers, %0d reference beats",
             test_name, cycle, src_accepted, out_checked, mv_checked, dma_rows, dma_markers, dma_words);
    $display("summary %s: %0d gyro samples, gyro_ready low %0d cycles, a sample held back %0d cycles, %0d APB accesses, %0d core resets",
             test_name, gyro_sent, gyro_not_ready, gyro_held, apb_accesses, core_resets);
    if (total == 0)
      $display("BENCH PASS");
    else begin
      $display("summary %s: %0d errors", test_name, total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk)
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end

  always @(posedge clk)
    if (total_errors() >= 12)
      finish_run();

  // Common end: nothing more comes out, no error flag, not busy
  task automatic end_checks(input logic [31:0] errors_expected = 32'd0,
                            input logic [31:0] errors_mask = 32'hFFFFFFFF);
    wait_clk(300);
    if (pix_out_tvalid || mv_valid)
      fail("output still offered after the last expected transfer");
    reg_expect(ERRORS, errors_expected, errors_mask);
    reg_expect(STATUS, 32'd0, 32'h00000001);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_workload();
    start_segment(0);
    wait_segment(0);
    end_checks();
    stripe_report(1'b1);
    window_report();
  endtask

  task automatic run_backpressure();
    src_gap_pct     = 30;
    out_stall_pct   = 35;
    mv_stall_pct    = 50;
    fetch_stall_pct = 40;
    ref_gap_pct     = 30;
    gyro_gap_pct    = 50;
    long_stalls     = 1'b1;
    start_segment(0);
    wait_segment(0);
    end_checks();
    stripe_report(1'b0);
  endtask

  task automatic run_edges();
    dma_bottom_delay = 700;
    start_segment(0);
    wait_segment(0);
    end_checks();
    stripe_report(1'b0);
  endtask

  // Core reset with rows outstanding and a pixel held, then a second reset
  // while the first marker is still in the DMA
  task automatic run_core_reset();
    int          held_pixel;
    logic [31:0] status;

    start_segment(0);
    while (src_accepted < stripe_pixels / 2 + 37 || dma_rows_queued() < 2)
      @(posedge clk);
    held_pixel = src_pos;
    src_discard_end = held_pixel + 150;
    src_end      = src_discard_end;
    src_jump_pos = seg_first_frame[1] * frame_pixels;
    src_jump_end = src_jump_pos + seg_frames[1] * frame_pixels;
    src_jump     = 1'b1;
    $display("reset 1 at cycle %0d: pixel %0d held, %0d rows and %0d words outstanding in the DMA",
             cycle, held_pixel, dma_rows_queued(), dma_words);

    // The stale rows and both markers are held until the next stripe has
    // started. Early row requests and stored stale words only show once
    // the band is active while it still waits for a marker beat.
    dma_delay_queued(STALE_DELAY);
    core_reset(20, 1);
    if (!pix_in_tvalid)
      fail("pixel source did not hold its pixel through the reset");

    while (dma_markers_queued() == 0)
      @(posedge clk);
    wait_clk(40);
    $display("reset 2 at cycle %0d: %0d markers and %0d rows in the DMA", cycle,
             dma_markers_queued(), dma_rows_queued());
    if (dma_markers_queued() == 0)
      fail("first marker left the DMA before the second reset");
    core_reset(12, 1);

    // First cycle after the reset: an APB read and a gyro sample
    wait_core_out_of_reset();
    if (!gyro_valid)
      fail("gyro partner not offering a sample as the reset ends");
    reg_expect_or_error(ID, ID_VALUE, "first access after the core reset");
    reg_expect_after_reset(CTRL, 32'd0);

    start_segment(1, 1'b0);

    // The frame must start while the marker beat is still held in the DMA
    do
      reg_read(STATUS, status);
    while (!status[0] && dma_marker_cycle < 0);
    $display("STATUS.BUSY read as %b at cycle %0d, marker beat back at cycle %0d", status[0], cycle,
             dma_marker_cycle);
    if (dma_marker_cycle >= 0)
      fail($sformatf("marker beat back at cycle %0d, before STATUS.BUSY was read as 1", dma_marker_cycle));

    wait_segment(1);
    if (src_pos < src_jump_pos && src_jump)
      fail("source never reached the new frame");

    end_checks();
    stripe_report(1'b0);
  endtask

  // APB reset raised during a read of IMG_SIZE, then a read of ID at once.
  // The two values differ, so a stale acknowledge shows whenever the core
  // has not yet answered the new read. Only a one-cycle reset ends while the
  // acknowledge of the cut-off read can still be seen.
  task automatic apb_cut_off(input int lead, input int width);
    logic [31:0] rdata;
    bit          error, done;

    apb_lock();
    fork
      apb_cycle(1'b0, IMG_SIZE, 32'd0, 4'h0, rdata, error, done);
      begin
        wait_pclk(lead);
        apb_reset(width);
      end
    join
    $display("apb reset of %0d cycles, %0d cycles into a read: %s", width, lead,
             choose(done, "the read ended first", "the read was cut off"));
    if (done && (error || rdata !== (case_word[1] << 16 | case_word[0])))
      fail($sformatf("apb: read of %h before the APB reset gave %h with PSLVERR %b", IMG_SIZE, rdata, error));
    wait_pclk(1);
    apb_cycle(1'b0, ID, 32'd0, 4'h0, rdata, error, done);
    check_apb_recovery();
    if (!done || error || rdata !== ID_VALUE)
      fail($sformatf("apb: first access after the APB reset gave %h with PSLVERR %b", rdata, error));
    apb_unlock();
  endtask

  // APB reset alone in mid-access and between accesses while a stripe runs,
  // then core resets after an odd and an even number of accesses
  task automatic run_apb_reset();
    logic [31:0] rdata;
    bit          error, done;

    start_segment(0);
    while (src_accepted < stripe_pixels / 3)
      @(posedge clk);

    apb_cut_off(3, 3);
    for (int lead = 1; lead <= 3; lead++)
      apb_cut_off(lead, 1);
    reg_expect(CTRL, 32'd1);
    reg_expect(IMG_SIZE, case_word[1] << 16 | case_word[0]);

    while (src_accepted < stripe_pixels + stripe_pixels / 2)
      @(posedge clk);
    apb_lock();
    apb_reset(2);
    wait_pclk(1);
    apb_cycle(1'b0, CTRL, 32'd0, 4'h0, rdata, error, done);
    check_apb_recovery();
    if (!done || error || rdata !== 32'd1)
      fail($sformatf("apb: first access after the APB reset gave %h with PSLVERR %b", rdata, error));
    apb_unlock();
    reg_expect(BLEND_CFG, frame_word(0, 2));

    wait_segment(0);
    end_checks();

    // Odd count: the last access is a write of CTRL
    if (apb_accesses % 2 == 1)
      reg_expect(ID, ID_VALUE);
    reg_write(CTRL, 32'd1);
    $display("core reset after %0d APB accesses", apb_accesses);
    core_reset(10, 1);
    wait_core_out_of_reset();
    reg_expect_or_error(CTRL, 32'd0, "first access after a core reset (odd)");
    reg_expect_after_reset(CTRL, 32'd0);
    reg_expect(CTRL, 32'd0);

    // Even count: the last access is a write of GYRO_CFG
    if (apb_accesses % 2 == 0)
      reg_expect(ID, ID_VALUE);
    reg_write(GYRO_CFG, 32'd3);
    $display("core reset after %0d APB accesses", apb_accesses);
    core_reset(10, 1);
    wait_core_out_of_reset();
    reg_expect_or_error(GYRO_CFG, 32'd0, "first access after a core reset (even)");
    reg_expect_after_reset(GYRO_CFG, 32'd0);
    reg_expect(CTRL, 32'd0);

    start_segment(1);
    wait_segment(1);
    end_checks();
    stripe_report(1'b0);
  endtask

  // Core reset pulse of four clk cycles, shorter than one pclk period,
  // during a pending APB write
  task automatic run_short_reset();
    logic [31:0] rdata;
    bit          error, done;

    reg_expect_after_reset(ID, ID_VALUE);
    reg_write(IMG_SIZE, case_word[1] << 16 | case_word[0]);
    reg_write(GYRO_CFG, 32'd2);

    apb_lock();
    fork
      apb_cycle(1'b1, GYRO_CFG, 32'd7, 4'hF, rdata, error, done);
      begin
        @(posedge pclk);
        #0.5;
        gen++;
        core_resets++;
        reset_target = 0;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
    join
    apb_unlock();
    if (!done)
      fail("apb: pending access did not end");
    else if (!error)
      fail("apb: access pending at a short core reset did not end with PSLVERR");
    reg_expect_after_reset(GYRO_CFG, 32'd0);
    reg_expect(IMG_SIZE, 32'd0);

    // Second pulse once the write has had time to reach the core
    reg_write(GYRO_CFG, 32'd4);
    apb_lock();
    fork
      apb_cycle(1'b1, GYRO_CFG, 32'd5, 4'hF, rdata, error, done);
      begin
        wait_pclk(3);
        #0.7;
        gen++;
        core_resets++;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
    join
    apb_unlock();
    $display("short reset late in an access: done %b PSLVERR %b", done, error);
    if (!done)
      fail("apb: pending access did not end");
    reg_expect_after_reset(GYRO_CFG, 32'd0);

    start_segment(0);
    wait_segment(0);
    end_checks();
    stripe_report(1'b0);
  endtask

  task automatic run_starvation();
    gyro_timed           = 1'b1;
    dma_random_delay_pct = 8;
    start_segment(0);
    wait_segment(0);
    end_checks();
    stripe_report(1'b0);
    for (int f = 1; f < frames; f++)
      $display("frame %0d: first pixel %0d cycles after the previous frame's last output",
               f, frame_in_first[f] - stripe_out_last[f * stripes - 1]);
    if (gyro_held == 0)
      fail("gyro table never filled: no sample was held back");
  endtask

  // Access errors, sideband and tlast errors, and a late mesh
  task automatic run_errors();
    logic [31:0] status;

    sideband_error_at[0]   = 200;                       // tlast missing
    sideband_error_bits[0] = 3'b100;
    sideband_error_at[1]   = 300;                       // tuser[0] in mid-stripe
    sideband_error_bits[1] = 3'b001;
    sideband_error_at[2]   = stripe_pixels + 500;       // tuser[1] in mid-frame
    sideband_error_bits[2] = 3'b010;
    sideband_error_at[3]   = stripe_pixels + 640;       // tlast in mid-row
    sideband_error_bits[3] = 3'b100;
    dma_bad_last_row  = 9;
    mesh_delay_stripe = 1;

    // Idle: map, access and value errors
    reg_expect_after_reset(ID, ID_VALUE);
    reg_read_fails(12'h030, "unmapped read");
    reg_write_fails(12'h034, 32'h1, 4'hF, "unmapped write");
    reg_write_fails(ID, 32'h0, 4'hF, "write of ID");
    reg_write_fails(STATUS, 32'hFFFFFFFF, 4'hF, "write of STATUS");
    reg_read_fails(MESH + 12'd8, "mesh read");
    reg_write_fails(CTRL, 32'h1, 4'b0001, "partial strobe");
    reg_write_fails(IMG_SIZE, 32'h00200002, 4'b0111, "partial strobe");
    reg_write_fails(NOISE + 12'd8, 32'd65, 4'hF, "noise weight above 64");
    reg_write_fails(MESH_LOADED, 32'h2, 4'hF, "loaded bit of the active half");
    reg_expect(ID, ID_VALUE);
    reg_expect(CTRL, 32'd0);
    reg_expect(IMG_SIZE, 32'd0);
    reg_expect(NOISE + 12'd8, 32'd0);
    reg_expect(STATUS, 32'h00000002, 32'h0000000F);
    reg_write(NOISE + 12'd8, 32'd64);
    reg_expect(NOISE + 12'd8, 32'd64);

    start_segment(0, 1'b1, 1'b0);

    // Half 0 loaded and not yet active
    reg_expect(STATUS, 32'h00000006, 32'h0000000F);
    reg_write_fails(MESH_LOADED, 32'h1, 4'hF, "loaded bit of a loaded half");
    mesh_pair_fails(0, 3, 64'h7FFF0000_7FFF0000, "mesh write into a loaded half");
    enable_segment(0);

    // Busy in stripe 0, half 0 active
    while (src_accepted < 600)
      @(posedge clk);
    reg_read(STATUS, status);
    if (!status[0] || status[1])
      fail($sformatf("STATUS %h in stripe 0: BUSY should be 1 and ACTIVE 0", status));
    reg_write_fails(IMG_SIZE, 32'h00100003, 4'hF, "idle-only write while busy");
    reg_write_fails(NOISE + 12'd12, 32'd1, 4'hF, "noise write while busy");
    reg_write_fails(GAIN, 32'h12345678, 4'hF, "idle-only write while busy");
    mesh_pair_fails(0, 4, 64'h00400000_00400000, "mesh write into the active half");
    reg_write_fails(MESH_LOADED, 32'h1, 4'hF, "loaded bit of the active half");
    reg_expect(IMG_SIZE, case_word[1] << 16 | case_word[0]);
    reg_expect(NOISE + 12'd12, case_word[256 + 3]);
    reg_expect(GAIN, case_word[5]);

    wait_segment(0);
    if (mesh_late_start < 0 || stripe_in_first[1] < mesh_late_start)
      fail($sformatf("stripe 1 took its first pixel at cycle %0d, before the last mesh write began at cycle %0d",
                     stripe_in_first[1], mesh_late_start));
    end_checks(32'h3);
    reg_write(ERRORS, 32'h1);
    reg_expect(ERRORS, 32'h2);
    reg_write(ERRORS, 32'h2);
    reg_expect(ERRORS, 32'h0);
    stripe_report(1'b0);
  endtask

  task automatic run_residual();
    start_segment(0);
    wait_segment(0);
    end_checks();
    stripe_report(1'b0);
  endtask

  // Staged registers written in the middle of the frame before their own
  task automatic run_staging();
    staged_delay_pixels = frame_pixels / 2 + 300;
    start_segment(0);
    wait_segment(0);
    end_checks();
    stripe_report(1'b0);
  endtask

  // ===========================================================================
  // Collisions
  // ===========================================================================

  // After eight idle pclk cycles the crossing is free, so it takes the access
  // on the first edge that sees PSEL, 10 ns after the edge taken here. The
  // trials count their offsets from the first clk edge after that one (A).
  task automatic timed_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input int offset, input logic [2:0] flip,
                              output logic [31:0] rdata, output bit error);
    bit done;

    apb_lock();
    wait_pclk(8);
    timed_launch_ps = time_ps() + 10000;
    timed_offset    = offset;
    timed_flip      = flip;
    timed_edge      = -1;
    timed_anchor    = -1;
    timed_driven    = -1;
    timed_taken     = -1;
    timed_armed     = 1'b1;
    apb_cycle(write, address, wdata, 4'hF, rdata, error, done);
    apb_unlock();

    while (timed_driven < 0 || timed_anchor < 0)
      @(posedge clk);
    timed_armed = 1'b0;
    if (!done)
      fail($sformatf("collision: access to %h did not end", address));
    if (timed_anchor != timed_edge + 1 - offset)
      fail($sformatf("collision: request seen from edge %0d, predicted %0d", timed_anchor,
                     timed_edge + 1 - offset));
  endtask

  function automatic string edge_name(input int offset);
    return $sformatf("A%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // Holds the source at column 48 of the next row, where the input takes
  // every offered pixel at once
  task automatic hold_mid_row();
    src_hold_at = (src_pos / 128 + 1) * 128 + 48;
    while (src_pos != src_hold_at || pix_in_tvalid)
      @(posedge clk);
  endtask

  // A pixel with a wrong tlast, taken on edge A + offset, where A is the first
  // clk edge after the request, against a read of ERRORS or a clearing write.
  // Returns PIX_SIDEBAND as read in or after the access.
  task automatic errors_trial(input bit write, input int offset, output bit flag);
    logic [31:0] rdata;
    bit          error;

    reg_write(ERRORS, 32'h3);
    reg_expect(ERRORS, 32'h0);
    hold_mid_row();
    timed_access(write, ERRORS, 32'h1, offset, 3'b100, rdata, error);
    while (timed_taken < 0)
      @(posedge clk);
    if (timed_taken != timed_edge + 1)
      fail($sformatf("collision: flagged pixel offered on edge %0d taken on edge %0d", timed_edge, timed_taken));
    if (error)
      fail("collision: ERRORS access ended with PSLVERR");
    if (write)
      reg_read(ERRORS, rdata);
    if (rdata[31:1] != 0)
      fail($sformatf("collision: ERRORS reads %h, only PIX_SIDEBAND may be set", rdata));
    flag = rdata[0];
    $display("collision: ERRORS %s, flagged pixel at %s: PIX_SIDEBAND %b", choose(write, "cleared", "read"),
             edge_name(offset), flag);
  endtask

  // A clearing write meets the set on the offset after the last one whose
  // error a read still sees, because reads and writes act in the same cycle.
  task automatic errors_collision();
    int  seen = -9;
    bit  flag;

    for (int offset = -8; offset <= 8; offset++) begin
      errors_trial(1'b0, offset, flag);
      if (!flag)
        break;
      seen = offset;
    end
    if (seen < -8 || seen >= 8) begin
      fail($sformatf("collision: no read boundary for ERRORS between A-8 and A+8 (last seen at %0d)", seen));
      return;
    end

    errors_trial(1'b1, seen, flag);
    if (flag)
      fail("collision: an error set one cycle before the clearing write stayed set");
    errors_trial(1'b1, seen + 1, flag);
    if (!flag)
      fail("collision: an error set in the cycle of the clearing write was lost");
    errors_trial(1'b1, seen + 2, flag);
    if (!flag)
      fail("collision: an error set after the clearing write was lost");
    reg_write(ERRORS, 32'h1);
  endtask

  // The first pixel of a stripe offered on edge A + offset, against a read
  // of STATUS or a write of MESH_LOADED. The pixel starts the stripe, and
  // with it the mesh swap, a fixed number of cycles later.
  task automatic swap_trial(input int stripe, input bit write, input logic [31:0] wdata, input int offset,
                            output logic [31:0] rdata, output bit error);
    int first = stripe * stripe_pixels;

    src_hold_at = first;
    while (src_pos != first || pix_in_tvalid)
      @(posedge clk);
    while (out_pos < first || mv_pos < stripe * stripe_records || loaded_writes <= stripe)
      @(posedge clk);
    wait_clk(64);
    timed_access(write, write ? MESH_LOADED : STATUS, wdata, offset, 3'b000, rdata, error);
    if (timed_driven != timed_edge)
      fail($sformatf("collision: first pixel of stripe %0d offered on edge %0d, not %0d", stripe,
                     timed_driven, timed_edge));
  endtask

  task automatic swap_read(input int stripe, input int offset, output bit earlier);
    logic [31:0] rdata;
    bit          error;
    swap_trial(stripe, 1'b0, 32'd0, offset, rdata, error);
    if (error)
      fail("collision: STATUS read ended with PSLVERR");
    earlier = rdata[1] != stripe[0];
    $display("collision: STATUS read, first pixel of stripe %0d at %s: ACTIVE %b, %s the swap", stripe,
             edge_name(offset), rdata[1], choose(earlier, "before", "after"));
  endtask

  // The stripe's swap makes half (stripe & 1) active and clears its loaded
  // bit, and leaves the other half idle and unloaded.
  task automatic swap_write(input int stripe, input bit entering, input int offset);
    int          half = entering ? stripe & 1 : (stripe + 1) & 1;
    logic [31:0] rdata;
    bit          error;

    swap_trial(stripe, 1'b1, 32'(1 << half), offset, rdata, error);
    $display("collision: MESH_LOADED bit %0d (%s half), first pixel of stripe %0d at %s: PSLVERR %b", half,
             choose(entering, "entering", "leaving"), stripe, edge_name(offset), error);
    if (!error)
      fail($sformatf("collision: MESH_LOADED bit %0d set at the swap of stripe %0d ended without PSLVERR",
                     half, stripe));
    reg_read(STATUS, rdata);
    if (rdata[1] != stripe[0] || rdata[2 + half])
      fail($sformatf("collision: STATUS %h after the swap of stripe %0d, expected ACTIVE %0d and half %0d unloaded",
                     rdata, stripe, stripe & 1, half));
  endtask

  // The bisection finds the first offset whose read still sees the half
  // before the swap. Writes are then placed on that offset and the three
  // after it, which covers a write that acts up to three cycles after a read.
  // The leaving half starts one offset later, because a write that acts after
  // the swap may rightly set the bit of the half just made idle.
  task automatic mesh_collision();
    int stripe = src_pos / stripe_pixels + 1;
    int low    = -8;
    int high   = 8;
    bit flag;

    // Two ends, four halvings and seven writes
    if (stripe + 13 > stripes) begin
      fail($sformatf("collision: 13 stripe starts needed from stripe %0d, the case has %0d stripes", stripe, stripes));
      return;
    end

    swap_read(stripe++, low, flag);
    if (flag)
      fail("collision: the earliest offer was not seen by the STATUS read");
    swap_read(stripe++, high, flag);
    if (!flag)
      fail("collision: the latest offer was already seen by the STATUS read");
    while (high - low > 1) begin
      int middle = (high + low) >>> 1;
      swap_read(stripe++, middle, flag);
      if (flag)
        high = middle;
      else
        low = middle;
    end

    for (int offset = high; offset <= high + 3; offset++)
      swap_write(stripe++, 1'b1, offset);
    for (int offset = high + 1; offset <= high + 3; offset++)
      swap_write(stripe++, 1'b0, offset);
  endtask

  task automatic run_wide();
    start_segment(0);
    errors_collision();
    mesh_collision();
    wait_segment(0);
    end_checks();
    stripe_report(1'b0);
  endtask

  // ===========================================================================
  // Races
  // ===========================================================================

  localparam int RACE_LEADS        = 5;
  localparam int RACE_STEPS        = 8;
  localparam int RACE_FIRST_OFFSET = -2;
  localparam int RACE_RELEASE      = 1500;

  // Read of ID with presetn falling 1.1 ns after edge S + lead, where S is
  // the setup edge, or with no reset for a negative lead. The master holds
  // the access up to the second edge that samples presetn low, as a master
  // outside the APB reset would. Returns the edge after S that saw the
  // answer, or -1.
  real apb_setup_ns = 0.0;

  task automatic apb_held_read(input int lead, output int answer);
    answer = -1;
    fork
      begin
        int edges = 0;
        @(posedge pclk);
        apb_setup_ns = $realtime;
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= 1'b0;
        apb_paddr   <= ID;
        apb_pwdata  <= $urandom;
        apb_pstrb   <= 4'b0000;
        apb_pprot   <= 3'($urandom);
        apb_accesses++;
        @(posedge pclk);
        edges = 1;
        apb_penable <= 1'b1;
        forever begin
          @(posedge pclk);
          edges++;
          if (apb_pready) begin
            answer = edges;
            if (apb_pslverr || apb_prdata !== ID_VALUE)
              fail($sformatf("apb race: read of ID gave %h with PSLVERR %b", apb_prdata, apb_pslverr));
            break;
          end
          if (apb_reset_begins || edges > APB_WAIT_MAX)
            break;
        end
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
      end
      if (lead >= 0) begin
        wait_pclk(lead + 1);
        #1.1;
        presetn = 1'b0;
        wait_pclk(3);
        #1.1;
        presetn = 1'b1;
        apb_reset_end_ns = $realtime;
      end
    join
    if (answer < 0 && lead < 0)
      fail("apb race: read of ID without a reset hangs");
  endtask

  // An access without reset gives the answer edge S + N, whose register is
  // loaded at S + N - 1. Resets follow whose second sampling edge steps from
  // S + N - 3 to S + N + 1, each on a setup edge an even number of pclk
  // edges from the first, so that clk keeps its phase. Every reset up to the
  // one on S + N - 1 must hold the answer back and every later one find it
  // given, so that the one on S + N - 1 falls on the answer.
  task automatic apb_reset_race();
    real         first_ns, elapsed;
    int          answer, lead, got;
    bit          held [RACE_LEADS];
    logic [31:0] rdata;
    bit          error, done;

    apb_lock();
    wait_pclk(8);
    apb_held_read(-1, answer);
    first_ns = apb_setup_ns;
    $display("apb race: read of ID answered on edge S+%0d", answer);

    for (int trial = 0; trial < RACE_LEADS; trial++) begin
      lead = answer - 5 + trial;
      wait_pclk(8);
      elapsed = ($realtime - first_ns) / PCLK_PERIOD;
      if (($rtoi(elapsed + 0.5) + 1) % 2 != 0)
        wait_pclk(1);
      apb_held_read(lead, got);
      held[trial] = got < 0;
      $display("apb race: second reset edge on S+%0d: %s", lead + 2,
               choose(held[trial], "answer held back", "answered before the reset"));
      if (held[trial] != (lead + 2 <= answer - 1))
        fail($sformatf("apb race: with the second reset edge on S+%0d the answer was %s", lead + 2,
                       choose(held[trial], "held back", "given")));

      // Access in the first cycle after the reset
      wait_pclk(1);
      apb_cycle(1'b0, ID, 32'd0, 4'h0, rdata, error, done);
      check_apb_recovery();
      if (!done || error || rdata !== ID_VALUE)
        fail($sformatf("apb race: first access after the APB reset gave %h with PSLVERR %b", rdata, error));
    end
    apb_unlock();
  endtask

  // Port state in the last cycle before a core reset, {pix_in transfer,
  // gyro_ready, pix_out transfer, mv_valid}, and the offers in its first
  // cycle, {pix_in_tvalid, gyro_valid, pix_out_tready, mv_ready low}
  logic [3:0] before_reset = '0;
  logic [3:0] first_reset_cycle = '0;

  always @(posedge clk) begin
    if (core_reset_begins)
      before_reset <= {pix_in_tvalid && pix_in_tready, gyro_ready, pix_out_tvalid && pix_out_tready, mv_valid};
    if (core_reset_samples[2:1] == 2'b10)
      first_reset_cycle <= {pix_in_tvalid, gyro_valid, pix_out_tready, !mv_ready};
  end

  // Core reset in mid-row on both pixel ports, with a record held by
  // mv_ready and the last sample offered from the first cycle of the reset
  task automatic core_reset_race(input int target);
    int waits = 0;

    mv_hold = 1'b1;
    while (!mv_valid || !(pix_in_tvalid && pix_in_tready && pix_out_tvalid && pix_out_tready)
           || src_pos % 128 > 96 || out_pos % 128 > 96 || gyro_pos < gyro_stop || gyro_valid) begin
      @(posedge clk);
      if (++waits > STALL_LIMIT) begin
        fail("core race: both pixel ports never moved with a record held");
        return;
      end
    end
    $display("core race: reset at cycle %0d, input pixel %0d, output pixel %0d, record %0d held", cycle,
             src_pos, out_pos, mv_pos);

    src_discard_end = src_pos + 150;
    src_end         = src_discard_end;
    src_jump_pos    = seg_first_frame[target] * frame_pixels;
    src_jump_end    = src_jump_pos + seg_frames[target] * frame_pixels;
    src_jump        = 1'b1;
    gyro_reset_offer = 1'b1;
    core_reset(10, target);
    mv_hold = 1'b0;
    if (before_reset != 4'b1111 || first_reset_cycle != 4'b1111)
      fail($sformatf("core race: ports %b before the reset and offers %b in its first cycle, all must be 1",
                     before_reset, first_reset_cycle));
  endtask

  // Index after the first sample of a segment at or after the last row of a
  // frame with these times
  function automatic int gyro_cover(input int seg, input int frame_time, input int line_time);
    logic [15:0] last = 16'(frame_time + (((height - 1) * line_time) >> 8));
    for (int i = seg_gyro_first[seg]; i < seg_gyro_first[seg] + seg_gyro_count[seg]; i++) begin
      logic [15:0] after = gyro_mem[i][63:48] - last;
      if (!after[15])
        return i + 1;
    end
    return seg_gyro_first[seg] + seg_gyro_count[seg];
  endfunction

  // The first pixel of a frame offered on edge A + offset against a write
  // of FRAME_TIME or LINE_TIME, while the table covers the times before the
  // write only. The samples for the new times are released RACE_RELEASE
  // cycles after the offer, so a frame that starts before then must have
  // taken the old times, and the outputs show it.
  int race_frame_time = 0;
  int race_line_time  = 0;
  int race_loaded     = 0;

  // Set at the first such write. The lockstep comparison with release 1.0
  // ends there, because release 1.0 may take the new times uncovered.
  bit time_race_begun = 1'b0;

  task automatic time_race(input int seg, input int frame, input logic [11:0] address, input int offset,
                           output bit waited);
    int          global = seg_first_frame[seg] + frame;
    int          first  = global * frame_pixels;
    int          value  = frame_word(global, address == FRAME_TIME ? 0 : 1);
    int          release_cycle;
    logic [31:0] rdata;
    bit          error;

    src_hold_at = first;
    while (src_pos != first || pix_in_tvalid || out_pos < first || mv_pos < global * frame_records
           || loaded_writes - race_loaded <= 2 * frame || gyro_pos < gyro_stop || gyro_valid) begin
      @(posedge clk);
      if (cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("time race: frame %0d never became ready to start", frame));
        finish_run();
      end
    end
    wait_clk(64);
    time_race_begun = 1'b1;
    timed_access(1'b1, address, value, offset, 3'b000, rdata, error);
    if (error)
      fail($sformatf("time race: write of %h to %h ended with PSLVERR", value, address));
    if (timed_driven != timed_edge)
      fail($sformatf("time race: first pixel of frame %0d offered on edge %0d, not %0d", frame, timed_driven,
                     timed_edge));
    if (address == FRAME_TIME)
      race_frame_time = value;
    else
      race_line_time = value;

    wait_clk(timed_driven + RACE_RELEASE - cycle);
    release_cycle = cycle;
    gyro_stop     = gyro_cover(seg, race_frame_time, race_line_time);
    while (frame_in_first[global] < 0) begin
      @(posedge clk);
      if (cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("time race: frame %0d never started", frame));
        finish_run();
      end
    end
    waited = frame_in_first[global] >= release_cycle;
    $display("time race: %s write, first pixel of frame %0d at %s: taken %0d cycles after the offer, %s",
             choose(address == FRAME_TIME, "FRAME_TIME", "LINE_TIME"), global, edge_name(offset),
             frame_in_first[global] - timed_driven, choose(waited, "new times", "old times"));
  endtask

  // Over the offsets the frames must go from the old times to the new ones
  task automatic race_outcomes(input string name, input bit waited [RACE_STEPS]);
    int changes = 0;
    for (int k = 1; k < RACE_STEPS; k++)
      if (waited[k] != waited[k - 1])
        changes++;
    if (changes != 1 || waited[0])
      fail($sformatf("time race: %s writes do not step across the frame start", name));
  endtask

  task automatic run_race();
    bit frame_waited [RACE_STEPS];
    bit line_waited  [RACE_STEPS];

    apb_reset_race();

    // Segment 0 keeps its last sample for the core reset
    gyro_stop = seg_gyro_first[0] + seg_gyro_count[0] - 1;
    start_segment(0);
    core_reset_race(1);

    // Segment 1: times stepped across the frame starts
    race_frame_time = frame_word(seg_first_frame[1], 0);
    race_line_time  = frame_word(seg_first_frame[1], 1);
    gyro_stop       = gyro_cover(1, race_frame_time, race_line_time);
    staged_by_run   = 1'b1;
    race_loaded     = loaded_writes;
    wait_core_out_of_reset();
    start_segment(1, 1'b0);
    for (int k = 0; k < RACE_STEPS; k++) begin
      time_race(1, 3 * k + 1, FRAME_TIME, RACE_FIRST_OFFSET + k, frame_waited[k]);
      time_race(1, 3 * k + 2, LINE_TIME, RACE_FIRST_OFFSET + k, line_waited[k]);

      // Times of the next frame, written once this one has started
      if (k < RACE_STEPS - 1) begin
        race_frame_time = frame_word(seg_first_frame[1] + 3 * k + 3, 0);
        race_line_time  = frame_word(seg_first_frame[1] + 3 * k + 3, 1);
        reg_write(FRAME_TIME, race_frame_time);
        reg_write(LINE_TIME, race_line_time);
        gyro_stop = gyro_cover(1, race_frame_time, race_line_time);
      end
    end
    race_outcomes("FRAME_TIME", frame_waited);
    race_outcomes("LINE_TIME", line_waited);

    wait_segment(1);
    end_checks();
    stripe_report(1'b0);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    int seed = 1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    load_case();

    // Both resets from time zero; the core's held until the APB side is out
    #(20.0);
    presetn = 1'b1;
    #(clk_period * 8.3);
    rst_n = 1'b1;
    wait_core_out_of_reset();
    wait_pclk(4);

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "edges":        run_edges();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "short_reset":  run_short_reset();
      "starvation":   run_starvation();
      "errors":       run_errors();
      "residual":     run_residual();
      "staging":      run_staging();
      "wide":         run_wide();
      "race":         run_race();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
