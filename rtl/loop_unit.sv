// ===========================================================================
// loop_unit.sv : carrier and chip loops, aiding and reports
// ===========================================================================

module loop_unit
  import trk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // delay-line control
  input  logic                   ctx_req,
  input  logic [15:0]            ctx_tag,
  input  logic [1:0]             ctx_pass,
  output logic                   ctx_ack,
  input  logic                   upd_req,
  input  logic [15:0]            upd_tag,
  input  logic [1:0]             upd_pass,
  output logic                   upd_ack,
  input  logic                   skip_req,
  input  logic [15:0]            skip_tag,
  output logic                   skip_ack,
  input  logic                   flush_req,
  output logic                   flush_ack,
  input  logic [15:0]            run_tag,
  input  logic                   replay_busy,
  input  logic [15:0]            next_tag,
  input  logic [15:0]            wr_tag,
  output logic                   aided_next,

  // aiding and loop registers
  input  logic                   aid_valid,
  input  logic [15:0]            aid_tag,
  input  logic [16*24-1:0]       aid_doppler,
  output logic                   aid_ack,
  output logic                   aid_drop,
  input  logic                   reg_wr,
  input  logic                   reg_rd,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // configuration
  input  logic [31:0]            loop_gain,
  input  logic [23:0]            lock_thresh,
  input  logic [15:0]            ch_enable,
  input  logic [16*3*LAGS-1:0]   ch_lags,

  // engines
  output logic [3:0]             ctx_we,
  output logic [31:0]            ctx_car_phase,
  output logic [31:0]            ctx_car_rate,
  output logic [31:0]            ctx_chip_phase,
  output logic [31:0]            ctx_chip_rate,
  output logic [3*LAGS-1:0]      ctx_lags,
  output logic [3:0]             dump_addr,
  input  logic [4*32-1:0]        dump_data,

  // reports
  output logic                   rpt_valid,
  output logic [7:0]             rpt_data,
  output logic                   rpt_last,
  input  logic                   rpt_ready,

  // status and clock gate
  output logic                   init_done,
  output logic                   clk_en
);

  localparam int          LAST_FIELD   = 4 + 2 * LAGS;
  localparam int          LAG_BITS     = 3 * LAGS;
  localparam logic [31:0] SKIP_SAMPLES = 32'(SEG_SAMPLES);

  typedef enum logic [2:0] {
    OP_CONTEXT,
    OP_UPDATE,
    OP_SKIP,
    OP_WRITE,
    OP_READ
  } operation_t;

  typedef enum logic [4:0] {
    S_CLEAR,
    S_IDLE,
    S_CHANNEL,
    S_READ,
    S_PREPARE,
    S_MULTIPLY,
    S_SCALE,
    S_ADVANCE,
    S_INTEGRATE,
    S_STEP,
    S_STORE_PHASE,
    S_LOCK,
    S_STORE_AID,
    S_LOAD,
    S_FETCH,
    S_SEND,
    S_NEXT
  } state_t;

  state_t      state;
  operation_t  operation;
  logic [2:0]  step;
  logic [3:0]  channel;
  logic        chip_loop;
  logic [1:0]  engine;
  logic [31:0] loop_phase;
  logic [31:0] loop_integrator;
  logic [31:0] loop_aid;
  logic [15:0] loop_fraction;
  logic [3:0]  loop_lock;
  logic        skipping;

  assign engine = channel[3:2];
  assign skipping = operation == OP_SKIP;

  // =========================================================================
  // Loop-state SRAM
  // =========================================================================

  logic        memory_enable;
  logic        memory_write;
  logic        memory_high;
  logic [5:0]  memory_address;
  logic [63:0] memory_rdata;
  logic [63:0] read_word;

  // Write data comes straight from the loop registers, which hold still in
  // the cycle after a write is issued.
  sram_64x64 state_memory (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (memory_enable),
    .we        (memory_write),
    .addr      (memory_address),
    .wdata     (memory_high ? {loop_aid, loop_fraction, 12'd0, loop_lock} : {loop_phase, loop_integrator}),
    .rdata     (memory_rdata)
  );

  // Read data is registered with no logic in front, because the macro output
  // arrives late in the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= memory_rdata;
    end
  end

  // =========================================================================
  // Dump read
  // =========================================================================

  logic [31:0] dump_word;
  logic [31:0] engine_dump [4];

  for (genvar index = 0; index < 4; index++) begin : g_dump
    assign engine_dump[index] = dump_data[32*index +: 32];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_word <= '0;
    end else begin
      dump_word <= engine_dump[engine];
    end
  end

  // =========================================================================
  // Aiding store
  // =========================================================================

  logic [23:0] doppler;
  logic        release_set;
  logic [15:0] release_tag;

  // Aiding is released when the last pass of its segment is updated, or
  // when the segment is skipped.
  assign release_set = state == S_CHANNEL && (operation == OP_SKIP || (operation == OP_UPDATE && channel[1:0] == 2'd3));
  assign release_tag = operation == OP_SKIP ? skip_tag : upd_tag;

  loop_aiding aiding (
    .clk            (clk),
    .rst_n          (rst_n),
    .aid_valid      (aid_valid),
    .aid_tag        (aid_tag),
    .aid_doppler    (aid_doppler),
    .aid_ack        (aid_ack),
    .aid_drop       (aid_drop),
    .release_set    (release_set),
    .release_tag    (release_tag),
    .flush_req      (flush_req),
    .flush_ack      (flush_ack),
    .run_tag        (run_tag),
    .replay_busy    (replay_busy),
    .next_tag       (next_tag),
    .wr_tag         (wr_tag),
    .aided_next     (aided_next),
    .lookup_tag     (ctx_tag),
    .lookup_channel (channel),
    .lookup_doppler (doppler)
  );

  // =========================================================================
  // Multiplier and adder
  // =========================================================================

  logic        multiply_start;
  logic [31:0] multiplicand;
  logic [31:0] multiplier;
  logic        multiply_busy;
  logic [63:0] product;
  logic [4:0]  gain_kp;
  logic [4:0]  gain_ki;
  logic [23:0] gain_lock_thresh;
  logic [4:0]  shift;
  logic [47:0] shifted_error;
  logic [16:0] fraction_sum;
  logic        carry_in;
  logic [31:0] augend;
  logic [31:0] addend;
  logic [15:0] low_sum;
  logic        low_carry;
  logic [31:0] sum;
  logic        sum_ready;

  // Each loop's update takes its shifts, and the carrier loop's its lock
  // threshold, from LOOP_GAIN and LOCK_THRESH as they stand in the first
  // cycle of S_READ, so a register write never splits one update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_kp <= '0;
      gain_ki <= '0;
      gain_lock_thresh <= '0;
    end else if (state == S_READ && step == 3'd0) begin
      gain_kp <= chip_loop ? loop_gain[20:16] : loop_gain[4:0];
      gain_ki <= chip_loop ? loop_gain[28:24] : loop_gain[12:8];
      gain_lock_thresh <= lock_thresh;
    end
  end

  assign shift = state == S_INTEGRATE ? gain_ki : gain_kp;

  // The error times 2^16, shifted right: bits 31:0 are the phase step in
  // 2^-32 cycle, bits 47:16 the integrator step in 2^-32 cycle per sample
  // and bits 15:0 its fraction.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_error <= '0;
    end else begin
      shifted_error <= $signed({dump_word, 16'd0}) >>> shift;
    end
  end

  // The integrator's fraction carries into its low bit.
  assign fraction_sum = {1'b0, loop_fraction} + {1'b0, shifted_error[15:0]};
  assign carry_in = state == S_INTEGRATE && fraction_sum[16];

  // shared adder operands
  always_comb begin
    augend = loop_integrator;
    addend = loop_aid;
    case (state)
      S_SCALE: begin
        addend = product[55:24];
      end
      S_ADVANCE: begin
        augend = loop_phase;
        addend = product[31:0];
      end
      S_INTEGRATE: begin
        addend = shifted_error[47:16];
      end
      S_STEP: begin
        augend = loop_phase;
        addend = shifted_error[31:0];
      end
      default: begin
      end
    endcase
  end

  // The low half is added one cycle ahead and registered with its carry.
  // The shifted error follows its state one cycle late, so every adding
  // state holds its operands for three cycles and takes the sum in the last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_carry <= 1'b0;
      low_sum <= '0;
    end else begin
      {low_carry, low_sum} <= augend[15:0] + addend[15:0] + 16'(carry_in);
    end
  end

  assign sum = {augend[31:16] + addend[31:16] + 16'(low_carry), low_sum};
  assign sum_ready = step == 3'd2;

  // skip advance or aiding scale
  always_comb begin
    if (skipping) begin
      multiplicand = sum;
      multiplier = SKIP_SAMPLES;
    end else begin
      multiplicand = {{8{doppler[23]}}, doppler};
      multiplier = chip_loop ? CHIP_AID_SCALE : CAR_AID_SCALE;
    end
  end

  assign multiply_start = state == S_PREPARE && (!skipping || sum_ready);

  loop_mul scaler (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .busy         (multiply_busy),
    .product      (product)
  );

  // =========================================================================
  // Lock detector
  // =========================================================================

  logic [23:0] magnitude_q;
  logic [23:0] magnitude_i;
  logic [3:0]  lock_count;
  logic        lock_strong;
  logic [3:0]  lock_next;

  function automatic logic [23:0] magnitude(input logic [23:0] value);
    return value[23] ? 24'(-value) : value;
  endfunction

  assign magnitude_i = magnitude(dump_word[23:0]);

  // The comparison is registered, so the count moves in the second cycle of S_LOCK.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_strong <= 1'b0;
    end else begin
      lock_strong <= magnitude_i >= gain_lock_thresh && {1'b0, magnitude_i} > {magnitude_q, 1'b0};
    end
  end

  always_comb begin
    lock_next = loop_lock;
    if (lock_strong && loop_lock != 4'd15) begin
      lock_next = loop_lock + 4'd1;
    end else if (!lock_strong && loop_lock != 4'd0) begin
      lock_next = loop_lock - 4'd1;
    end
  end

  // =========================================================================
  // Reports
  // =========================================================================

  logic [3:0]  field;
  logic [2:0]  byte_count;
  logic [31:0] report_shift;
  logic [31:0] report_word;
  logic [15:0] report_tag;
  logic [7:0]  report_flags;

  assign report_tag = skipping ? skip_tag : upd_tag;
  assign report_flags = {lock_count, 2'b00, skipping, lock_count[3]};

  // field contents
  always_comb begin
    if (field == 4'd0) begin
      report_word = {report_flags, 4'd0, channel, report_tag};
    end else if (!skipping) begin
      report_word = dump_word;
    end else if (field == 4'd1) begin
      report_word = ctx_car_phase;
    end else if (field == 4'd2) begin
      report_word = ctx_chip_phase;
    end else begin
      report_word = '0;
    end
  end

  assign rpt_data = report_shift[7:0];
  assign rpt_last = rpt_valid && field == 4'(LAST_FIELD) && byte_count == 3'd1;

  // =========================================================================
  // Sequencer
  // =========================================================================

  logic [15:0]         pass_enable;
  logic [LAG_BITS-1:0] channel_lags [16];
  logic                acking;
  logic                channel_active;
  logic                last_channel;

  for (genvar index = 0; index < 16; index++) begin : g_lags
    assign channel_lags[index] = ch_lags[LAG_BITS*index +: LAG_BITS];
  end

  assign acking = ctx_ack || upd_ack || skip_ack || reg_ack;
  assign last_channel = skipping ? channel == 4'd15 : engine == 2'd3;

  always_comb begin
    case (operation)
      OP_UPDATE: channel_active = pass_enable[channel];
      OP_SKIP:   channel_active = ch_enable[channel];
      default:   channel_active = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_CLEAR;
      operation <= OP_CONTEXT;
      step <= '0;
      channel <= '0;
      chip_loop <= 1'b0;
      init_done <= 1'b0;
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_high <= 1'b0;
      memory_address <= '0;
      magnitude_q <= '0;
      lock_count <= '0;
      ctx_we <= '0;
      ctx_car_phase <= '0;
      ctx_car_rate <= '0;
      ctx_chip_phase <= '0;
      ctx_chip_rate <= '0;
      ctx_lags <= '0;
      dump_addr <= '0;
      pass_enable <= '0;
      field <= '0;
      byte_count <= '0;
      report_shift <= '0;
      rpt_valid <= 1'b0;
      ctx_ack <= 1'b0;
      upd_ack <= 1'b0;
      skip_ack <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      memory_enable <= 1'b0;
      ctx_we <= '0;
      ctx_ack <= 1'b0;
      upd_ack <= 1'b0;
      skip_ack <= 1'b0;
      reg_ack <= 1'b0;

      case (state)

        // Every word is written from the loop registers, still zero from reset.
        S_CLEAR: begin
          memory_enable <= 1'b1;
          memory_write <= 1'b1;
          memory_high <= 1'b0;
          memory_address <= memory_address + 6'(memory_enable);
          if (memory_address == 6'd62) begin
            init_done <= 1'b1;
            state <= S_IDLE;
          end
        end

        // request selection
        S_IDLE: begin
          if (acking) begin
            state <= S_IDLE;
          end else if (upd_req) begin
            operation <= OP_UPDATE;
            channel <= {2'd0, upd_pass};
            state <= S_CHANNEL;
          end else if (skip_req) begin
            operation <= OP_SKIP;
            channel <= '0;
            state <= S_CHANNEL;
          end else if (ctx_req) begin
            operation <= OP_CONTEXT;
            channel <= {2'd0, ctx_pass};
            state <= S_CHANNEL;
          end else if (reg_wr || reg_rd) begin
            channel <= reg_addr[3:0];
            chip_loop <= reg_addr[4];
            step <= '0;
            if (reg_addr[7:5] != 3'b001) begin
              reg_ack <= 1'b1;
            end else if (reg_wr) begin
              operation <= OP_WRITE;
              state <= S_STORE_PHASE;
            end else begin
              operation <= OP_READ;
              state <= S_READ;
            end
          end
        end

        S_CHANNEL: begin
          chip_loop <= 1'b0;
          step <= '0;
          state <= channel_active ? S_READ : S_NEXT;
        end

        // both words of loop {channel, chip_loop}
        S_READ: begin
          step <= step + 3'd1;
          case (step)
            3'd0: begin
              memory_enable <= 1'b1;
              memory_write <= 1'b0;
              memory_address <= {channel, chip_loop, 1'b0};
              dump_addr <= {3'd0, chip_loop};
            end
            3'd1: begin
              memory_enable <= 1'b1;
              memory_write <= 1'b0;
              memory_address <= {channel, chip_loop, 1'b1};
            end
            3'd2: begin
              dump_addr <= chip_loop ? 4'd5 : 4'd3;
            end
            3'd4: begin
              step <= '0;
              case (operation)
                OP_UPDATE: begin
                  state <= S_INTEGRATE;
                end
                OP_READ: begin
                  reg_ack <= 1'b1;
                  state <= S_IDLE;
                end
                default: begin
                  state <= S_PREPARE;
                end
              endcase
            end
            default: begin
            end
          endcase
        end

        // aiding scale and skip advance
        S_PREPARE: begin
          step <= step + 3'd1;
          if (multiply_start) begin
            step <= '0;
            state <= S_MULTIPLY;
          end
        end

        S_MULTIPLY: begin
          if (!multiply_busy) begin
            state <= skipping ? S_ADVANCE : S_SCALE;
          end
        end

        S_SCALE: begin
          step <= step + 3'd1;
          if (sum_ready) begin
            if (chip_loop) begin
              ctx_chip_phase <= loop_phase;
              ctx_chip_rate <= sum;
            end else begin
              ctx_car_phase <= loop_phase;
              ctx_car_rate <= sum;
            end
            state <= S_STORE_AID;
          end
        end

        S_ADVANCE: begin
          step <= step + 3'd1;
          if (sum_ready) begin
            if (chip_loop) begin
              ctx_chip_phase <= sum;
            end else begin
              ctx_car_phase <= sum;
              lock_count <= loop_lock;
            end
            state <= S_STORE_PHASE;
          end
        end

        // loop update, dump_word holds the error
        S_INTEGRATE: begin
          step <= step + 3'd1;
          if (sum_ready) begin
            magnitude_q <= magnitude(dump_word[23:0]);
            step <= '0;
            state <= S_STEP;
          end
        end

        S_STEP: begin
          step <= step + 3'd1;
          if (sum_ready) begin
            dump_addr <= 4'd2;
            state <= S_STORE_PHASE;
          end
        end

        S_STORE_PHASE: begin
          memory_enable <= 1'b1;
          memory_write <= 1'b1;
          memory_high <= 1'b0;
          memory_address <= {channel, chip_loop, 1'b0};
          step <= '0;
          field <= '0;
          case (operation)
            OP_WRITE: begin
              state <= S_STORE_AID;
            end
            OP_UPDATE: begin
              state <= chip_loop ? S_STORE_AID : S_LOCK;
            end
            default: begin
              chip_loop <= 1'b1;
              state <= chip_loop ? S_FETCH : S_READ;
            end
          endcase
        end

        // dump_word holds C I
        S_LOCK: begin
          step <= step + 3'd1;
          if (step == 3'd1) begin
            lock_count <= lock_next;
            state <= S_STORE_AID;
          end
        end

        S_STORE_AID: begin
          memory_enable <= 1'b1;
          memory_write <= 1'b1;
          memory_high <= 1'b1;
          memory_address <= {channel, chip_loop, 1'b1};
          step <= '0;
          case (operation)
            OP_WRITE: begin
              reg_ack <= 1'b1;
              state <= S_IDLE;
            end
            OP_CONTEXT: begin
              chip_loop <= 1'b1;
              state <= chip_loop ? S_LOAD : S_READ;
            end
            OP_UPDATE: begin
              chip_loop <= 1'b1;
              state <= chip_loop ? S_FETCH : S_READ;
            end
            default: begin
              chip_loop <= 1'b1;
              state <= S_READ;
            end
          endcase
        end

        // next context to the engine
        S_LOAD: begin
          ctx_we[engine] <= 1'b1;
          ctx_lags <= channel_lags[channel];
          pass_enable[channel] <= ch_enable[channel];
          state <= S_NEXT;
        end

        // report fields
        S_FETCH: begin
          step <= step + 3'd1;
          if (step == 3'd0) begin
            dump_addr <= field - 4'd1;
          end
          if (step == 3'd2) begin
            report_shift <= report_word;
            byte_count <= field < 4'd3 ? 3'd4 : 3'd3;
            rpt_valid <= 1'b1;
            state <= S_SEND;
          end
        end

        S_SEND: begin
          if (rpt_ready) begin
            report_shift <= report_shift >> 8;
            byte_count <= byte_count - 3'd1;
            if (byte_count == 3'd1) begin
              rpt_valid <= 1'b0;
              step <= '0;
              field <= field + 4'd1;
              state <= field == 4'(LAST_FIELD) ? S_NEXT : S_FETCH;
            end
          end
        end

        S_NEXT: begin
          if (last_channel) begin
            ctx_ack <= operation == OP_CONTEXT;
            upd_ack <= operation == OP_UPDATE;
            skip_ack <= operation == OP_SKIP;
            state <= S_IDLE;
          end else begin
            channel <= channel + (skipping ? 4'd1 : 4'd4);
            state <= S_CHANNEL;
          end
        end

        default: begin
          state <= S_IDLE;
        end

      endcase
    end
  end

  assign reg_rdata = loop_integrator;

  // =========================================================================
  // Loop registers
  // =========================================================================

  logic start_register;
  logic load_first;
  logic load_second;

  assign start_register = state == S_IDLE && !acking && !upd_req && !skip_req && !ctx_req;
  assign load_first = state == S_READ && step == 3'd3;
  assign load_second = state == S_READ && step == 3'd4;

  // An update replaces the stored phase by the end phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_phase <= '0;
    end else if (start_register) begin
      loop_phase <= '0;
    end else if (load_first) begin
      loop_phase <= operation == OP_UPDATE ? dump_word : read_word[63:32];
    end else if ((state == S_ADVANCE || state == S_STEP) && sum_ready) begin
      loop_phase <= sum;
    end
  end

  // Reads of out-of-range registers return this zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_integrator <= '0;
    end else if (start_register) begin
      loop_integrator <= reg_wr ? reg_wdata : 32'd0;
    end else if (load_first) begin
      loop_integrator <= read_word[31:0];
    end else if (state == S_INTEGRATE && sum_ready) begin
      loop_integrator <= sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_aid <= '0;
    end else if (start_register) begin
      loop_aid <= '0;
    end else if (load_second) begin
      loop_aid <= read_word[63:32];
    end else if (state == S_SCALE) begin
      loop_aid <= product[55:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_fraction <= '0;
    end else if (start_register) begin
      loop_fraction <= '0;
    end else if (load_second) begin
      loop_fraction <= read_word[31:16];
    end else if (state == S_INTEGRATE && sum_ready) begin
      loop_fraction <= fraction_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_lock <= '0;
    end else if (start_register) begin
      loop_lock <= '0;
    end else if (load_second) begin
      loop_lock <= read_word[3:0];
    end else if (state == S_LOCK && step == 3'd1) begin
      loop_lock <= lock_next;
    end
  end

  // =========================================================================
  // Clock gate enable
  // =========================================================================

  assign clk_en = state != S_IDLE || memory_enable || acking || aid_ack || flush_ack
                  || ctx_req || upd_req || skip_req || flush_req || aid_valid || reg_wr || reg_rd;

endmodule
