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

  // Radix-4 Booth steps, two multiplier bits each, so the signed multiplier
  // needs no final subtraction. A step adds in two cycles, the low half in
  // place first, which keeps a product at 32 cycles. Each digit is recoded
  // into registers while the step before it finishes.

  logic [31:0] high;
  logic [31:0] low;
  logic [31:0] addend;
  logic [3:0]  count;
  logic        upper_cycle;
  logic        lower_carry;
  logic        zero;
  logic        double;
  logic        negative;

  // Booth digit of a bit pair and the bit below it
  function automatic logic [2:0] recode(input logic [2:0] bits);
    logic none;
    none = bits == 3'b000 || bits == 3'b111;
    return {none, bits == 3'b011 || bits == 3'b100, bits[2] && !none};
  endfunction

  // A negative multiple is inverted here and completed by the carry in.
  logic [33:0] multiple;

  always_comb begin
    multiple = double ? {addend[31], addend, 1'b0} : {{2{addend[31]}}, addend};
    if (zero) begin
      multiple = '0;
    end
    if (negative) begin
      multiple = ~multiple;
    end
  end

  // step halves
  logic [17:0] lower_sum;
  logic [16:0] upper_sum;

  assign lower_sum = {1'b0, high[16:0]} + {1'b0, multiple[16:0]} + 18'(negative);
  assign upper_sum = {{2{high[31]}}, high[31:17]} + multiple[33:17] + 17'(lower_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high <= '0;
      low <= '0;
      addend <= '0;
      count <= '0;
      upper_cycle <= 1'b0;
      lower_carry <= 1'b0;
      zero <= 1'b0;
      double <= 1'b0;
      negative <= 1'b0;
      busy <= 1'b0;
    end else if (start) begin
      high <= '0;
      low <= multiplier;
      addend <= multiplicand;
      count <= '0;
      upper_cycle <= 1'b0;
      {zero, double, negative} <= recode({multiplier[1:0], 1'b0});
      busy <= 1'b1;
    end else if (busy) begin
      upper_cycle <= !upper_cycle;
      if (!upper_cycle) begin
        {lower_carry, high[16:0]} <= lower_sum;
      end else begin
        high <= {upper_sum, high[16:2]};
        low <= {high[1:0], low[31:2]};
        {zero, double, negative} <= recode(low[3:1]);
        count <= count + 4'd1;
        if (count == 4'd15) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign product = {high, low};

endmodule
