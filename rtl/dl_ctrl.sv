// ===========================================================================
// dl_ctrl.sv : delay-line slots, segments, replay and restart control
// ===========================================================================

module dl_ctrl
  import trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // sample FIFO
  input  logic        fifo_valid,
  input  logic        fifo_moving,
  output logic        fifo_pop,
  output logic        fifo_discard,

  // sample-domain restart
  input  logic        samp_active,
  output logic        core_hold,

  // bank access
  output logic [11:0] bank_select,
  output logic        bank_write,
  output logic [7:0]  bank_row,
  output logic [2:0]  band_load,

  // replay path
  output logic        replay_start,
  output logic [2:0]  start_pair,
  output logic        pass_ready,
  input  logic [2:0]  held_next,
  input  logic [1:0]  pass,
  input  logic        pass_settled,
  input  logic        emit,
  input  logic        emit_first,
  input  logic        emit_last,

  // loop unit
  output logic        ctx_req,
  output logic [15:0] ctx_tag,
  output logic [1:0]  ctx_pass,
  input  logic        ctx_ack,
  output logic        upd_req,
  output logic [15:0] upd_tag,
  output logic [1:0]  upd_pass,
  input  logic        upd_ack,
  output logic        skip_req,
  output logic [15:0] skip_tag,
  input  logic        skip_ack,
  output logic        flush_req,
  input  logic        flush_ack,
  output logic [15:0] run_tag,
  output logic        replay_busy,
  output logic [15:0] next_tag,
  output logic [15:0] wr_tag,
  input  logic        aided_next,

  // engine clock gates
  input  logic [3:0]  ctx_we,
  output logic [3:0]  eng_clk_en,

  // host protocol
  output logic        evt_valid,
  output logic [7:0]  evt_code,
  output logic [15:0] evt_tag,
  input  logic        evt_ack,
  output logic [15:0] status_wr_tag,
  output logic [15:0] status_run_tag,
  output logic [31:0] replay_cycles,
  output logic [31:0] replay_bubbles,
  output logic [15:0] seg_skipped,
  output logic [15:0] restarts
);

  localparam logic [11:0] LAST_WORD      = 12'(BUF_WORDS - 1);
  localparam logic [14:0] SEG_LENGTH     = 15'(SEG_SAMPLES);
  localparam logic [10:0] SEG_WORD_STEP  = 11'(SEG_SAMPLES / 16);
  localparam logic [12:0] DEADLINE       = 13'(DEADLINE_WORDS);
  localparam logic [12:0] DISTANCE_LIMIT = 13'h0FFF;
  localparam logic [6:0]  WATCHDOG_LAST  = 7'(WATCHDOG_CYCLES - 1);
  localparam logic [4:0]  DUMP_WAIT      = 5'd16;

  localparam logic [7:0]  EVENT_SAMPLE_RESET = 8'h01;
  localparam logic [7:0]  EVENT_WATCHDOG     = 8'h02;

  // =========================================================================
  // Slot frame
  // =========================================================================

  logic [2:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // =========================================================================
  // Sample-domain restart
  // =========================================================================

  typedef enum logic [2:0] {
    SAMPLE_WAIT,
    SAMPLE_RUN,
    SAMPLE_SETTLE,
    SAMPLE_FLUSH,
    SAMPLE_NOTIFY
  } sample_state_t;

  sample_state_t sample_state;
  logic [6:0]    quiet_cycles;
  logic          watchdog_armed;
  logic [1:0]    settle_cycles;
  logic          watchdog_fire;
  logic          restart;
  logic          renew;
  logic          flush_wanted;
  logic          flush_issue;
  logic          sample_ready;

  assign watchdog_fire = watchdog_armed && !fifo_valid && quiet_cycles == WATCHDOG_LAST;
  assign restart = sample_state == SAMPLE_RUN && (!samp_active || watchdog_fire);
  assign renew = sample_state == SAMPLE_SETTLE && !samp_active && !fifo_moving && settle_cycles == 2'd3;
  assign sample_ready = (sample_state == SAMPLE_WAIT || sample_state == SAMPLE_RUN) && !restart;

  // The hold drives the sample-domain reset, so it comes straight from a
  // register and never from decoded state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_state <= SAMPLE_WAIT;
      core_hold <= 1'b0;
      quiet_cycles <= '0;
      watchdog_armed <= 1'b0;
      settle_cycles <= '0;
      fifo_discard <= 1'b0;
      evt_valid <= 1'b0;
      evt_code <= '0;
      evt_tag <= '0;
      flush_wanted <= 1'b0;
      restarts <= '0;
    end else begin
      fifo_discard <= 1'b0;

      if (evt_valid && evt_ack) begin
        evt_valid <= 1'b0;
      end
      if (flush_issue) begin
        flush_wanted <= 1'b0;
      end

      // watchdog, armed by the first word after each release
      if (sample_state == SAMPLE_RUN && !fifo_valid) begin
        quiet_cycles <= quiet_cycles + 7'd1;
      end else begin
        quiet_cycles <= '0;
      end
      if (sample_state != SAMPLE_RUN) begin
        watchdog_armed <= 1'b0;
      end else if (fifo_valid && !fifo_discard) begin
        watchdog_armed <= 1'b1;
      end

      case (sample_state)
        // Words written after the restart's discard, the last word of the
        // old epoch on the first edge of a clock that stopped, are discarded
        // until the sample side is running, and once more as it starts.
        SAMPLE_WAIT: begin
          fifo_discard <= 1'b1;
          if (samp_active) begin
            sample_state <= SAMPLE_RUN;
          end
        end

        SAMPLE_RUN: begin
          if (restart) begin
            sample_state <= SAMPLE_SETTLE;
            core_hold <= 1'b1;
            settle_cycles <= '0;
            evt_code <= samp_active ? EVENT_WATCHDOG : EVENT_SAMPLE_RESET;
            evt_tag <= wr_tag;
            if (restarts != 16'hFFFF) begin
              restarts <= restarts + 16'd1;
            end
          end
        end

        // sample side in reset and write pointer quiet for four cycles
        SAMPLE_SETTLE: begin
          if (renew) begin
            sample_state <= SAMPLE_FLUSH;
            fifo_discard <= 1'b1;
            flush_wanted <= 1'b1;
          end else if (samp_active || fifo_moving) begin
            settle_cycles <= '0;
          end else begin
            settle_cycles <= settle_cycles + 2'd1;
          end
        end

        // The event waits for the flush, so aiding that the host sends in
        // answer to it is never discarded.
        SAMPLE_FLUSH: begin
          if (!flush_wanted && !flush_req) begin
            sample_state <= SAMPLE_NOTIFY;
            evt_valid <= 1'b1;
          end
        end

        SAMPLE_NOTIFY: begin
          if (evt_valid && evt_ack) begin
            sample_state <= SAMPLE_WAIT;
            core_hold <= 1'b0;
          end
        end

        default: begin
          sample_state <= SAMPLE_WAIT;
        end
      endcase
    end
  end

  // =========================================================================
  // Writer
  // =========================================================================

  logic        write_take;
  logic [11:0] wr_pointer;
  logic [14:0] wr_remaining;
  logic [11:0] wr_number;
  logic [3:0]  epoch;
  logic        wr_segment_done;

  assign write_take = slot == 3'd4 && fifo_valid && !fifo_discard && sample_state == SAMPLE_RUN && !restart;
  assign fifo_pop = write_take;
  assign wr_segment_done = wr_remaining <= 15'd16;
  assign wr_tag = {epoch, wr_number};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_pointer <= '0;
      wr_remaining <= SEG_LENGTH;
      wr_number <= '0;
      epoch <= '0;
    end else if (renew) begin
      wr_remaining <= SEG_LENGTH;
      wr_number <= '0;
      epoch <= epoch + 4'd1;
    end else if (write_take) begin
      if (wr_pointer == LAST_WORD) begin
        wr_pointer <= '0;
      end else begin
        wr_pointer <= wr_pointer + 12'd1;
      end
      if (wr_segment_done) begin
        wr_remaining <= wr_remaining + SEG_LENGTH - 15'd16;
        wr_number <= wr_number + 12'd1;
      end else begin
        wr_remaining <= wr_remaining - 15'd16;
      end
    end
  end

  // =========================================================================
  // Next segment
  // =========================================================================

  // The distance counts the words written from the next segment's first
  // word on. It is negative while that word is still to come.
  logic [11:0] next_number;
  logic [11:0] next_first_word;
  logic [3:0]  next_offset;
  logic [12:0] next_distance;
  logic        next_complete;
  logic        next_late;
  logic        next_advance;
  logic [10:0] next_step;
  logic [12:0] next_first_sum;
  logic [12:0] distance_step;

  assign next_tag = {epoch, next_number};
  assign next_complete = next_number != wr_number;
  assign next_late = !next_distance[12] && next_distance > DEADLINE;

  assign next_step = SEG_WORD_STEP + 11'(next_offset != 4'd0);
  assign next_first_sum = 13'(next_first_word) + 13'(next_step);

  always_comb begin
    distance_step = '0;
    if (next_advance) begin
      distance_step = 13'(next_step);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_number <= '0;
      next_first_word <= '0;
      next_offset <= '0;
      next_distance <= '0;
    end else if (renew) begin
      next_number <= '0;
      next_first_word <= wr_pointer;
      next_offset <= '0;
      next_distance <= '0;
    end else begin
      if (next_advance) begin
        next_number <= next_number + 12'd1;
        next_offset <= next_offset + 4'd12;
        if (next_first_sum >= 13'(BUF_WORDS)) begin
          next_first_word <= 12'(next_first_sum - 13'(BUF_WORDS));
        end else begin
          next_first_word <= next_first_sum[11:0];
        end
      end
      if (write_take && next_distance != DISTANCE_LIMIT) begin
        next_distance <= next_distance + 13'd1 - distance_step;
      end else begin
        next_distance <= next_distance - distance_step;
      end
    end
  end

  // =========================================================================
  // Loop-unit requests
  // =========================================================================

  typedef enum logic [2:0] {
    JOB_NONE,
    JOB_CONTEXT,
    JOB_UPDATE,
    JOB_SKIP,
    JOB_FLUSH
  } job_t;

  job_t        job;
  logic [15:0] job_tag;
  logic [1:0]  job_pass;
  logic        job_done;

  logic        start;
  logic        streaming;
  logic        committed;
  logic        final_update;
  logic        context_loaded;
  logic        first_loaded;
  logic [15:0] first_tag;
  logic [1:0]  context_pass;
  logic        context_more;
  logic        update_wanted;
  logic [1:0]  update_pass;
  logic [15:0] update_tag;
  logic [4:0]  dump_wait;
  logic [1:0]  dump_pass;
  logic [15:0] dump_tag;
  logic        engines_free;
  logic        engines_running;

  logic        want_update;
  logic        want_context;
  logic        want_skip;
  logic        want_first;

  // The engines take the next replay's first contexts once the running
  // replay is in its last pass.
  assign engines_free = !streaming || (pass == 2'd3 && pass_settled);

  assign want_update = update_wanted;
  assign want_context = streaming && context_more && !context_loaded && pass_settled && pass == context_pass - 2'd1;
  assign want_skip = !replay_busy && next_late && !committed && sample_ready;
  assign want_first = engines_free && aided_next && (committed || !next_late) && sample_ready
                    && !(first_loaded && first_tag == next_tag);

  assign flush_issue = job == JOB_NONE && flush_wanted;
  assign next_advance = start || (job == JOB_NONE && !flush_wanted && !want_update && !want_context && want_skip);

  assign ctx_req = job == JOB_CONTEXT;
  assign upd_req = job == JOB_UPDATE;
  assign skip_req = job == JOB_SKIP;
  assign flush_req = job == JOB_FLUSH;
  assign ctx_tag = job_tag;
  assign ctx_pass = job_pass;
  assign upd_tag = job_tag;
  assign upd_pass = job_pass;
  assign skip_tag = job_tag;

  always_comb begin
    case (job)
      JOB_CONTEXT: job_done = ctx_ack;
      JOB_UPDATE:  job_done = upd_ack;
      JOB_SKIP:    job_done = skip_ack;
      JOB_FLUSH:   job_done = flush_ack;
      default:     job_done = 1'b0;
    endcase
  end

  // one request at a time, in priority order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= JOB_NONE;
      job_tag <= '0;
      job_pass <= '0;
      seg_skipped <= '0;
    end else if (job == JOB_NONE) begin
      if (flush_wanted) begin
        job <= JOB_FLUSH;
      end else if (want_update) begin
        job <= JOB_UPDATE;
        job_tag <= update_tag;
        job_pass <= update_pass;
      end else if (want_context) begin
        job <= JOB_CONTEXT;
        job_tag <= run_tag;
        job_pass <= context_pass;
      end else if (want_skip) begin
        job <= JOB_SKIP;
        job_tag <= next_tag;
        if (seg_skipped != 16'hFFFF) begin
          seg_skipped <= seg_skipped + 16'd1;
        end
      end else if (want_first) begin
        job <= JOB_CONTEXT;
        job_tag <= next_tag;
        job_pass <= '0;
      end
    end else if (job_done) begin
      job <= JOB_NONE;
    end
  end

  // =========================================================================
  // Replay sequence
  // =========================================================================

  // A complete and aided segment is committed to its replay inside the
  // deadline, and the start follows once its first contexts are loaded. The
  // build takes far less than the deadline margin of eight words.
  assign start = committed && !streaming && sample_ready && context_loaded && first_loaded
               && first_tag == next_tag;
  assign pass_ready = context_loaded;
  assign replay_busy = streaming || final_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      committed <= 1'b0;
      final_update <= 1'b0;
      run_tag <= '0;
      replay_start <= 1'b0;
      start_pair <= '0;
      context_loaded <= 1'b0;
      first_loaded <= 1'b0;
      first_tag <= '0;
      context_pass <= '0;
      context_more <= 1'b0;
      update_wanted <= 1'b0;
      update_pass <= '0;
      update_tag <= '0;
      dump_wait <= '0;
      dump_pass <= '0;
      dump_tag <= '0;
      engines_running <= 1'b0;
    end else begin
      replay_start <= start;

      // commitment
      if (next_advance || renew) begin
        committed <= 1'b0;
      end else if (sample_ready && next_complete && aided_next && !next_late && !streaming) begin
        committed <= 1'b1;
      end

      // contexts
      if (job == JOB_CONTEXT && ctx_ack) begin
        context_loaded <= 1'b1;
        if (job_pass == 2'd0) begin
          first_loaded <= 1'b1;
          first_tag <= job_tag;
        end else begin
          context_pass <= context_pass + 2'd1;
          context_more <= context_pass != 2'd3;
        end
      end else if (emit_first) begin
        context_loaded <= 1'b0;
      end
      if (renew) begin
        first_loaded <= 1'b0;
      end

      // loop update once the dump is written
      if (emit_last) begin
        dump_wait <= DUMP_WAIT;
        dump_pass <= pass;
        dump_tag <= run_tag;
        if (pass == 2'd3) begin
          streaming <= 1'b0;
          final_update <= 1'b1;
        end
      end else if (dump_wait != 5'd0) begin
        dump_wait <= dump_wait - 5'd1;
      end
      if (dump_wait == 5'd1) begin
        update_wanted <= 1'b1;
        update_pass <= dump_pass;
        update_tag <= dump_tag;
        if (dump_pass == 2'd3 && !streaming) begin
          engines_running <= 1'b0;
        end
      end
      if (job == JOB_NONE && !flush_wanted && want_update) begin
        update_wanted <= 1'b0;
      end
      if (job == JOB_UPDATE && upd_ack && job_pass == 2'd3) begin
        final_update <= 1'b0;
      end

      // start
      if (start) begin
        streaming <= 1'b1;
        run_tag <= next_tag;
        start_pair <= next_offset[3:1];
        first_loaded <= 1'b0;
        context_pass <= 2'd1;
        context_more <= 1'b1;
        engines_running <= 1'b1;
      end
    end
  end

  assign eng_clk_en = {4{engines_running}} | ctx_we;

  // =========================================================================
  // Replay reads
  // =========================================================================

  logic        read_active;
  logic        read_take;
  logic [11:0] read_address;
  logic [11:0] read_first;
  logic [10:0] read_count;
  logic [1:0]  read_pass;
  logic        read_long;
  logic        read_pass_end;
  logic [2:0]  read_history;
  logic [1:0]  in_flight;
  logic [2:0]  buffered;
  logic [2:0]  buffer_room;

  // A read decided in this cycle meets the SRAM one cycle later, so the
  // room check looks at the buffer as it will be then. Three earlier
  // decisions are still on their way to the buffer.
  assign in_flight = 2'(read_history[0]) + 2'(read_history[1]) + 2'(read_history[2]);
  assign buffered = held_next == 3'd0 ? 3'd0 : held_next - 3'd1;
  assign buffer_room = buffered + 3'(in_flight);
  assign read_take = read_active && (slot == 3'd0 || (slot == 3'd2 && buffer_room < 3'd3));
  assign read_pass_end = read_count == (read_long ? 11'd1279 : 11'd1278);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_address <= '0;
      read_first <= '0;
      read_count <= '0;
      read_pass <= '0;
      read_long <= 1'b0;
      read_history <= '0;
    end else begin
      read_history <= {read_history[1:0], read_take};
      if (start) begin
        read_active <= 1'b1;
        read_address <= next_first_word;
        read_first <= next_first_word;
        read_count <= '0;
        read_pass <= '0;
        read_long <= next_offset[3];
      end else if (read_take) begin
        if (read_pass_end) begin
          read_count <= '0;
          read_address <= read_first;
          read_pass <= read_pass + 2'd1;
          if (read_pass == 2'd3) begin
            read_active <= 1'b0;
          end
        end else begin
          read_count <= read_count + 11'd1;
          if (read_address == LAST_WORD) begin
            read_address <= '0;
          end else begin
            read_address <= read_address + 12'd1;
          end
        end
      end
    end
  end

  // =========================================================================
  // Bank access
  // =========================================================================

  // Reads go to the bank pin registers in the cycle they are decided. A
  // write waits one cycle here while its data passes the band register.
  logic        write_stage;
  logic [11:0] write_address;
  logic [11:0] access_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stage <= 1'b0;
      write_address <= '0;
    end else begin
      write_stage <= write_take;
      if (write_take) begin
        write_address <= wr_pointer;
      end
    end
  end

  always_comb begin
    band_load = '0;
    if (write_take) begin
      band_load[wr_pointer[11:10]] = 1'b1;
    end
  end

  assign access_address = write_stage ? write_address : read_address;
  assign bank_write = write_stage;
  assign bank_row = access_address[7:0];

  always_comb begin
    bank_select = '0;
    if (write_stage || read_take) begin
      bank_select[access_address[11:8]] = 1'b1;
    end
  end

  // =========================================================================
  // Replay figures
  // =========================================================================

  logic        measuring;
  logic [31:0] cycle_count;
  logic [31:0] bubble_count;
  logic        window_open;
  logic        window_close;

  assign window_open = emit_first && pass == 2'd0;
  assign window_close = emit_last && pass == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      cycle_count <= '0;
      bubble_count <= '0;
      replay_cycles <= '0;
      replay_bubbles <= '0;
    end else begin
      if (window_open) begin
        measuring <= 1'b1;
        cycle_count <= 32'd1;
        bubble_count <= '0;
      end else if (measuring) begin
        cycle_count <= cycle_count + 32'd1;
        if (!emit) begin
          bubble_count <= bubble_count + 32'd1;
        end
      end
      if (window_close) begin
        measuring <= 1'b0;
        replay_cycles <= cycle_count + 32'd1;
        replay_bubbles <= bubble_count;
      end
    end
  end

  assign status_wr_tag = wr_tag;
  assign status_run_tag = run_tag;

endmodule
