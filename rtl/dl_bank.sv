// ===========================================================================
// dl_bank.sv : delay-line bank with pin-edge registers
// ===========================================================================

module dl_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // access, one cycle ahead of the pin edge
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] wdata,

  // captured read data, zero when no read
  output logic [63:0] rdata,
  output logic        rdata_valid
);

  // =========================================================================
  // Pin-edge registers
  // =========================================================================

  logic        enable_pin;
  logic        write_pin;
  logic        read_pin;
  logic [7:0]  row_pin;
  logic [63:0] wdata_pin;

  // The write data loads every cycle. Gated by the bank select, its 64
  // enables put the select decode and a 64-way fanout into one cycle. The
  // band's write-data register changes only when a word is written, so the
  // pin registers do not toggle more often.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_pin <= 1'b0;
      write_pin <= 1'b0;
      read_pin <= 1'b0;
      row_pin <= '0;
      wdata_pin <= '0;
    end else begin
      enable_pin <= select;
      write_pin <= select & write;
      read_pin <= select & ~write;
      if (select) begin
        row_pin <= row;
      end
      wdata_pin <= wdata;
    end
  end

  // =========================================================================
  // Macro
  // =========================================================================

  logic [63:0] sram_rdata;

  sram_256x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (enable_pin),
    .write     (write_pin),
    .read      (read_pin),
    .addr      (row_pin),
    .wdata     (wdata_pin),
    .rdata     (sram_rdata)
  );

  // =========================================================================
  // Read capture
  // =========================================================================

  // The capture register is cleared when the bank did not read, so the band
  // and centre multiplexers downstream reduce to OR trees.
  logic read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      rdata <= '0;
      rdata_valid <= 1'b0;
    end else begin
      read_done <= read_pin & ~test_mode;
      rdata_valid <= read_done;
      if (read_done) begin
        rdata <= sram_rdata;
      end else begin
        rdata <= '0;
      end
    end
  end

endmodule
