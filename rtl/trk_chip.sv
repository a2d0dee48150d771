// ===========================================================================
// trk_chip.sv : chip top with pad ring
// ===========================================================================

module trk_chip (
  input  wire       clk_core,
  input  wire       clk_samp,
  input  wire       clk_lnk,
  input  wire       rst_n,
  input  wire       rst_samp_n,
  input  wire [1:0] samp_i,
  input  wire [1:0] samp_q,
  input  wire [7:0] lnk_rxd,
  input  wire       lnk_rx_valid,
  output wire       lnk_rx_ready,
  output wire [7:0] lnk_txd,
  output wire       lnk_tx_valid,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [5:0] scan_in,
  output wire [5:0] scan_out
);

  // =========================================================================
  // Input pads
  // =========================================================================

  logic       clk_core_pad;
  logic       clk_samp_pad;
  logic       clk_lnk_pad;
  logic       rst_n_pad;
  logic       rst_samp_n_pad;
  logic [1:0] samp_i_pad;
  logic [1:0] samp_q_pad;
  logic [7:0] lnk_rxd_pad;
  logic       lnk_rx_valid_pad;
  logic       test_mode_pad;
  logic       scan_en_pad;
  logic [5:0] scan_in_pad;

  sg13g2_IOPadIn pad_clk_core     (.pad (clk_core),     .p2c (clk_core_pad));
  sg13g2_IOPadIn pad_clk_samp     (.pad (clk_samp),     .p2c (clk_samp_pad));
  sg13g2_IOPadIn pad_clk_lnk      (.pad (clk_lnk),      .p2c (clk_lnk_pad));
  sg13g2_IOPadIn pad_rst_n        (.pad (rst_n),        .p2c (rst_n_pad));
  sg13g2_IOPadIn pad_rst_samp_n   (.pad (rst_samp_n),   .p2c (rst_samp_n_pad));
  sg13g2_IOPadIn pad_lnk_rx_valid (.pad (lnk_rx_valid), .p2c (lnk_rx_valid_pad));
  sg13g2_IOPadIn pad_test_mode    (.pad (test_mode),    .p2c (test_mode_pad));

  for (genvar i = 0; i < 2; i++) begin : pad_samp
    sg13g2_IOPadIn pad_i (.pad (samp_i[i]), .p2c (samp_i_pad[i]));
    sg13g2_IOPadIn pad_q (.pad (samp_q[i]), .p2c (samp_q_pad[i]));
  end

  for (genvar i = 0; i < 8; i++) begin : pad_lnk_rxd
    sg13g2_IOPadIn pad (.pad (lnk_rxd[i]), .p2c (lnk_rxd_pad[i]));
  end

  // Scan inputs have no load until the chains are stitched, so their pads
  // are kept through synthesis.
  (* keep *) sg13g2_IOPadIn pad_scan_en (.pad (scan_en), .p2c (scan_en_pad));

  for (genvar i = 0; i < 6; i++) begin : pad_scan_in
    (* keep *) sg13g2_IOPadIn pad (.pad (scan_in[i]), .p2c (scan_in_pad[i]));
  end

  // =========================================================================
  // Output pads
  // =========================================================================

  logic       lnk_rx_ready_core;
  logic [7:0] lnk_txd_core;
  logic       lnk_tx_valid_core;

  // scan outputs tied low until the chains are stitched
  logic [5:0] scan_out_core;

  assign scan_out_core = '0;

  sg13g2_IOPadOut16mA pad_lnk_rx_ready (.pad (lnk_rx_ready), .c2p (lnk_rx_ready_core));
  sg13g2_IOPadOut16mA pad_lnk_tx_valid (.pad (lnk_tx_valid), .c2p (lnk_tx_valid_core));

  for (genvar i = 0; i < 8; i++) begin : pad_lnk_txd
    sg13g2_IOPadOut16mA pad (.pad (lnk_txd[i]), .c2p (lnk_txd_core[i]));
  end

  for (genvar i = 0; i < 6; i++) begin : pad_scan_out
    sg13g2_IOPadOut16mA pad (.pad (scan_out[i]), .c2p (scan_out_core[i]));
  end

  // =========================================================================
  // Supply pads
  // =========================================================================

  for (genvar i = 0; i < 3; i++) begin : pad_supply_north
    (* keep *) sg13g2_IOPadVdd   pad_vdd   ();
    (* keep *) sg13g2_IOPadVss   pad_vss   ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss ();
  end

  // Core supply pairs on the south, west and north sides
  for (genvar i = 0; i < 6; i++) begin : pad_core_supply
    (* keep *) sg13g2_IOPadVdd pad_vdd ();
    (* keep *) sg13g2_IOPadVss pad_vss ();
  end

  (* keep *) sg13g2_IOPadVdd   pad_vdd_east   ();
  (* keep *) sg13g2_IOPadVss   pad_vss_east   ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_east ();

  // =========================================================================
  // Core
  // =========================================================================

  trk_core u_core (
    .clk_core     (clk_core_pad),
    .clk_samp     (clk_samp_pad),
    .clk_lnk      (clk_lnk_pad),
    .rst_n        (rst_n_pad),
    .rst_samp_n   (rst_samp_n_pad),
    .test_mode    (test_mode_pad),
    .samp_i       (samp_i_pad),
    .samp_q       (samp_q_pad),
    .lnk_rxd      (lnk_rxd_pad),
    .lnk_rx_valid (lnk_rx_valid_pad),
    .lnk_rx_ready (lnk_rx_ready_core),
    .lnk_txd      (lnk_txd_core),
    .lnk_tx_valid (lnk_tx_valid_core)
  );

endmodule
