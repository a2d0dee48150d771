// ===========================================================================
// samp_fifo.sv : four-word Gray FIFO from sample to core clock
// ===========================================================================

module samp_fifo (
  // sample side
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [63:0] wr_data,

  // core side
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_pop,
  input  logic        rd_discard,
  output logic        rd_moving
);

  // =========================================================================
  // Write side
  // =========================================================================

  // The write side is reset by the chip reset only. A sample-domain restart
  // leaves the pointer where it is, so the synchronized Gray value never
  // jumps by more than one bit.
  logic [63:0] memory [4];
  logic [2:0]  wr_binary;
  logic [2:0]  wr_gray;
  logic [2:0]  wr_binary_next;

  assign wr_binary_next = wr_binary + 3'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      memory[0] <= '0;
      memory[1] <= '0;
      memory[2] <= '0;
      memory[3] <= '0;
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      memory[wr_binary[1:0]] <= wr_data;
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // =========================================================================
  // Read side
  // =========================================================================

  logic [2:0] wr_gray_sync;
  logic [2:0] wr_gray_last;
  logic [2:0] wr_binary_sync;
  logic [2:0] rd_binary;
  logic [2:0] rd_gray;

  sync_2ff #(.WIDTH(3)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign wr_binary_sync[2] = wr_gray_sync[2];
  assign wr_binary_sync[1] = wr_gray_sync[2] ^ wr_gray_sync[1];
  assign wr_binary_sync[0] = wr_gray_sync[2] ^ wr_gray_sync[1] ^ wr_gray_sync[0];

  assign rd_gray = rd_binary ^ (rd_binary >> 1);
  assign rd_valid = rd_gray != wr_gray_sync;
  assign rd_data = memory[rd_binary[1:0]];
  assign rd_moving = wr_gray_sync != wr_gray_last;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      wr_gray_last <= '0;
    end else begin
      wr_gray_last <= wr_gray_sync;
      if (rd_discard) begin
        rd_binary <= wr_binary_sync;
      end else if (rd_pop && rd_valid) begin
        rd_binary <= rd_binary + 3'd1;
      end
    end
  end

endmodule
