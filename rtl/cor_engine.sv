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
  logic [3:0]        window [10];
  logic [2:0]        pair_index;
  logic [3*LAGS-1:0] lags;
  logic              a_valid;
  logic              a_first;
  logic              a_last;

  assign start = str_valid & str_first;

  // The window takes the stream straight from the input pins. Samples
  // 8 and 9 are the incoming pair, 0 to 7 the eight before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 10; slot++) begin
        window[slot] <= '0;
      end
    end else if (str_valid) begin
      for (int slot = 0; slot < 8; slot++) begin
        window[slot] <= window[slot + 2];
      end
      window[8] <= str_pair[3:0];
      window[9] <= str_pair[7:4];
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

  logic signed [5:0] product_real [2][TERMS];
  logic signed [5:0] product_imag [2][TERMS];

  always_comb begin
    for (int sample = 0; sample < 2; sample++) begin
      logic [3:0] current;
      logic [3:0] prior;
      logic [3:0] position;
      logic [2:0] lag;

      current = window[8 + sample];
      position = {pair_index, 1'b0} + 4'(sample);

      // squared sample
      product_real[sample][0] = 6'(multiply(current[3:2], current[3:2])) - 6'(multiply(current[1:0], current[1:0]));
      product_imag[sample][0] = 6'(multiply(current[3:2], current[1:0])) <<< 1;

      // lag products, zero before the pass start
      for (int slot = 0; slot < LAGS; slot++) begin
        lag = lags[3 * slot +: 3];
        prior = window[7 + sample - int'(lag)];
        if (position <= {1'b0, lag}) begin
          product_real[sample][slot + 1] = '0;
          product_imag[sample][slot + 1] = '0;
        end else begin
          product_real[sample][slot + 1] = 6'(multiply(current[3:2], prior[3:2])) + 6'(multiply(current[1:0], prior[1:0]));
          product_imag[sample][slot + 1] = 6'(multiply(current[1:0], prior[3:2])) - 6'(multiply(current[3:2], prior[1:0]));
        end
      end
    end
  end

  // =========================================================================
  // Stage B: product registers and NCOs
  // =========================================================================

  logic signed [5:0] b_real [2][TERMS];
  logic signed [5:0] b_imag [2][TERMS];
  logic              b_valid;
  logic              b_first;
  logic              b_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int sample = 0; sample < 2; sample++) begin
        for (int term = 0; term < TERMS; term++) begin
          b_real[sample][term] <= '0;
          b_imag[sample][term] <= '0;
        end
      end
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
  logic [2:0]  car_code [2];
  logic [2:0]  chip_code [2];
  logic [31:0] car_end_phase;
  logic [31:0] chip_end_phase;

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

  logic signed [8:0] pair_sum [SUMS];

  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      logic signed [8:0] sum_real;
      logic signed [8:0] sum_imag;

      sum_real = '0;
      sum_imag = '0;
      for (int sample = 0; sample < 2; sample++) begin
        logic [2:0] code;
        logic       cos_double;
        logic       cos_negative;
        logic       sin_double;
        logic       sin_negative;
        logic signed [7:0] wiped_real;
        logic signed [7:0] wiped_imag;

        code = (term == 0) ? car_code[sample] : chip_code[sample];
        cos_double = (code[1] == code[0]);
        cos_negative = code[2] ^ code[1];
        sin_double = ~cos_double;
        sin_negative = code[2];

        // (a + jb)(cos - j sin)
        wiped_real = weigh(b_real[sample][term], cos_double, cos_negative) + weigh(b_imag[sample][term], sin_double, sin_negative);
        wiped_imag = weigh(b_imag[sample][term], cos_double, cos_negative) - weigh(b_real[sample][term], sin_double, sin_negative);

        sum_real = sum_real + 9'(wiped_real);
        sum_imag = sum_imag + 9'(wiped_imag);
      end
      pair_sum[2 * term] = sum_real;
      pair_sum[2 * term + 1] = sum_imag;
    end
  end

  // =========================================================================
  // Stage C: pair sum registers
  // =========================================================================

  logic signed [8:0] c_sum [SUMS];
  logic              c_valid;
  logic              c_first;
  logic              c_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < SUMS; index++) begin
        c_sum[index] <= '0;
      end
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

  logic        d_valid;
  logic        d_first;
  logic        d_last;
  logic [23:0] total [SUMS];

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

  logic [31:0] dump_car_phase;
  logic [31:0] dump_chip_phase;
  logic [23:0] dump_sum [SUMS];
  logic        dump_write;

  assign dump_write = d_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_car_phase <= '0;
      dump_chip_phase <= '0;
      for (int index = 0; index < SUMS; index++) begin
        dump_sum[index] <= '0;
      end
      dump_valid <= 1'b0;
    end else if (dump_write) begin
      dump_car_phase <= car_end_phase;
      dump_chip_phase <= chip_end_phase;
      dump_sum <= total;
      dump_valid <= 1'b1;
    end
  end

  // dump read
  always_comb begin
    dump_data = '0;
    case (dump_addr)
      4'd0:    dump_data = dump_car_phase;
      4'd1:    dump_data = dump_chip_phase;
      default: begin
        for (int index = 0; index < SUMS; index++) begin
          if (dump_addr == 4'(index + 2)) begin
            dump_data = {{8{dump_sum[index][23]}}, dump_sum[index]};
          end
        end
      end
    endcase
  end

endmodule
