// ===========================================================================
// lnk_fifo.sv : asynchronous byte FIFO with Gray pointers
// ===========================================================================

module lnk_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  input  logic                     wr_en,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_full,
  output logic [$clog2(DEPTH):0]   wr_level,

  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  input  logic                     rd_en,
  output logic [WIDTH-1:0]         rd_data,
  output logic                     rd_empty
);

  localparam int ADDR = $clog2(DEPTH);

  logic [ADDR:0] wr_binary;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] rd_binary;
  logic [ADDR:0] rd_gray;

  // =========================================================================
  // Write side
  // =========================================================================

  logic [ADDR:0] rd_gray_synced;
  logic [ADDR:0] rd_binary_synced;
  logic [ADDR:0] wr_binary_next;
  logic          wr_take;

  assign wr_take = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + (ADDR + 1)'(wr_take);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // storage
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        storage[entry] <= '0;
      end else if (wr_take && wr_binary[ADDR-1:0] == ADDR'(entry)) begin
        storage[entry] <= wr_data;
      end
    end
  end

  // read pointer into write clock
  sync_2ff #(.WIDTH(ADDR + 1)) u_rd_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  always_comb begin
    rd_binary_synced[ADDR] = rd_gray_synced[ADDR];
    for (int bit_index = ADDR - 1; bit_index >= 0; bit_index--) begin
      rd_binary_synced[bit_index] = rd_binary_synced[bit_index + 1] ^ rd_gray_synced[bit_index];
    end
  end

  // full and level
  assign wr_full = wr_gray == {~rd_gray_synced[ADDR:ADDR-1], rd_gray_synced[ADDR-2:0]};
  assign wr_level = wr_binary - rd_binary_synced;

  // =========================================================================
  // Read side
  // =========================================================================

  logic [ADDR:0] wr_gray_synced;
  logic [ADDR:0] rd_binary_next;
  logic          rd_take;

  assign rd_take = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + (ADDR + 1)'(rd_take);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // write pointer into read clock
  sync_2ff #(.WIDTH(ADDR + 1)) u_wr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  // empty and data
  assign rd_empty = rd_gray == wr_gray_synced;
  assign rd_data = storage[rd_binary[ADDR-1:0]];

endmodule
