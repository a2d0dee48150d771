// ===========================================================================
// xcheck_tb.v : unknown outputs after reset, four-state
// ===========================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  parameter real    CORE_PERIOD   = 7.5;
  parameter real    SAMPLE_PERIOD = 24.43;
  parameter real    LINK_PERIOD   = 20.0;
  parameter integer RESET_CYCLES  = 20;
  parameter integer RUN_CYCLES    = 400;

  // Checks start after the two-stage reset synchronizers, with margin.
  parameter integer SETTLE_EDGES  = 6;

  // =========================================================================
  // Chip
  // =========================================================================

  reg        clk_core     = 1'b0;
  reg        clk_samp     = 1'b0;
  reg        clk_lnk      = 1'b0;
  reg        rst_n        = 1'b0;
  reg        rst_samp_n   = 1'b0;
  reg  [1:0] samp_i       = 2'b00;
  reg  [1:0] samp_q       = 2'b00;
  reg  [7:0] lnk_rxd      = 8'h00;
  reg        lnk_rx_valid = 1'b0;
  wire       lnk_rx_ready;
  wire [7:0] lnk_txd;
  wire       lnk_tx_valid;
  reg        test_mode    = 1'b0;
  reg        scan_en      = 1'b0;
  reg  [5:0] scan_in      = 6'b000000;
  wire [5:0] scan_out;

  trk_chip dut (
    .clk_core     (clk_core),
    .clk_samp     (clk_samp),
    .clk_lnk      (clk_lnk),
    .rst_n        (rst_n),
    .rst_samp_n   (rst_samp_n),
    .samp_i       (samp_i),
    .samp_q       (samp_q),
    .lnk_rxd      (lnk_rxd),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_rx_ready (lnk_rx_ready),
    .lnk_txd      (lnk_txd),
    .lnk_tx_valid (lnk_tx_valid),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  always #(CORE_PERIOD / 2.0)   clk_core = ~clk_core;
  always #(SAMPLE_PERIOD / 2.0) clk_samp = ~clk_samp;
  always #(LINK_PERIOD / 2.0)   clk_lnk  = ~clk_lnk;

  // =========================================================================
  // Checks
  // =========================================================================

  reg     released   = 1'b0;
  integer core_edges = 0;
  integer link_edges = 0;
  integer checked    = 0;
  integer unknown    = 0;
  reg     ready_seen = 1'b0;

  task check_outputs;
    input [8*8-1:0] clock_name;
    begin
      checked = checked + 1;
      if (lnk_rx_ready === 1'b1)
        ready_seen = 1'b1;
      // every output: the controls, the data byte and the tied scan outputs
      if (^{lnk_rx_ready, lnk_tx_valid, lnk_txd, scan_out} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("%0.1f ns  %0s edge: lnk_rx_ready %b lnk_tx_valid %b lnk_txd %b scan_out %b",
                   $realtime, clock_name, lnk_rx_ready, lnk_tx_valid, lnk_txd, scan_out);
      end
    end
  endtask

  always @(posedge clk_core)
    if (released) begin
      core_edges = core_edges + 1;
      if (core_edges > SETTLE_EDGES)
        check_outputs("clk_core");
    end

  always @(posedge clk_lnk)
    if (released) begin
      link_edges = link_edges + 1;
      if (link_edges > SETTLE_EDGES)
        check_outputs("clk_lnk");
    end

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #1.0;
    rst_samp_n = 1'b1;
    rst_n = 1'b1;
    released = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);
    #1.0;

    $display("%0d edges checked after release, %0d with an unknown output", checked, unknown);
    if (unknown != 0)
      $display("XCHECK FAIL unknown outputs after reset");
    else if (!ready_seen)
      $display("XCHECK FAIL lnk_rx_ready never rose after reset");
    else if (checked < RUN_CYCLES)
      $display("XCHECK FAIL only %0d edges checked", checked);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
