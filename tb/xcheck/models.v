// ===========================================================================
// models.v : four-state pad, clock gate and SRAM models
// ===========================================================================

`timescale 1ns / 1ps

// ---------------------------------------------------------------------------
// Pads
// ---------------------------------------------------------------------------

module sg13g2_IOPadIn (
  input  pad,
  output p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  output pad,
  input  c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

// ---------------------------------------------------------------------------
// Clock gate
// ---------------------------------------------------------------------------

// The latch starts unknown and opens while CLK is low.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
  reg open;

  always @(CLK or GATE or SCE)
    if (CLK !== 1'b1)
      open = (CLK === 1'b0) ? (GATE | SCE) : 1'bx;

  assign GCLK = CLK & open;
endmodule

// ---------------------------------------------------------------------------
// Single-port SRAM
// ---------------------------------------------------------------------------

// Contents and output start unknown. An unknown enable, write, read or
// address corrupts the output, and the memory too where a write may occur.
module trk_xcheck_sram #(
  parameter ROWS = 256,
  parameter ADDRESS_BITS = 8
) (
  input                         clk,
  input                         memory_enable,
  input                         write_enable,
  input                         read_enable,
  input      [ADDRESS_BITS-1:0] address,
  input      [63:0]             data_in,
  input      [63:0]             bit_mask,
  output reg [63:0]             data_out
);
  reg [63:0] rows [0:ROWS-1];
  integer row;

  initial data_out = {64{1'bx}};

  always @(posedge clk) begin
    if (memory_enable === 1'bx || (memory_enable === 1'b1 &&
        (^{write_enable, read_enable} === 1'bx || ^address === 1'bx))) begin
      data_out <= {64{1'bx}};
      if (write_enable !== 1'b0 && ^address === 1'bx)
        for (row = 0; row < ROWS; row = row + 1)
          rows[row] = {64{1'bx}};
      else if (write_enable !== 1'b0)
        rows[address] = {64{1'bx}};
    end else if (memory_enable === 1'b1) begin
      if (write_enable === 1'b1)
        rows[address] = (rows[address] & ~bit_mask) | (data_in & bit_mask);
      if (read_enable === 1'b1)
        data_out <= rows[address];
    end
  end
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  trk_xcheck_sram #(.ROWS(256), .ADDRESS_BITS(8)) core (
    .clk           (A_CLK),
    .memory_enable (A_MEN),
    .write_enable  (A_WEN),
    .read_enable   (A_REN),
    .address       (A_ADDR),
    .data_in       (A_DIN),
    .bit_mask      (A_BM),
    .data_out      (A_DOUT)
  );
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  trk_xcheck_sram #(.ROWS(64), .ADDRESS_BITS(6)) core (
    .clk           (A_CLK),
    .memory_enable (A_MEN),
    .write_enable  (A_WEN),
    .read_enable   (A_REN),
    .address       (A_ADDR),
    .data_in       (A_DIN),
    .bit_mask      (A_BM),
    .data_out      (A_DOUT)
  );
endmodule
