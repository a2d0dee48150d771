// ===========================================================================
// clk_rst.sv : reset synchronizers, clock gates and test controls
// ===========================================================================

module clk_rst (
  input  logic       clk_core,
  input  logic       clk_samp,
  input  logic       clk_lnk,
  input  logic       rst_n,
  input  logic       rst_samp_n,
  input  logic       test_mode,

  // restart hold from the delay-line control
  input  logic       core_hold,

  // gate enables
  input  logic [3:0] eng_clk_en,
  input  logic       loop_clk_en,

  // resets
  output logic       rst_core_n,
  output logic       rst_lnk_n,
  output logic       rst_samp_run_n,
  output logic       rst_samp_pointer_n,

  // sample side running, in the pointer's reset domain
  output logic       samp_run,

  // sample side out of reset, seen by the core
  output logic       samp_active,

  // gated clocks
  output logic [3:0] clk_eng,
  output logic       clk_loop
);

  // =========================================================================
  // Reset synchronizers
  // =========================================================================

  logic samp_run_request_n;
  logic core_sync_n;
  logic lnk_sync_n;
  logic samp_run_sync_n;
  logic samp_pointer_sync_n;
  logic samp_run_q;

  // The hold is a core register, so it asserts the sample-domain reset
  // asynchronously and releases it through the sample synchronizer. In test
  // mode the hold is masked, since it is a scan flip-flop whose shifted
  // data would otherwise reset the synchronizer on the clk_samp chain.
  assign samp_run_request_n = rst_n & rst_samp_n & (test_mode | ~core_hold);

  sync_2ff #(.WIDTH(1)) u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  sync_2ff #(.WIDTH(1)) u_lnk_reset (
    .clk   (clk_lnk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (lnk_sync_n)
  );

  sync_2ff #(.WIDTH(1)) u_samp_run_reset (
    .clk   (clk_samp),
    .rst_n (samp_run_request_n),
    .d     (1'b1),
    .q     (samp_run_sync_n)
  );

  sync_2ff #(.WIDTH(1)) u_samp_pointer_reset (
    .clk   (clk_samp),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (samp_pointer_sync_n)
  );

  // The packer and the FIFO's write side are reset by the chip reset alone
  // and run on this flag, which changes only on clk_samp edges, so no
  // flip-flop that writes the FIFO sees the restart's asynchronous edge. The
  // flag is the one flip-flop that takes the run reset as data, with a whole
  // clk_samp period to settle. It rises one edge after the run reset's
  // release, and the packer takes the sample register from then on.
  always_ff @(posedge clk_samp or negedge rst_n) begin
    if (!rst_n) begin
      samp_run_q <= 1'b0;
    end else begin
      samp_run_q <= samp_run_sync_n;
    end
  end

  assign samp_run = samp_run_q;

  // pins straight to the flip-flops in test mode
  assign rst_core_n = test_mode ? rst_n : core_sync_n;
  assign rst_lnk_n = test_mode ? rst_n : lnk_sync_n;
  assign rst_samp_run_n = test_mode ? (rst_n & rst_samp_n) : samp_run_sync_n;
  assign rst_samp_pointer_n = test_mode ? rst_n : samp_pointer_sync_n;

  // =========================================================================
  // Sample-side state
  // =========================================================================

  sync_2ff #(.WIDTH(1)) u_samp_active_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_samp_run_n),
    .q     (samp_active)
  );

  // =========================================================================
  // Clock gates
  // =========================================================================

  for (genvar e = 0; e < 4; e++) begin : engine_gate
    clk_gate u_gate (
      .clk       (clk_core),
      .enable    (eng_clk_en[e]),
      .test_mode (test_mode),
      .clk_gated (clk_eng[e])
    );
  end

  clk_gate u_loop_gate (
    .clk       (clk_core),
    .enable    (loop_clk_en),
    .test_mode (test_mode),
    .clk_gated (clk_loop)
  );

endmodule
