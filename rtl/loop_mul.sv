// ===========================================================================
// loop_mul.sv : serial signed multiplier for the loop unit
// ===========================================================================

module loop_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  output logic        busy,
  output logic [63:0] product
);

  // One multiplier bit per cycle, 32 cycles a product. The top bit of the
  // multiplier has negative weight, so the last step subtracts.

  logic [32:0] high;
  logic [31:0] low;
  logic [31:0] addend;
  logic [4:0]  count;
  logic [33:0] partial;

  // step sum
  always_comb begin
    partial = {high[32], high};
    if (low[0]) begin
      if (count == 5'd31) begin
        partial = {high[32], high} - {{2{addend[31]}}, addend};
      end else begin
        partial = {high[32], high} + {{2{addend[31]}}, addend};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high <= '0;
      low <= '0;
      addend <= '0;
      count <= '0;
      busy <= 1'b0;
    end else if (start) begin
      high <= '0;
      low <= multiplier;
      addend <= multiplicand;
      count <= '0;
      busy <= 1'b1;
    end else if (busy) begin
      high <= partial[33:1];
      low <= {partial[0], low[31:1]};
      count <= count + 5'd1;
      if (count == 5'd31) begin
        busy <= 1'b0;
      end
    end
  end

  assign product = {high[31:0], low};

endmodule
