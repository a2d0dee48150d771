// ===========================================================================
// cor_engine.sv : correlator engine, products, wipe and sums
// ===========================================================================

module cor_engine
  import trk_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                str_valid,
  input  logic                str_first,
  input  logic                str_last,
  input  logic [7:0]          str_pair,

  input  logic                ctx_we,
  input  logic [31:0]         ctx_car_phase,
  input  logic [31:0]         ctx_car_rate,
  input  logic [31:0]         ctx_chip_phase,
  input  logic [31:0]         ctx_chip_rate,
  input  logic [3*LAGS-1:0]   ctx_lags,

  input  logic [3:0]          dump_addr,
  output logic [31:0]         dump_data,
  output logic                dump_valid
);

  localparam int TERMS = LAGS + 1;
  localparam int SUMS = 2 * TERMS;

  // =========================================================================
  // Sample arithmetic
  // =========================================================================

  // product of two components, sign and magnitude coded
  function automatic logic signed [4:0] multiply(input logic [1:0] left, input logic [1:0] right);
    logic signed [4:0] magnitude;
    case ({left[0], right[0]})
      2'b00:   magnitude = 5'sd1;
      2'b11:   magnitude = 5'sd9;
      default: magnitude = 5'sd3;
    endcase
    return (left[1] ^ right[1]) ? -magnitude : magnitude;
  endfunction

  // product times an NCO weight of 1 or 2
  function automatic logic signed [7:0] weigh(input logic signed [5:0] value, input logic double, input logic negative);
    logic signed [7:0] wide;
    logic signed [7:0] scaled;
    wide = 8'(value);
    scaled = double ? (wide <<< 1) : wide;
    return negative ? -scaled : scaled;
  endfunction

  // =========================================================================
  // Next context
  // =========================================================================

  // A write in the cycle of a first pair is too late for that pass, which
  // starts from the context held before the write.
  logic [31:0]       next_car_phase;
  logic [31:0]       next_car_rate;
  logic [31:0]       next_chip_phase;
  logic [31:0]       next_chip_rate;
  logic [3*LAGS-1:0] next_lags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_car_phase <= '0;
      next_car_rate <= '0;
      next_chip_phase <= '0;
      next_chip_rate <= '0;
      next_lags <= '0;
    end else if (ctx_we) begin
      next_car_phase <= ctx_car_phase;
      next_car_rate <= ctx_car_rate;
      next_chip_phase <= ctx_chip_phase;
      next_chip_rate <= ctx_chip_rate;
      next_lags <= ctx_lags;
    end
  end

  // =========================================================================
  // Stage A: sample window and active lags
  // =========================================================================

  logic              start;
  logic [9:0][3:0]   window;
  logic [2:0]        pair_index;
  logic [3*LAGS-1:0] lags;
  logic              a_valid;
  logic              a_first;
  logic              a_last;

  assign start = str_valid & str_first;

  // The window takes the stream straight from the ports. Samples
  // 8 and 9 are the incoming pair, 0 to 7 the eight before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (str_valid) begin
      window <= {str_pair, window[9:2]};
    end
  end

  // pair count, saturating once no lag can reach the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= '0;
    end else if (start) begin
      pair_index <= '0;
    end else if (str_valid && pair_index != 3'd4) begin
      pair_index <= pair_index + 3'd1;
    end
  end

  // active lags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lags <= '0;
    end else if (start) begin
      lags <= next_lags;
    end
  end

  // stream marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
    end else begin
      a_valid <= str_valid;
      a_first <= str_first;
      a_last <= str_last;
    end
  end

  // =========================================================================
  // Stage A: squared and lag products
  // =========================================================================

  logic [1:0][TERMS-1:0][5:0] product_real;
  logic [1:0][TERMS-1:0][5:0] product_imag;

  for (genvar sample = 0; sample < 2; sample++) begin : g_product
    logic [3:0] current;
    logic [3:0] position;

    assign current = window[8 + sample];
    assign position = {pair_index, 1'b0} + 4'(sample);

    // squared sample
    assign product_real[sample][0] = 6'(multiply(current[3:2], current[3:2])) - 6'(multiply(current[1:0], current[1:0]));
    assign product_imag[sample][0] = 6'(multiply(current[3:2], current[1:0])) <<< 1;

    // lag products, zero before the pass start
    for (genvar slot = 0; slot < LAGS; slot++) begin : g_slot
      logic [2:0] lag;
      logic [3:0] prior;
      logic       masked;

      assign lag = lags[3 * slot +: 3];
      assign prior = window[7 + sample - int'(lag)];
      assign masked = (position <= {1'b0, lag});

      assign product_real[sample][slot + 1] = masked ? 6'd0 : 6'(multiply(current[3:2], prior[3:2])) + 6'(multiply(current[1:0], prior[1:0]));
      assign product_imag[sample][slot + 1] = masked ? 6'd0 : 6'(multiply(current[1:0], prior[3:2])) - 6'(multiply(current[3:2], prior[1:0]));
    end
  end

  // =========================================================================
  // Stage B: product registers and NCOs
  // =========================================================================

  logic [1:0][TERMS-1:0][5:0] b_real;
  logic [1:0][TERMS-1:0][5:0] b_imag;
  logic                       b_valid;
  logic                       b_first;
  logic                       b_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_real <= '0;
      b_imag <= '0;
    end else if (a_valid) begin
      b_real <= product_real;
      b_imag <= product_imag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_last <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_first <= a_valid & a_first;
      b_last <= a_valid & a_last;
    end
  end

  // carrier and chip-rate NCOs
  logic [1:0][2:0] car_code;
  logic [1:0][2:0] chip_code;
  logic [31:0]     car_end_phase;
  logic [31:0]     chip_end_phase;

  cor_nco u_car_nco (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .step        (str_valid),
    .start_phase (next_car_phase),
    .start_rate  (next_car_rate),
    .advance     (a_valid),
    .last        (a_last),
    .early_code  (car_code[0]),
    .late_code   (car_code[1]),
    .end_phase   (car_end_phase)
  );

  cor_nco u_chip_nco (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .step        (str_valid),
    .start_phase (next_chip_phase),
    .start_rate  (next_chip_rate),
    .advance     (a_valid),
    .last        (a_last),
    .early_code  (chip_code[0]),
    .late_code   (chip_code[1]),
    .end_phase   (chip_end_phase)
  );

  // =========================================================================
  // Stage B: wipe and pair sums
  // =========================================================================

  logic [SUMS-1:0][8:0] pair_sum;

  for (genvar term = 0; term < TERMS; term++) begin : g_wipe
    logic [1:0][7:0] wiped_real;
    logic [1:0][7:0] wiped_imag;

    for (genvar sample = 0; sample < 2; sample++) begin : g_sample
      logic [2:0] code;
      logic       cos_double;
      logic       cos_negative;
      logic       sin_double;
      logic       sin_negative;

      assign code = (term == 0) ? car_code[sample] : chip_code[sample];
      assign cos_double = (code[1] == code[0]);
      assign cos_negative = code[2] ^ code[1];
      assign sin_double = ~cos_double;
      assign sin_negative = code[2];

      // (a + jb)(cos - j sin)
      assign wiped_real[sample] = weigh(b_real[sample][term], cos_double, cos_negative) + weigh(b_imag[sample][term], sin_double, sin_negative);
      assign wiped_imag[sample] = weigh(b_imag[sample][term], cos_double, cos_negative) - weigh(b_real[sample][term], sin_double, sin_negative);
    end

    assign pair_sum[2 * term] = 9'($signed(wiped_real[0])) + 9'($signed(wiped_real[1]));
    assign pair_sum[2 * term + 1] = 9'($signed(wiped_imag[0])) + 9'($signed(wiped_imag[1]));
  end

  // =========================================================================
  // Stage C: pair sum registers
  // =========================================================================

  logic [SUMS-1:0][8:0] c_sum;
  logic                 c_valid;
  logic                 c_first;
  logic                 c_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_sum <= '0;
    end else if (b_valid) begin
      c_sum <= pair_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_last <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_first <= b_first;
      c_last <= b_last;
    end
  end

  // =========================================================================
  // Stages C and D: accumulators
  // =========================================================================

  logic                  d_valid;
  logic                  d_first;
  logic                  d_last;
  logic [SUMS-1:0][23:0] total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_first <= 1'b0;
      d_last <= 1'b0;
    end else begin
      d_valid <= c_valid;
      d_first <= c_first;
      d_last <= c_last;
    end
  end

  for (genvar index = 0; index < SUMS; index++) begin : g_sum
    cor_acc u_acc (
      .clk         (clk),
      .rst_n       (rst_n),
      .add_valid   (c_valid),
      .add_first   (c_first),
      .addend      (c_sum[index]),
      .carry_valid (d_valid),
      .carry_first (d_first),
      .total       (total[index])
    );
  end

  // =========================================================================
  // Dump register
  // =========================================================================

  logic [31:0]           dump_car_phase;
  logic [31:0]           dump_chip_phase;
  logic [SUMS-1:0][23:0] dump_sum;
  logic                  dump_write;

  assign dump_write = d_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_car_phase <= '0;
      dump_chip_phase <= '0;
      dump_sum <= '0;
      dump_valid <= 1'b0;
    end else if (dump_write) begin
      dump_car_phase <= car_end_phase;
      dump_chip_phase <= chip_end_phase;
      dump_sum <= total;
      dump_valid <= 1'b1;
    end
  end

  // dump read
  logic [15:0][31:0] dump_word;

  assign dump_word[0] = dump_car_phase;
  assign dump_word[1] = dump_chip_phase;

  for (genvar index = 0; index < SUMS; index++) begin : g_dump_sum
    assign dump_word[index + 2] = {{8{dump_sum[index][23]}}, dump_sum[index]};
  end

  for (genvar index = SUMS + 2; index < 16; index++) begin : g_dump_unused
    assign dump_word[index] = '0;
  end

  assign dump_data = dump_word[dump_addr];

endmodule
