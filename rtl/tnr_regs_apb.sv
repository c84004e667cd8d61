// ===========================================================================
// tnr_regs_apb.sv  APB4 slave and request side of the crossing
// ===========================================================================

`default_nettype none

module tnr_regs_apb (
  input  wire logic        pclk,
  input  wire logic        prst,
  input  wire logic        scan_en,

  input  wire logic        apb_psel,
  input  wire logic        apb_pwrite,
  input  wire logic [11:2] apb_paddr,
  input  wire logic [31:0] apb_pwdata,
  input  wire logic [3:0]  apb_pstrb,
  output logic      [31:0] apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  output logic             request,
  output logic             request_write,
  output logic      [9:0]  request_address,
  output logic      [31:0] request_data,
  input  wire logic        acknowledge_seen,
  input  wire logic        core_reset_seen,
  input  wire logic        response_error,
  input  wire logic [31:0] response_data
);

  typedef enum logic [2:0] {
    RECOVER,
    IDLE,
    WAIT,
    ABANDON,
    DROP
  } state_t;

  state_t     state;
  logic [1:0] settle;

  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic transfer;
  logic strobe_error;
  logic start_access;
  logic start_flush;

  // ---------------------------------------------------------------------------
  // Transfer decode
  // ---------------------------------------------------------------------------

  // A transfer is taken in its setup cycle when the crossing is free, else as
  // soon as it becomes free, so apb_penable is not needed.
  assign transfer     = apb_psel & ~pready_q;
  assign strobe_error = apb_pwrite & (apb_pstrb != 4'b1111);

  // A core reset is acknowledged by a flush request, a read that the core
  // answers with an error and that clears its reset flag.
  assign start_flush  = (state == IDLE) & core_reset_seen;
  assign start_access = (state == IDLE) & ~core_reset_seen & transfer & ~strobe_error;

  // ---------------------------------------------------------------------------
  // Crossing state
  // ---------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (prst) begin
      state   <= RECOVER;
      settle  <= '0;
      request <= 1'b0;
    end else begin
      unique case (state)
        // The core may still answer a request dropped by this reset, so the
        // acknowledge must read low for four cycles in a row before a new
        // request is raised. This holds while pclk is at least 2.5 times
        // slower than clk.
        RECOVER: begin
          if (acknowledge_seen) begin
            settle <= '0;
          end else if (settle == 2'd3) begin
            state <= IDLE;
          end else begin
            settle <= settle + 2'd1;
          end
        end

        IDLE: begin
          if (start_flush) begin
            request <= 1'b1;
            state   <= ABANDON;
          end else if (start_access) begin
            request <= 1'b1;
            state   <= WAIT;
          end
        end

        WAIT: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            state   <= DROP;
          end else if (core_reset_seen) begin
            state <= ABANDON;
          end
        end

        ABANDON: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            state   <= DROP;
          end
        end

        DROP: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= RECOVER;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Held request
  // ---------------------------------------------------------------------------

  // Loaded only while the request is low and the core has dropped its
  // acknowledge, so the core reads them stable.
  logic pclk_request;

  always_ff @(posedge pclk) begin
    if (start_flush) begin
      request_write <= 1'b0;
    end else if (start_access) begin
      request_write <= apb_pwrite;
    end
  end

  tnr_clock_gate u_gate_request (
    .clk         (pclk),
    .enable      (start_access),
    .test_enable (scan_en),
    .gated_clk   (pclk_request)
  );

  always_ff @(posedge pclk_request) begin
    request_address <= apb_paddr;
    request_data    <= apb_pwdata;
  end

  // ---------------------------------------------------------------------------
  // APB response
  // ---------------------------------------------------------------------------

  logic answer_core;
  logic answer_error;

  assign answer_core  = (state == WAIT) & acknowledge_seen;
  // In DROP the core has answered, so it is out of reset and a new transfer
  // waits for the handshake to finish instead of failing.
  assign answer_error = transfer & ~answer_core & core_reset_seen & (state != DROP)
                      | (state == IDLE) & transfer & strobe_error;

  always_ff @(posedge pclk) begin
    if (prst) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q  <= answer_core | answer_error;
      pslverr_q <= answer_core ? response_error : answer_error;
      prdata_q  <= answer_core ? response_data : '0;
    end
  end

  // The synchronized reset clears the registers one edge after it rises, so
  // apb_pready is gated with it, and the error and data with apb_pready:
  // both read zero in every cycle in which apb_pready is low.
  assign apb_pready  = pready_q && !prst;
  assign apb_pslverr = pslverr_q && apb_pready;
  assign apb_prdata  = prdata_q & {32{apb_pready}};

endmodule

`default_nettype wire
