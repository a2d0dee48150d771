// ===========================================================================
// samp_capture.sv : sample input registers, word packer and FIFO
// ===========================================================================

module samp_capture (
  // sample clock domain
  input  logic        clk_samp,
  input  logic        rst_pointer_n,
  input  logic        samp_run,
  input  logic [1:0]  samp_i,
  input  logic [1:0]  samp_q,

  // core clock domain
  input  logic        clk,
  input  logic        rst_n,
  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_pop,
  input  logic        discard,
  output logic        pointer_moving
);

  // =========================================================================
  // Input registers
  // =========================================================================

  // Every flip-flop here is reset by the chip reset alone. A restart stops
  // the packer through samp_run, which changes only on clk_samp edges, so
  // the FIFO's write enable and word never change inside its flip-flops'
  // setup and hold window.
  logic [3:0] sample;

  always_ff @(posedge clk_samp or negedge rst_pointer_n) begin
    if (!rst_pointer_n) begin
      sample <= '0;
    end else begin
      sample <= {samp_i, samp_q};
    end
  end

  // =========================================================================
  // Word packer
  // =========================================================================

  // Samples shift in from the top, so after sixteen the earliest sits in
  // bits 3:0. Fifteen are held here and the sixteenth goes straight to the
  // FIFO.
  logic [59:0] packed_samples;
  logic [3:0]  sample_count;
  logic        word_done;

  assign word_done = samp_run && sample_count == 4'd15;

  always_ff @(posedge clk_samp or negedge rst_pointer_n) begin
    if (!rst_pointer_n) begin
      packed_samples <= '0;
      sample_count <= '0;
    end else if (!samp_run) begin
      packed_samples <= '0;
      sample_count <= '0;
    end else begin
      packed_samples <= {sample, packed_samples[59:4]};
      sample_count <= sample_count + 4'd1;
    end
  end

  // =========================================================================
  // Clock crossing
  // =========================================================================

  samp_fifo u_fifo (
    .wr_clk     (clk_samp),
    .wr_rst_n   (rst_pointer_n),
    .wr_en      (word_done),
    .wr_data    ({sample, packed_samples}),
    .rd_clk     (clk),
    .rd_rst_n   (rst_n),
    .rd_valid   (word_valid),
    .rd_data    (word_data),
    .rd_pop     (word_pop),
    .rd_discard (discard),
    .rd_moving  (pointer_moving)
  );

endmodule
