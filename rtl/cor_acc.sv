// ===========================================================================
// cor_acc.sv : 24-bit sum in two carry-registered halves
// ===========================================================================

module cor_acc (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              add_valid,
  input  logic              add_first,
  input  logic signed [8:0] addend,
  input  logic              carry_valid,
  input  logic              carry_first,
  output logic [23:0]       total
);

  // The upper half takes the carry and sign of the lower half one cycle
  // later, so no carry chain is longer than 13 bits. total is the complete
  // sum in the cycle where carry_valid is high.

  logic [11:0] low;
  logic [11:0] high;
  logic        carry;
  logic        sign;
  logic [12:0] low_sum;
  logic [11:0] high_base;
  logic [11:0] high_sum;

  // lower half
  assign low_sum = {1'b0, add_first ? 12'd0 : low} + {1'b0, {3{addend[8]}}, addend};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
      carry <= 1'b0;
      sign <= 1'b0;
    end else if (add_valid) begin
      low <= low_sum[11:0];
      carry <= low_sum[12];
      sign <= addend[8];
    end
  end

  // upper half
  assign high_base = carry_first ? 12'd0 : high;
  assign high_sum = high_base + {12{sign}} + {11'd0, carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high <= '0;
    end else if (carry_valid) begin
      high <= high_sum;
    end
  end

  assign total = {high_sum, low};

endmodule
