// ===========================================================================
// cor_nco.sv : two-sample phase accumulator and octant codes
// ===========================================================================

module cor_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        step,
  input  logic [31:0] start_phase,
  input  logic [31:0] start_rate,
  input  logic        advance,
  input  logic        last,
  output logic [2:0]  early_code,
  output logic [2:0]  late_code,
  output logic [31:0] end_phase
);

  // The phase is split into halves to keep each carry chain at 16 bits.
  // The low half steps with the stream and the high half one stage later,
  // together with the pair in the window, using the registered carries.

  // =========================================================================
  // Low half, stream stage
  // =========================================================================

  logic [15:0] low_phase;
  logic [31:0] rate;
  logic        running_late;
  logic [16:0] running_pair;
  logic        starting_late;
  logic [16:0] starting_pair;
  logic        low_late;
  logic [16:0] low_pair;

  assign running_late = 1'(({1'b0, low_phase} + {1'b0, rate[15:0]}) >> 16);
  assign running_pair = {1'b0, low_phase} + {1'b0, rate[14:0], 1'b0};
  assign starting_late = 1'(({1'b0, start_phase[15:0]} + {1'b0, start_rate[15:0]}) >> 16);
  assign starting_pair = {1'b0, start_phase[15:0]} + {1'b0, start_rate[14:0], 1'b0};

  assign low_late = start ? starting_late : running_late;
  assign low_pair = start ? starting_pair : running_pair;

  logic late_carry;
  logic pair_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_phase <= '0;
      late_carry <= 1'b0;
      pair_carry <= 1'b0;
    end else if (step) begin
      low_phase <= low_pair[15:0];
      late_carry <= low_late;
      pair_carry <= low_pair[16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else if (start) begin
      rate <= start_rate;
    end
  end

  // =========================================================================
  // High half, window stage
  // =========================================================================

  logic [15:0] high_phase;
  logic [2:0]  high_late;
  logic [15:0] high_pair;

  assign high_late = 3'((high_phase + rate[31:16] + {15'd0, late_carry}) >> 13);
  assign high_pair = high_phase + rate[30:15] + {15'd0, pair_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_phase <= '0;
    end else if (start) begin
      high_phase <= start_phase[31:16];
    end else if (advance) begin
      high_phase <= high_pair;
    end
  end

  // octant codes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_code <= '0;
      late_code <= '0;
    end else if (advance) begin
      early_code <= high_phase[15:13];
      late_code <= high_late;
    end
  end

  // phase after the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_phase <= '0;
    end else if (advance && last) begin
      end_phase <= {high_pair, low_phase};
    end
  end

endmodule
