// ============================================================================
// tnr_gyro.sv  Gyro integrator, ring table and row rotation
// ============================================================================
`default_nettype none

module tnr_gyro (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire  [63:0] gyro_data,
  input  wire         gyro_valid,
  output logic        gyro_ready,
  input  wire  [3:0]  cfg_gyro_shift,
  input  wire  [15:0] cur_start,
  input  wire  [15:0] cur_line,
  input  wire  [15:0] ref_start,
  input  wire  [15:0] ref_line,
  input  wire         stripe_start,
  input  wire         frame_end,
  input  wire  [15:0] cover_time,
  output logic        covered,
  input  wire         rot_req,
  input  wire  [11:0] rot_row,
  output logic        rot_valid,
  output logic [15:0] rot_x,
  output logic [15:0] rot_y,
  output logic [15:0] rot_z,
  output logic        status_gyro_full,
  output logic [7:0]  status_gyro_count
);

  typedef enum logic [4:0] {
    IDLE,
    INTEGRATE,
    INTEGRATE_WAIT,
    WRITE,
    TIME,
    TIME_WAIT,
    SEARCH,
    PROBE_READ,
    PROBE_DATA,
    PROBE_CHECK,
    NEXT,
    BISECT,
    FINISH,
    DIVIDE,
    INTERPOLATE,
    INTERPOLATE_WAIT,
    SIDE_DONE
  } state_t;

  typedef enum logic [1:0] {
    PROBE_OLDEST,
    PROBE_POINTER,
    PROBE_NEXT,
    PROBE_MIDDLE
  } probe_t;

  localparam logic [1:0] DEST_TIME   = 2'd0;
  localparam logic [1:0] DEST_ANGLE  = 2'd1;
  localparam logic [1:0] DEST_ORIENT = 2'd2;

  state_t      state;
  probe_t      probe_kind;

  // --------------------------------------------------------------------------
  // Ring state
  // --------------------------------------------------------------------------
  logic [6:0]  head;
  logic [7:0]  count;
  logic [15:0] newest_time;
  logic [15:0] newest_angle [3];
  logic        full;

  assign full              = (count == 8'd128);
  assign status_gyro_full  = full;
  assign status_gyro_count = count;

  // --------------------------------------------------------------------------
  // Sample input register
  // --------------------------------------------------------------------------
  logic        sample_valid;
  logic [63:0] sample;
  logic        sample_take;
  logic        sample_written;
  logic        gyro_ready_q;

  assign sample_take    = gyro_valid && gyro_ready_q;
  assign sample_written = (state == WRITE);

  always_ff @(posedge clk) begin
    if (rst)                 sample_valid <= 1'b0;
    else if (sample_take)    sample_valid <= 1'b1;
    else if (sample_written) sample_valid <= 1'b0;
  end

  logic clk_sample;

  tnr_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (sample_take),
    .test_enable (scan_en),
    .gated_clk   (clk_sample)
  );

  always_ff @(posedge clk_sample) begin
    sample <= gyro_data;
  end

  // Ready is decided one cycle ahead from the next sample and ring state.
  logic       next_sample_valid;
  logic [7:0] next_count;

  always_ff @(posedge clk) begin
    if (rst) gyro_ready_q <= 1'b0;
    else     gyro_ready_q <= !next_sample_valid && (next_count != 8'd128);
  end

  // Gated with the synchronized reset, which clears the register one edge
  // later: no sample is taken in the first reset cycle.
  assign gyro_ready = gyro_ready_q && !rst;

  assign next_sample_valid = sample_take || (sample_valid && !sample_written);

  // --------------------------------------------------------------------------
  // Release and arbitration flags
  // --------------------------------------------------------------------------
  logic        release_pending;
  logic [15:0] guard_time;
  logic        rotation_turn;
  logic [1:0]  side;
  logic        guard_mode;

  localparam logic [1:0] SIDE_REF  = 2'd0;
  localparam logic [1:0] SIDE_CUR  = 2'd1;
  localparam logic [1:0] SIDE_GUARD = 2'd2;

  assign guard_mode = (side == SIDE_GUARD);

  logic clk_guard_time;

  tnr_clock_gate u_gate_guard_time (
    .clk         (clk),
    .enable      (frame_end),
    .test_enable (scan_en),
    .gated_clk   (clk_guard_time)
  );

  always_ff @(posedge clk_guard_time) begin
    guard_time <= cur_start;
  end

  // --------------------------------------------------------------------------
  // Frame coverage
  // --------------------------------------------------------------------------
  logic [15:0] cover_distance;

  assign cover_distance = newest_time - cover_time;

  always_ff @(posedge clk) begin
    if (rst) covered <= 1'b0;
    else     covered <= !release_pending && !frame_end &&
                        (full || (count != 8'd0 && !cover_distance[15]));
  end

  // --------------------------------------------------------------------------
  // Table macro
  // --------------------------------------------------------------------------
  logic        table_ce;
  logic        table_we;
  logic [6:0]  table_addr;
  logic [63:0] table_rdata;
  logic        table_read_done;
  logic [63:0] entry;

  tnr_sram_128x64 u_table (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (table_ce),
    .we        (table_we),
    .addr      (table_addr),
    .wdata     ({newest_time, newest_angle[2], newest_angle[1], newest_angle[0]}),
    .rdata     (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) table_read_done <= 1'b0;
    else     table_read_done <= table_ce && !table_we;
  end

  logic clk_entry;

  tnr_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (table_read_done),
    .test_enable (scan_en),
    .gated_clk   (clk_entry)
  );

  always_ff @(posedge clk_entry) begin
    entry <= table_rdata;
  end

  // --------------------------------------------------------------------------
  // Shared multiplier
  // --------------------------------------------------------------------------
  logic        mul_valid;
  logic [15:0] mul_a;
  logic [15:0] mul_b;
  logic [15:0] mul_base;
  logic [3:0]  mul_shift;
  logic [3:0]  mul_tag;
  logic        product_valid;
  logic [15:0] product;
  logic [3:0]  product_tag;
  logic [1:0]  product_axis;
  logic [1:0]  product_dest;

  tnr_gyro_multiply u_multiply (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (mul_valid),
    .in_a       (mul_a),
    .in_b       (mul_b),
    .in_base    (mul_base),
    .in_shift   (mul_shift),
    .in_tag     (mul_tag),
    .out_valid  (product_valid),
    .out_result (product),
    .out_tag    (product_tag)
  );

  assign product_dest = product_tag[3:2];
  assign product_axis = product_tag[1:0];

  // --------------------------------------------------------------------------
  // Fraction divider
  // --------------------------------------------------------------------------
  logic        divide_start;
  logic        divide_done;
  logic [11:0] fraction;
  logic [15:0] search_time;
  logic [63:0] low_entry;
  logic [63:0] high_entry;

  tnr_gyro_divide u_divide (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (divide_start),
    .offset   (search_time - low_entry[63:48]),
    .span     (high_entry[63:48] - low_entry[63:48]),
    .done     (divide_done),
    .fraction (fraction)
  );

  // --------------------------------------------------------------------------
  // Search predicate
  // --------------------------------------------------------------------------
  // An entry qualifies when it is at or before the search time. The guard
  // test of the release also takes a distance of exactly -2^15.
  logic [15:0] entry_distance;
  logic        entry_before;

  assign entry_distance = search_time - entry[63:48];
  assign entry_before   = !entry_distance[15] ||
                          (guard_mode && entry_distance == 16'h8000);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic [6:0]  pointer [2];
  logic [7:0]  low_index;
  logic [7:0]  high_index;
  logic [7:0]  probe_index;
  logic [7:0]  middle_index;
  logic [1:0]  linear_steps;
  logic [11:0] row;
  logic [1:0]  axis;
  logic [15:0] orient [3];
  logic [15:0] ref_orient [3];
  logic [15:0] sample_rate [3];
  logic [15:0] sample_interval;

  logic        pick_release;
  logic        pick_rotation;
  logic        pick_sample;
  logic        probe_issue;
  logic [7:0]  issue_index;

  assign pick_release  = (state == IDLE) && release_pending;
  // The request is still high in the cycle of the answer, so that cycle is
  // skipped.
  assign pick_rotation = (state == IDLE) && !release_pending && rot_req && !rot_valid &&
                         (!sample_valid || rotation_turn);
  assign pick_sample   = (state == IDLE) && !release_pending && !pick_rotation &&
                         sample_valid;

  assign middle_index    = (low_index + high_index) >> 1;
  assign sample_rate[0]  = sample[15:0];
  assign sample_rate[1]  = sample[31:16];
  assign sample_rate[2]  = sample[47:32];
  assign sample_interval = sample[63:48] - newest_time;
  assign divide_start    = (state == FINISH) && !guard_mode &&
                           (high_index != count);

  assign next_count = (state == WRITE)                  ? count + 8'd1 :
                      (state == FINISH && guard_mode)   ? count - low_index :
                                                          count;

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      probe_kind      <= PROBE_OLDEST;
      release_pending <= 1'b0;
      rotation_turn   <= 1'b0;
      side            <= SIDE_REF;
      low_index       <= 8'd0;
      high_index      <= 8'd0;
      probe_index     <= 8'd0;
      linear_steps    <= 2'd0;
      axis            <= 2'd0;
      table_ce        <= 1'b0;
      table_we        <= 1'b0;
      mul_valid       <= 1'b0;
      rot_valid       <= 1'b0;
    end else begin
      table_ce  <= 1'b0;
      table_we  <= 1'b0;
      mul_valid <= 1'b0;
      rot_valid <= 1'b0;

      if (frame_end) release_pending <= 1'b1;

      case (state)

        // ------------------------------------------------------------------
        // Job selection
        // ------------------------------------------------------------------
        IDLE: begin
          if (pick_release) begin
            side  <= SIDE_GUARD;
            state <= SEARCH;
          end else if (pick_rotation) begin
            side  <= SIDE_REF;
            state <= TIME;
          end else if (pick_sample) begin
            axis  <= 2'd0;
            state <= state_t'((count == 8'd0) ? WRITE : INTEGRATE);
          end
        end

        // ------------------------------------------------------------------
        // Integration
        // ------------------------------------------------------------------
        INTEGRATE: begin
          mul_valid <= 1'b1;
          axis      <= axis + 2'd1;
          if (axis == 2'd2) state <= INTEGRATE_WAIT;
        end

        INTEGRATE_WAIT: begin
          if (product_valid && product_axis == 2'd2) state <= WRITE;
        end

        WRITE: begin
          table_ce      <= 1'b1;
          table_we      <= 1'b1;
          rotation_turn <= 1'b1;
          state         <= IDLE;
        end

        // ------------------------------------------------------------------
        // Row readout time of one frame side
        // ------------------------------------------------------------------
        TIME: begin
          mul_valid <= 1'b1;
          state     <= TIME_WAIT;
        end

        TIME_WAIT: begin
          if (product_valid) state <= SEARCH;
        end

        // ------------------------------------------------------------------
        // Bracketing entries
        // ------------------------------------------------------------------
        SEARCH: begin
          linear_steps <= 2'd0;
          if (count == 8'd0) begin
            low_index  <= 8'd0;
            high_index <= 8'd0;
            state      <= state_t'(guard_mode ? FINISH : SIDE_DONE);
          end else begin
            probe_kind  <= PROBE_OLDEST;
            probe_index <= 8'd0;
            table_ce    <= 1'b1;
            state       <= PROBE_READ;
          end
        end

        PROBE_READ: state <= PROBE_DATA;

        PROBE_DATA: state <= PROBE_CHECK;

        PROBE_CHECK: begin
          case (probe_kind)
            PROBE_OLDEST: begin
              low_index <= 8'd0;
              if (!entry_before) begin
                high_index <= 8'd0;
                state      <= state_t'(guard_mode ? FINISH : SIDE_DONE);
              end else if (guard_mode || pointer[side[0]] == 7'd0) begin
                state <= NEXT;
              end else begin
                probe_kind  <= PROBE_POINTER;
                probe_index <= {1'b0, pointer[side[0]]};
                table_ce    <= 1'b1;
                state       <= PROBE_READ;
              end
            end
            PROBE_POINTER: begin
              if (entry_before) begin
                low_index <= probe_index;
                state     <= NEXT;
              end else begin
                high_index <= probe_index;
                state      <= BISECT;
              end
            end
            PROBE_NEXT: begin
              if (entry_before) begin
                low_index  <= probe_index;
                high_index <= count;
                state      <= state_t'((linear_steps == 2'd2) ? BISECT : NEXT);
              end else begin
                high_index <= probe_index;
                state      <= FINISH;
              end
            end
            default: begin
              if (entry_before) low_index  <= probe_index;
              else              high_index <= probe_index;
              state <= BISECT;
            end
          endcase
        end

        // A row usually moves on by at most one sample, so two single steps
        // are tried before the bisection.
        NEXT: begin
          linear_steps <= linear_steps + 2'd1;
          if (low_index + 8'd1 == count) begin
            high_index <= count;
            state      <= FINISH;
          end else begin
            probe_kind  <= PROBE_NEXT;
            probe_index <= low_index + 8'd1;
            table_ce    <= 1'b1;
            state       <= PROBE_READ;
          end
        end

        BISECT: begin
          if (high_index - low_index == 8'd1) begin
            state <= FINISH;
          end else begin
            probe_kind  <= PROBE_MIDDLE;
            probe_index <= middle_index;
            table_ce    <= 1'b1;
            state       <= PROBE_READ;
          end
        end

        // The head, count and pointers are loaded in their own blocks below
        FINISH: begin
          if (guard_mode) begin
            release_pending <= 1'b0;
            state           <= IDLE;
          end else begin
            state <= state_t'((high_index == count) ? SIDE_DONE : DIVIDE);
          end
        end

        // ------------------------------------------------------------------
        // Interpolation between the bracketing entries
        // ------------------------------------------------------------------
        DIVIDE: begin
          axis <= 2'd0;
          if (divide_done) state <= INTERPOLATE;
        end

        INTERPOLATE: begin
          mul_valid <= 1'b1;
          axis      <= axis + 2'd1;
          if (axis == 2'd2) state <= INTERPOLATE_WAIT;
        end

        INTERPOLATE_WAIT: begin
          if (product_valid && product_axis == 2'd2) state <= SIDE_DONE;
        end

        SIDE_DONE: begin
          if (side == SIDE_REF) begin
            side  <= SIDE_CUR;
            state <= TIME;
          end else begin
            rot_valid     <= 1'b1;
            rotation_turn <= 1'b0;
            state         <= IDLE;
          end
        end

        default: state <= IDLE;

      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Ring head, count and pointers
  // --------------------------------------------------------------------------
  // The reset is ORed into each enable, because a gate that is closed while
  // the reset rises would keep the old ring state through it.
  logic ring_release;
  logic pointer_update;
  logic clk_head;
  logic clk_count;

  assign ring_release   = (state == FINISH) && guard_mode;
  assign pointer_update = (state == FINISH) && !guard_mode;

  tnr_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (ring_release || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_head)
  );

  tnr_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (state == WRITE || ring_release || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  always_ff @(posedge clk_head) begin
    if (rst) head <= 7'd0;
    else     head <= head + low_index[6:0];
  end

  always_ff @(posedge clk_count) begin
    if (rst) count <= 8'd0;
    else     count <= next_count;
  end

  // Each register array has one gate, because synthesis maps an array to
  // flops only when all its entries share one clock. The entry that is not
  // written is held by its multiplexer.
  logic clk_pointer;

  tnr_clock_gate u_gate_pointer (
    .clk         (clk),
    .enable      (pointer_update || stripe_start || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_pointer)
  );

  always_ff @(posedge clk_pointer) begin
    if (rst) begin
      pointer[0] <= 7'd0;
      pointer[1] <= 7'd0;
    end else begin
      if (stripe_start) begin
        pointer[0] <= 7'd0;
        pointer[1] <= 7'd0;
      end
      if (pointer_update) pointer[side[0]] <= low_index[6:0];
    end
  end

  // --------------------------------------------------------------------------
  // Table address
  // --------------------------------------------------------------------------
  // The index of each probe is chosen in the same cycle as in the sequencer.
  always_comb begin
    issue_index = 8'd0;
    probe_issue = 1'b0;
    case (state)
      SEARCH: begin
        probe_issue = (count != 8'd0);
      end
      PROBE_CHECK: begin
        issue_index = {1'b0, pointer[side[0]]};
        probe_issue = (probe_kind == PROBE_OLDEST) && entry_before && !guard_mode &&
                      (pointer[side[0]] != 7'd0);
      end
      NEXT: begin
        issue_index = low_index + 8'd1;
        probe_issue = (low_index + 8'd1 != count);
      end
      BISECT: begin
        issue_index = middle_index;
        probe_issue = (high_index - low_index != 8'd1);
      end
      default: ;
    endcase
  end

  logic clk_table_address;

  tnr_clock_gate u_gate_table_address (
    .clk         (clk),
    .enable      (probe_issue || state == WRITE),
    .test_enable (scan_en),
    .gated_clk   (clk_table_address)
  );

  always_ff @(posedge clk_table_address) begin
    if (probe_issue) table_addr <= head + issue_index[6:0];
    else             table_addr <= head + count[6:0];
  end

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------
  logic clk_operands;

  tnr_clock_gate u_gate_operands (
    .clk         (clk),
    .enable      (state == INTEGRATE || state == TIME || state == INTERPOLATE),
    .test_enable (scan_en),
    .gated_clk   (clk_operands)
  );

  always_ff @(posedge clk_operands) begin
    if (state == INTEGRATE) begin
      mul_tag   <= {DEST_ANGLE, axis};
      mul_a     <= sample_rate[axis];
      mul_b     <= sample_interval;
      mul_base  <= newest_angle[axis];
      mul_shift <= cfg_gyro_shift;
    end else if (state == TIME) begin
      mul_tag   <= {DEST_TIME, 2'd0};
      mul_a     <= {4'd0, row};
      mul_b     <= (side == SIDE_REF) ? ref_line : cur_line;
      mul_base  <= (side == SIDE_REF) ? ref_start : cur_start;
      mul_shift <= 4'd8;
    end else begin
      mul_tag   <= {DEST_ORIENT, axis};
      mul_a     <= high_entry[16*axis +: 16] - low_entry[16*axis +: 16];
      mul_b     <= {4'd0, fraction};
      mul_base  <= low_entry[16*axis +: 16];
      mul_shift <= 4'd12;
    end
  end

  // --------------------------------------------------------------------------
  // Search data
  // --------------------------------------------------------------------------
  logic time_product;
  logic clk_row;
  logic clk_search_time;
  logic clk_low_entry;
  logic clk_high_entry;

  assign time_product = product_valid && (product_dest == DEST_TIME);

  tnr_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (state == IDLE && rot_req),
    .test_enable (scan_en),
    .gated_clk   (clk_row)
  );

  tnr_clock_gate u_gate_search_time (
    .clk         (clk),
    .enable      ((state == IDLE && release_pending) || time_product),
    .test_enable (scan_en),
    .gated_clk   (clk_search_time)
  );

  // The oldest entry is always the low bound
  tnr_clock_gate u_gate_low_entry (
    .clk         (clk),
    .enable      (state == PROBE_CHECK && (probe_kind == PROBE_OLDEST || entry_before)),
    .test_enable (scan_en),
    .gated_clk   (clk_low_entry)
  );

  tnr_clock_gate u_gate_high_entry (
    .clk         (clk),
    .enable      (state == PROBE_CHECK && probe_kind != PROBE_OLDEST && !entry_before),
    .test_enable (scan_en),
    .gated_clk   (clk_high_entry)
  );

  always_ff @(posedge clk_row) begin
    row <= rot_row;
  end

  always_ff @(posedge clk_search_time) begin
    if (state == IDLE && release_pending) search_time <= guard_time;
    else                                  search_time <= product;
  end

  always_ff @(posedge clk_low_entry) begin
    low_entry <= entry;
  end

  always_ff @(posedge clk_high_entry) begin
    high_entry <= entry;
  end

  // --------------------------------------------------------------------------
  // Orientation of one side
  // --------------------------------------------------------------------------
  // With no interpolation the low entry gives the orientation. An empty table
  // gives zero, which the coverage wait keeps from ever being used.
  logic orient_clear;
  logic orient_low;
  logic orient_oldest;
  logic orient_product;
  logic clk_orient;

  assign orient_clear   = (state == SEARCH) && (count == 8'd0);
  assign orient_low     = (state == FINISH) && (high_index == count);
  assign orient_oldest  = (state == PROBE_CHECK) && (probe_kind == PROBE_OLDEST) && !entry_before;
  assign orient_product = product_valid && (product_dest == DEST_ORIENT);

  tnr_clock_gate u_gate_orient (
    .clk         (clk),
    .enable      (orient_clear || orient_low || orient_oldest || orient_product),
    .test_enable (scan_en),
    .gated_clk   (clk_orient)
  );

  always_ff @(posedge clk_orient) begin
    for (int i = 0; i < 3; i++) begin
      if (orient_clear)
        orient[i] <= 16'd0;
      else if (orient_low)
        orient[i] <= low_entry[16*i +: 16];
      else if (orient_oldest)
        orient[i] <= entry[16*i +: 16];
      else if (product_axis == 2'(i))
        orient[i] <= product;
    end
  end

  logic clk_ref_orient;
  logic clk_rotation;

  tnr_clock_gate u_gate_ref_orient (
    .clk         (clk),
    .enable      (state == SIDE_DONE && side == SIDE_REF),
    .test_enable (scan_en),
    .gated_clk   (clk_ref_orient)
  );

  tnr_clock_gate u_gate_rotation (
    .clk         (clk),
    .enable      (state == SIDE_DONE && side == SIDE_CUR),
    .test_enable (scan_en),
    .gated_clk   (clk_rotation)
  );

  always_ff @(posedge clk_ref_orient) begin
    for (int i = 0; i < 3; i++) ref_orient[i] <= orient[i];
  end

  always_ff @(posedge clk_rotation) begin
    rot_x <= orient[0] - ref_orient[0];
    rot_y <= orient[1] - ref_orient[1];
    rot_z <= orient[2] - ref_orient[2];
  end

  // --------------------------------------------------------------------------
  // Newest entry
  // --------------------------------------------------------------------------
  // The first sample after reset starts the orientation at zero
  logic newest_first;
  logic angle_product;
  logic clk_newest_time;
  logic clk_newest_angle;

  assign newest_first  = pick_sample && (count == 8'd0);
  assign angle_product = product_valid && (product_dest == DEST_ANGLE);

  tnr_clock_gate u_gate_newest_time (
    .clk         (clk),
    .enable      (newest_first || (angle_product && product_axis == 2'd2) || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_newest_time)
  );

  tnr_clock_gate u_gate_newest_angle (
    .clk         (clk),
    .enable      (newest_first || angle_product || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_newest_angle)
  );

  always_ff @(posedge clk_newest_time) begin
    if (rst) newest_time <= 16'd0;
    else     newest_time <= sample[63:48];
  end

  always_ff @(posedge clk_newest_angle) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) newest_angle[i] <= 16'd0;
    end else begin
      if (newest_first) begin
        for (int i = 0; i < 3; i++) newest_angle[i] <= 16'd0;
      end
      if (angle_product) newest_angle[product_axis] <= product;
    end
  end

endmodule

`default_nettype wire
