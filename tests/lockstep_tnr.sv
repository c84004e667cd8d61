// ===========================================================================
// lockstep_tnr.sv  Current and release 1.0 tops in lockstep
// ===========================================================================

`timescale 1ns/1ps

`default_nettype none

module tnr #(
  parameter int SEARCH_RADIUS_X = 1,
  parameter int SEARCH_RADIUS_Y = 1
) (
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        pclk,
  input  wire logic        presetn,

  input  wire logic [15:0] pix_in_tdata,
  input  wire logic        pix_in_tvalid,
  input  wire logic        pix_in_tlast,
  input  wire logic [1:0]  pix_in_tuser,
  output logic             pix_in_tready,

  output logic      [15:0] pix_out_tdata,
  output logic             pix_out_tvalid,
  output logic             pix_out_tlast,
  output logic      [1:0]  pix_out_tuser,
  input  wire logic        pix_out_tready,

  output logic      [31:0] mv_data,
  output logic             mv_valid,
  input  wire logic        mv_ready,

  input  wire logic [63:0] ref_tdata,
  input  wire logic        ref_tvalid,
  input  wire logic        ref_tlast,
  input  wire logic        ref_tuser,
  output logic             ref_tready,

  output logic      [31:0] fetch_data,
  output logic             fetch_valid,
  input  wire logic        fetch_ready,

  input  wire logic [63:0] gyro_data,
  input  wire logic        gyro_valid,
  output logic             gyro_ready,

  input  wire logic        apb_psel,
  input  wire logic        apb_penable,
  input  wire logic        apb_pwrite,
  input  wire logic [11:0] apb_paddr,
  input  wire logic [31:0] apb_pwdata,
  input  wire logic [3:0]  apb_pstrb,
  input  wire logic [2:0]  apb_pprot,
  output logic      [31:0] apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  input  wire logic        test_mode,
  input  wire logic        scan_en,
  input  wire logic [11:0] scan_in,
  output logic      [11:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Current RTL, which drives the bench
  // ---------------------------------------------------------------------------

  r11_tnr #(
    .SEARCH_RADIUS_X (SEARCH_RADIUS_X),
    .SEARCH_RADIUS_Y (SEARCH_RADIUS_Y)
  ) u_current (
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Release 1.0 RTL on the same inputs
  // ---------------------------------------------------------------------------

  logic        release_pix_in_tready;
  logic [15:0] release_pix_out_tdata;
  logic        release_pix_out_tvalid;
  logic        release_pix_out_tlast;
  logic [1:0]  release_pix_out_tuser;
  logic [31:0] release_mv_data;
  logic        release_mv_valid;
  logic        release_ref_tready;
  logic [31:0] release_fetch_data;
  logic        release_fetch_valid;
  logic        release_gyro_ready;
  logic [31:0] release_apb_prdata;
  logic        release_apb_pready;
  logic        release_apb_pslverr;
  logic [11:0] release_scan_out;

  r10_tnr #(
    .SEARCH_RADIUS_X (SEARCH_RADIUS_X),
    .SEARCH_RADIUS_Y (SEARCH_RADIUS_Y)
  ) u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .pix_in_tdata   (pix_in_tdata),
    .pix_in_tvalid  (pix_in_tvalid),
    .pix_in_tlast   (pix_in_tlast),
    .pix_in_tuser   (pix_in_tuser),
    .pix_in_tready  (release_pix_in_tready),
    .pix_out_tdata  (release_pix_out_tdata),
    .pix_out_tvalid (release_pix_out_tvalid),
    .pix_out_tlast  (release_pix_out_tlast),
    .pix_out_tuser  (release_pix_out_tuser),
    .pix_out_tready (pix_out_tready),
    .mv_data        (release_mv_data),
    .mv_valid       (release_mv_valid),
    .mv_ready       (mv_ready),
    .ref_tdata      (ref_tdata),
    .ref_tvalid     (ref_tvalid),
    .ref_tlast      (ref_tlast),
    .ref_tuser      (ref_tuser),
    .ref_tready     (release_ref_tready),
    .fetch_data     (release_fetch_data),
    .fetch_valid    (release_fetch_valid),
    .fetch_ready    (fetch_ready),
    .gyro_data      (gyro_data),
    .gyro_valid     (gyro_valid),
    .gyro_ready     (release_gyro_ready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (release_apb_prdata),
    .apb_pready     (release_apb_pready),
    .apb_pslverr    (release_apb_pslverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out)
  );

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  localparam int PRINT_LIMIT = 20;

  longint core_cycles = 0;
  longint apb_cycles  = 0;
  longint mismatches  = 0;
  longint allowed     = 0;
  longint port_mismatches [string];

  // With +lockstep_swap the two designs trade places in the comparison
  // only, so that release 1.0 is judged as the current RTL.
  bit swap = 1'b0;

  initial
    swap = $test$plusargs("lockstep_swap");

  // Unknown bits must match exactly, so the comparison uses !==. A difference
  // where may_differ is set and the current value is zero is counted apart.
  task automatic compare(input string port, input logic [31:0] current_value, input logic [31:0] release_value, bit may_differ = 1'b0);
    if (swap) begin
      automatic logic [31:0] value = current_value;
      current_value = release_value;
      release_value = value;
    end
    if (current_value === release_value)
      return;
    if (may_differ && current_value === 32'd0) begin
      allowed++;
      if (allowed <= PRINT_LIMIT)
        $display("LOCKSTEP ALLOWED %0.3fns %s new=%0h release=%0h", $realtime, port, current_value, release_value);
      return;
    end
    mismatches++;
    if (!port_mismatches.exists(port))
      port_mismatches[port] = 0;
    port_mismatches[port]++;
    if (mismatches <= PRINT_LIMIT)
      $display("LOCKSTEP MISMATCH %0.3fns %s new=%0h release=%0h", $realtime, port, current_value, release_value);
    if (mismatches == 1)
      $error("lockstep: %s of the current RTL differs from release 1.0", port);
  endtask

  // Before its first reset a domain's outputs are undefined in both designs.
  // Each domain is compared from the edge of its own clock that follows four
  // edges in a row sampling its reset low (two through the synchronizer, one
  // applying the synchronous reset, one of slack), and then at every edge to
  // the end of the run, later resets included.
  logic [3:0] core_reset_samples = 4'b1111;
  logic [3:0] apb_reset_samples  = 4'b1111;
  logic       core_compare       = 1'b0;
  logic       apb_compare        = 1'b0;

  // The first cycle of a reset is the first in which the second stage of a
  // two-flop synchronizer reads it low, and the edge after it judges it.
  // Release 1.0 clears its port registers only at that edge, while the
  // current RTL holds them low for the whole cycle. In that cycle the ports
  // below may differ where the current value is low, and the APB response
  // where the current one is all zero.
  wire core_first_cycle = core_reset_samples[2:1] == 2'b10;
  wire apb_first_cycle  = apb_reset_samples[2:1] == 2'b10;
  wire apb_at_rest      = (swap ? {release_apb_pready, release_apb_pslverr, release_apb_prdata}
                                : {apb_pready, apb_pslverr, apb_prdata}) == '0;

  // The run race starts frames against writes of FRAME_TIME and LINE_TIME,
  // which release 1.0 may take without gyro coverage, so its comparison ends
  // where the bench begins them.
  logic compare_ended = 1'b0;

  always @(posedge clk)
    if (tnr_tb.time_race_begun && !compare_ended) begin
      compare_ended <= 1'b1;
      $display("LOCKSTEP END %0.3fns: frame starts raced against time writes from here", $realtime);
    end

  always @(posedge clk) begin
    core_reset_samples <= {core_reset_samples[2:0], rst_n};
    if (!core_compare && core_reset_samples == 4'b0000) begin
      core_compare <= 1'b1;
      $display("LOCKSTEP START clk %0.3fns", $realtime);
    end
    if ((core_compare || core_reset_samples == 4'b0000) && !compare_ended) begin
      core_cycles++;
      compare("pix_in_tready",  32'(pix_in_tready),  32'(release_pix_in_tready), core_first_cycle);
      compare("pix_out_tdata",  32'(pix_out_tdata),  32'(release_pix_out_tdata));
      compare("pix_out_tvalid", 32'(pix_out_tvalid), 32'(release_pix_out_tvalid), core_first_cycle);
      compare("pix_out_tlast",  32'(pix_out_tlast),  32'(release_pix_out_tlast));
      compare("pix_out_tuser",  32'(pix_out_tuser),  32'(release_pix_out_tuser));
      compare("mv_data",        mv_data,             release_mv_data);
      compare("mv_valid",       32'(mv_valid),       32'(release_mv_valid), core_first_cycle);
      compare("ref_tready",     32'(ref_tready),     32'(release_ref_tready));
      compare("fetch_data",     fetch_data,          release_fetch_data);
      compare("fetch_valid",    32'(fetch_valid),    32'(release_fetch_valid));
      compare("gyro_ready",     32'(gyro_ready),     32'(release_gyro_ready), core_first_cycle);
      compare("scan_out",       32'(scan_out),       32'(release_scan_out));
    end
  end

  always @(posedge pclk) begin
    apb_reset_samples <= {apb_reset_samples[2:0], presetn};
    if (!apb_compare && apb_reset_samples == 4'b0000) begin
      apb_compare <= 1'b1;
      $display("LOCKSTEP START pclk %0.3fns", $realtime);
    end
    if ((apb_compare || apb_reset_samples == 4'b0000) && !compare_ended) begin
      apb_cycles++;
      compare("apb_prdata",  apb_prdata,          release_apb_prdata, apb_first_cycle && apb_at_rest);
      compare("apb_pready",  32'(apb_pready),     32'(release_apb_pready), apb_first_cycle && apb_at_rest);
      compare("apb_pslverr", 32'(apb_pslverr),    32'(release_apb_pslverr), apb_first_cycle && apb_at_rest);
    end
  end

  final begin
    foreach (port_mismatches[port])
      $display("LOCKSTEP PORT %s mismatches %0d", port, port_mismatches[port]);
    $display("LOCKSTEP COMPARED clk_cycles %0d pclk_cycles %0d mismatches %0d allowed %0d", core_cycles, apb_cycles,
             mismatches, allowed);
  end

endmodule

`default_nettype wire
