// ===========================================================================
// scan_tb.sv : scan shift bench on the layout netlist
// ===========================================================================

`timescale 1ns/10ps

module scan_tb;

  localparam int  CHAINS     = 6;
  localparam int  MAX_SHIFTS = 16384;
  localparam real PERIOD     = 50.0;

  // =========================================================================
  // Chip
  // =========================================================================

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               lnk_rx_ready;
  wire  [7:0]        lnk_txd;
  wire               lnk_tx_valid;

  trk_chip dut (
    .clk_core     (clk),
    .clk_samp     (clk),
    .clk_lnk      (clk),
    .rst_n        (rst_n),
    .rst_samp_n   (rst_n),
    .samp_i       (2'b00),
    .samp_q       (2'b00),
    .lnk_rxd      (8'h00),
    .lnk_rx_valid (1'b0),
    .lnk_rx_ready (lnk_rx_ready),
    .lnk_txd      (lnk_txd),
    .lnk_tx_valid (lnk_tx_valid),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // =========================================================================
  // Chain lengths
  // =========================================================================

  int length [CHAINS];
  int longest;
  int shifts;

  initial begin
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      longest = (value > longest) ? value : longest;
    end
    shifts = longest + 100;
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN FAIL: %0d shifts exceed the bench's %0d", shifts, MAX_SHIFTS);
      $fatal(1);
    end
  end

  // =========================================================================
  // Pattern
  // =========================================================================

  // One 23-bit PRBS per chain, seeded apart, so a chain that is one flop
  // short or long, or wired to a neighbour, gives a different sequence.
  logic [22:0] prbs [CHAINS];
  logic        pattern [CHAINS][MAX_SHIFTS];

  function automatic logic [22:0] prbs_step(logic [22:0] state);
    return {state[21:0], state[22] ^ state[17]};
  endfunction

  // =========================================================================
  // Shift
  // =========================================================================

  int errors [CHAINS];
  int unknowns [CHAINS];

  initial begin
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 23'h5A5A5A + 23'h1F3B7 * chain;
      errors[chain] = 0;
      unknowns[chain] = 0;
    end

    // Test mode takes every reset from rst_n, so all flops clear first.
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        prbs[chain] = prbs_step(prbs[chain]);
        scan_in[chain] = prbs[chain][0];
        pattern[chain][cycle] = prbs[chain][0];
      end
      @(posedge clk);
      @(negedge clk);

      // After cycle n the last flop holds the bit shifted in at cycle
      // n - length + 1, and the reset value before that.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          expected = pattern[chain][cycle + 1 - length[chain]];
        end else begin
          expected = 1'b0;
        end
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
          unknowns[chain]++;
          if (unknowns[chain] <= 5) begin
            $display("chain %0d cycle %0d: scan_out is %b", chain, cycle, scan_out[chain]);
          end
        end else if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 5) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
    end

    // =======================================================================
    // Result
    // =======================================================================

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d length %0d: %0d mismatches, %0d unknown, %0d shifts",
                 chain, length[chain], errors[chain], unknowns[chain], shifts);
        if (errors[chain] || unknowns[chain]) begin
          failed++;
        end
      end
      if (failed) begin
        $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $fatal(1);
      end
      $display("SCAN PASS: %0d chains", CHAINS);
      $finish;
    end
  end

endmodule
