// ===========================================================================
// lnk_if.sv : host link pad registers and byte FIFOs
// ===========================================================================

module lnk_if (
  // link side
  input  logic       clk_lnk,
  input  logic       rst_lnk_n,
  input  logic [7:0] rxd_i,
  input  logic       rx_valid_i,
  output logic       rx_ready_o,
  output logic [7:0] txd_o,
  output logic       tx_valid_o,

  // core side
  input  logic       clk_core,
  input  logic       rst_core_n,
  output logic       rx_byte_valid,
  output logic [7:0] rx_byte,
  input  logic       rx_byte_pop,
  input  logic       tx_byte_push,
  input  logic [7:0] tx_byte,
  output logic       tx_full
);

  localparam int DEPTH = 8;
  localparam int LEVEL_BITS = $clog2(DEPTH) + 1;

  // =========================================================================
  // Core running flag
  // =========================================================================

  // The ready output waits for the core so that no byte is taken while
  // the parser behind the FIFO is still held in reset.
  logic core_running;
  logic core_running_lnk;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  sync_2ff #(.WIDTH(1)) u_core_running_sync (
    .clk   (clk_lnk),
    .rst_n (rst_lnk_n),
    .d     (core_running),
    .q     (core_running_lnk)
  );

  // =========================================================================
  // Receive
  // =========================================================================

  logic [7:0]            rx_data_in;
  logic                  rx_taken;
  logic [LEVEL_BITS-1:0] rx_fifo_level;
  logic                  rx_fifo_empty;

  // input registers
  always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
    if (!rst_lnk_n) begin
      rx_data_in <= '0;
      rx_taken <= 1'b0;
    end else begin
      rx_data_in <= rxd_i;
      rx_taken <= rx_valid_i & rx_ready_o;
    end
  end

  // ready with room for the byte in flight
  always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
    if (!rst_lnk_n) begin
      rx_ready_o <= 1'b0;
    end else begin
      rx_ready_o <= core_running_lnk && (rx_fifo_level + LEVEL_BITS'(rx_taken) <= LEVEL_BITS'(DEPTH - 2));
    end
  end

  lnk_fifo #(.WIDTH(8), .DEPTH(DEPTH)) u_rx_fifo (
    .wr_clk   (clk_lnk),
    .wr_rst_n (rst_lnk_n),
    .wr_en    (rx_taken),
    .wr_data  (rx_data_in),
    .wr_full  (),
    .wr_level (rx_fifo_level),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_n),
    .rd_en    (rx_byte_pop),
    .rd_data  (rx_byte),
    .rd_empty (rx_fifo_empty)
  );

  assign rx_byte_valid = ~rx_fifo_empty;

  // =========================================================================
  // Transmit
  // =========================================================================

  logic [7:0]            tx_fifo_data;
  logic                  tx_fifo_empty;

  lnk_fifo #(.WIDTH(8), .DEPTH(DEPTH)) u_tx_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_n),
    .wr_en    (tx_byte_push),
    .wr_data  (tx_byte),
    .wr_full  (tx_full),
    .wr_level (),
    .rd_clk   (clk_lnk),
    .rd_rst_n (rst_lnk_n),
    .rd_en    (1'b1),
    .rd_data  (tx_fifo_data),
    .rd_empty (tx_fifo_empty)
  );

  // output registers
  always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
    if (!rst_lnk_n) begin
      txd_o <= '0;
      tx_valid_o <= 1'b0;
    end else begin
      tx_valid_o <= ~tx_fifo_empty;
      if (!tx_fifo_empty) begin
        txd_o <= tx_fifo_data;
      end
    end
  end

endmodule
