// ===========================================================================
// rpl_path.sv : bank write data, read multiplexers and serializer
// ===========================================================================

module rpl_path
  import trk_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // write data per band
  input  logic [63:0]     fifo_data,
  input  logic [2:0]      band_load,
  output logic [3*64-1:0] band_wdata,

  // captured bank read data
  input  logic [12*64-1:0] bank_rdata,
  input  logic [11:0]      bank_valid,

  // replay control
  input  logic            replay_start,
  input  logic [2:0]      start_pair,
  input  logic            pass_ready,
  output logic [2:0]      held_next,
  output logic [1:0]      pass,
  output logic            pass_settled,
  output logic            emit,
  output logic            emit_first,
  output logic            emit_last,

  // broadcast to the engines
  output logic            str_valid,
  output logic            str_first,
  output logic            str_last,
  output logic [7:0]      str_pair
);

  // =========================================================================
  // Write data
  // =========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_wdata <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (band_load[b]) begin
          band_wdata[64*b +: 64] <= fifo_data;
        end
      end
    end
  end

  // =========================================================================
  // Band and centre multiplexers
  // =========================================================================

  // Only the bank that read holds non-zero data, so each multiplexer is an
  // OR of its inputs.
  logic [63:0] band_word [3];
  logic [2:0]  band_valid;
  logic [63:0] centre_word;
  logic        centre_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        band_word[b] <= '0;
      end
      band_valid <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        band_word[b] <= bank_rdata[64*(4*b)   +: 64]
                      | bank_rdata[64*(4*b+1) +: 64]
                      | bank_rdata[64*(4*b+2) +: 64]
                      | bank_rdata[64*(4*b+3) +: 64];
        band_valid[b] <= |bank_valid[4*b +: 4];
      end
    end
  end

  assign centre_word = band_word[0] | band_word[1] | band_word[2];
  assign centre_valid = |band_valid;

  // =========================================================================
  // Serializer
  // =========================================================================

  // The buffer holds the word being serialized and up to three behind it.
  // A replay's first pair waits for two words, so that the short words at
  // pass boundaries never run the buffer dry.
  localparam int DEPTH = 4;

  logic [63:0] words [DEPTH];
  logic [2:0]  held;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic        running;
  logic        streaming;
  logic        in_pass;
  logic [2:0]  pair_index;
  logic [13:0] pass_pairs;
  logic        pass_final;
  logic        pop;
  logic [7:0]  pair;
  logic        may_start;

  assign may_start = pass_ready && (streaming || held >= 3'd2);
  assign emit = running && held != 3'd0 && (in_pass || may_start);
  assign emit_first = emit && !in_pass;
  assign emit_last = emit && pass_final;
  assign pop = emit && (emit_last || pair_index == 3'd7);
  assign pair = words[head][8*pair_index +: 8];
  assign pass_settled = in_pass && pass_pairs[13:6] != '0;
  assign tail = head + held[1:0];

  // The last-pair flag is registered because the buffer count feeds the
  // read decision and the bank pin registers in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      streaming <= 1'b0;
      in_pass <= 1'b0;
      pair_index <= '0;
      pass_pairs <= '0;
      pass_final <= 1'b0;
      pass <= '0;
    end else if (replay_start) begin
      running <= 1'b1;
      streaming <= 1'b0;
      in_pass <= 1'b0;
      pair_index <= start_pair;
      pass_pairs <= '0;
      pass_final <= 1'b0;
      pass <= '0;
    end else if (emit) begin
      streaming <= 1'b1;
      pass_final <= pass_pairs == 14'(SEG_PAIRS - 2);
      if (emit_last) begin
        in_pass <= 1'b0;
        pair_index <= start_pair;
        pass_pairs <= '0;
        pass_final <= 1'b0;
        pass <= pass + 2'd1;
        if (pass == 2'd3) begin
          running <= 1'b0;
        end
      end else begin
        in_pass <= 1'b1;
        pair_index <= pair_index + 3'd1;
        pass_pairs <= pass_pairs + 14'd1;
      end
    end
  end

  // word buffer
  always_comb begin
    case ({centre_valid, pop})
      2'b01:   held_next = held - 3'd1;
      2'b10:   held_next = held + 3'd1;
      default: held_next = held;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < DEPTH; w++) begin
        words[w] <= '0;
      end
      head <= '0;
      held <= '0;
    end else begin
      held <= held_next;
      if (pop) begin
        head <= head + 2'd1;
      end
      if (centre_valid) begin
        words[tail] <= centre_word;
      end
    end
  end

  // =========================================================================
  // Broadcast
  // =========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      str_valid <= 1'b0;
      str_first <= 1'b0;
      str_last <= 1'b0;
      str_pair <= '0;
    end else begin
      str_valid <= emit;
      str_first <= emit_first;
      str_last <= emit_last;
      if (emit) begin
        str_pair <= pair;
      end
    end
  end

endmodule
