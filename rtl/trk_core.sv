// ===========================================================================
// trk_core.sv : tracking core without pads
// ===========================================================================

module trk_core
  import trk_pkg::*;
(
  input  logic       clk_core,
  input  logic       clk_samp,
  input  logic       clk_lnk,
  input  logic       rst_n,
  input  logic       rst_samp_n,
  input  logic       test_mode,

  // samples
  input  logic [1:0] samp_i,
  input  logic [1:0] samp_q,

  // host link
  input  logic [7:0] lnk_rxd,
  input  logic       lnk_rx_valid,
  output logic       lnk_rx_ready,
  output logic [7:0] lnk_txd,
  output logic       lnk_tx_valid
);

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic       rst_core_n;
  logic       rst_lnk_n;
  logic       rst_samp_run_n;
  logic       rst_samp_pointer_n;
  logic       samp_run;
  logic       samp_active;
  logic       core_hold;
  logic [3:0] eng_clk_en;
  logic       loop_clk_en;
  logic [3:0] clk_eng;
  logic       clk_loop;

  clk_rst u_clk_rst (
    .clk_core           (clk_core),
    .clk_samp           (clk_samp),
    .clk_lnk            (clk_lnk),
    .rst_n              (rst_n),
    .rst_samp_n         (rst_samp_n),
    .test_mode          (test_mode),
    .core_hold          (core_hold),
    .eng_clk_en         (eng_clk_en),
    .loop_clk_en        (loop_clk_en),
    .rst_core_n         (rst_core_n),
    .rst_lnk_n          (rst_lnk_n),
    .rst_samp_run_n     (rst_samp_run_n),
    .rst_samp_pointer_n (rst_samp_pointer_n),
    .samp_run           (samp_run),
    .samp_active        (samp_active),
    .clk_eng            (clk_eng),
    .clk_loop           (clk_loop)
  );

  // =========================================================================
  // Sample capture
  // =========================================================================

  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_pop;
  logic        fifo_discard;
  logic        fifo_moving;

  samp_capture u_samp_capture (
    .clk_samp       (clk_samp),
    .rst_pointer_n  (rst_samp_pointer_n),
    .samp_run       (samp_run),
    .samp_i         (samp_i),
    .samp_q         (samp_q),
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .word_valid     (fifo_valid),
    .word_data      (fifo_data),
    .word_pop       (fifo_pop),
    .discard        (fifo_discard),
    .pointer_moving (fifo_moving)
  );

  // =========================================================================
  // Delay-line control
  // =========================================================================

  logic [11:0] bank_select;
  logic        bank_write;
  logic [7:0]  bank_row;
  logic [2:0]  band_load;
  logic        replay_start;
  logic [2:0]  start_pair;
  logic        pass_ready;
  logic [2:0]  held_next;
  logic [1:0]  pass;
  logic        pass_settled;
  logic        emit;
  logic        emit_first;
  logic        emit_last;

  logic        ctx_req;
  logic [15:0] ctx_tag;
  logic [1:0]  ctx_pass;
  logic        ctx_ack;
  logic        upd_req;
  logic [15:0] upd_tag;
  logic [1:0]  upd_pass;
  logic        upd_ack;
  logic        skip_req;
  logic [15:0] skip_tag;
  logic        skip_ack;
  logic        flush_req;
  logic        flush_ack;
  logic [15:0] run_tag;
  logic        replay_busy;
  logic [15:0] next_tag;
  logic [15:0] wr_tag;
  logic        aided_next;

  logic [3:0]  ctx_we;

  logic        evt_valid;
  logic [7:0]  evt_code;
  logic [15:0] evt_tag;
  logic        evt_ack;
  logic [15:0] status_wr_tag;
  logic [15:0] status_run_tag;
  logic [31:0] replay_cycles;
  logic [31:0] replay_bubbles;
  logic [15:0] seg_skipped;
  logic [15:0] restarts;

  dl_ctrl u_dl_ctrl (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .fifo_valid     (fifo_valid),
    .fifo_moving    (fifo_moving),
    .fifo_pop       (fifo_pop),
    .fifo_discard   (fifo_discard),
    .samp_active    (samp_active),
    .core_hold      (core_hold),
    .bank_select    (bank_select),
    .bank_write     (bank_write),
    .bank_row       (bank_row),
    .band_load      (band_load),
    .replay_start   (replay_start),
    .start_pair     (start_pair),
    .pass_ready     (pass_ready),
    .held_next      (held_next),
    .pass           (pass),
    .pass_settled   (pass_settled),
    .emit           (emit),
    .emit_first     (emit_first),
    .emit_last      (emit_last),
    .ctx_req        (ctx_req),
    .ctx_tag        (ctx_tag),
    .ctx_pass       (ctx_pass),
    .ctx_ack        (ctx_ack),
    .upd_req        (upd_req),
    .upd_tag        (upd_tag),
    .upd_pass       (upd_pass),
    .upd_ack        (upd_ack),
    .skip_req       (skip_req),
    .skip_tag       (skip_tag),
    .skip_ack       (skip_ack),
    .flush_req      (flush_req),
    .flush_ack      (flush_ack),
    .run_tag        (run_tag),
    .replay_busy    (replay_busy),
    .next_tag       (next_tag),
    .wr_tag         (wr_tag),
    .aided_next     (aided_next),
    .ctx_we         (ctx_we),
    .eng_clk_en     (eng_clk_en),
    .evt_valid      (evt_valid),
    .evt_code       (evt_code),
    .evt_tag        (evt_tag),
    .evt_ack        (evt_ack),
    .status_wr_tag  (status_wr_tag),
    .status_run_tag (status_run_tag),
    .replay_cycles  (replay_cycles),
    .replay_bubbles (replay_bubbles),
    .seg_skipped    (seg_skipped),
    .restarts       (restarts)
  );

  // =========================================================================
  // Delay-line banks
  // =========================================================================

  logic [3*64-1:0]  band_wdata;
  logic [12*64-1:0] bank_rdata;
  logic [11:0]      bank_valid;

  for (genvar b = 0; b < 12; b++) begin : bank
    dl_bank u_bank (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .test_mode   (test_mode),
      .select      (bank_select[b]),
      .write       (bank_write),
      .row         (bank_row),
      .wdata       (band_wdata[64*(b/4) +: 64]),
      .rdata       (bank_rdata[64*b +: 64]),
      .rdata_valid (bank_valid[b])
    );
  end

  // =========================================================================
  // Replay path
  // =========================================================================

  logic       str_valid;
  logic       str_first;
  logic       str_last;
  logic [7:0] str_pair;

  rpl_path u_rpl_path (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .fifo_data    (fifo_data),
    .band_load    (band_load),
    .band_wdata   (band_wdata),
    .bank_rdata   (bank_rdata),
    .bank_valid   (bank_valid),
    .replay_start (replay_start),
    .start_pair   (start_pair),
    .pass_ready   (pass_ready),
    .held_next    (held_next),
    .pass         (pass),
    .pass_settled (pass_settled),
    .emit         (emit),
    .emit_first   (emit_first),
    .emit_last    (emit_last),
    .str_valid    (str_valid),
    .str_first    (str_first),
    .str_last     (str_last),
    .str_pair     (str_pair)
  );

  // =========================================================================
  // Correlator engines
  // =========================================================================

  logic [31:0]       ctx_car_phase;
  logic [31:0]       ctx_car_rate;
  logic [31:0]       ctx_chip_phase;
  logic [31:0]       ctx_chip_rate;
  logic [3*LAGS-1:0] ctx_lags;
  logic [3:0]        dump_addr;
  logic [4*32-1:0]   dump_data;

  for (genvar e = 0; e < 4; e++) begin : engine
    cor_engine u_engine (
      .clk            (clk_eng[e]),
      .rst_n          (rst_core_n),
      .str_valid      (str_valid),
      .str_first      (str_first),
      .str_last       (str_last),
      .str_pair       (str_pair),
      .ctx_we         (ctx_we[e]),
      .ctx_car_phase  (ctx_car_phase),
      .ctx_car_rate   (ctx_car_rate),
      .ctx_chip_phase (ctx_chip_phase),
      .ctx_chip_rate  (ctx_chip_rate),
      .ctx_lags       (ctx_lags),
      .dump_addr      (dump_addr),
      .dump_data      (dump_data[32*e +: 32]),
      .dump_valid     ()
    );
  end

  // =========================================================================
  // Loop unit
  // =========================================================================

  logic                 aid_valid;
  logic [15:0]          aid_tag;
  logic [16*24-1:0]     aid_doppler;
  logic                 aid_ack;
  logic                 aid_drop;
  logic                 reg_wr;
  logic                 reg_rd;
  logic [7:0]           reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic [31:0]          loop_gain;
  logic [23:0]          lock_thresh;
  logic [15:0]          ch_enable;
  logic [16*3*LAGS-1:0] ch_lags;
  logic                 rpt_valid;
  logic [7:0]           rpt_data;
  logic                 rpt_last;
  logic                 rpt_ready;

  loop_unit u_loop_unit (
    .clk            (clk_loop),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode),
    .ctx_req        (ctx_req),
    .ctx_tag        (ctx_tag),
    .ctx_pass       (ctx_pass),
    .upd_req        (upd_req),
    .upd_tag        (upd_tag),
    .upd_pass       (upd_pass),
    .skip_req       (skip_req),
    .skip_tag       (skip_tag),
    .flush_req      (flush_req),
    .run_tag        (run_tag),
    .replay_busy    (replay_busy),
    .next_tag       (next_tag),
    .wr_tag         (wr_tag),
    .aid_valid      (aid_valid),
    .aid_tag        (aid_tag),
    .aid_doppler    (aid_doppler),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rd         (reg_rd),
    .loop_gain      (loop_gain),
    .lock_thresh    (lock_thresh),
    .ch_enable      (ch_enable),
    .ch_lags        (ch_lags),
    .rpt_ready      (rpt_ready),
    .dump_data      (dump_data),
    .ctx_ack        (ctx_ack),
    .upd_ack        (upd_ack),
    .skip_ack       (skip_ack),
    .flush_ack      (flush_ack),
    .aid_ack        (aid_ack),
    .reg_ack        (reg_ack),
    .aid_drop       (aid_drop),
    .aided_next     (aided_next),
    .reg_rdata      (reg_rdata),
    .ctx_we         (ctx_we),
    .ctx_car_phase  (ctx_car_phase),
    .ctx_car_rate   (ctx_car_rate),
    .ctx_chip_phase (ctx_chip_phase),
    .ctx_chip_rate  (ctx_chip_rate),
    .ctx_lags       (ctx_lags),
    .dump_addr      (dump_addr),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_last       (rpt_last),
    .init_done      (),
    .clk_en         (loop_clk_en)
  );

  // =========================================================================
  // Host link
  // =========================================================================

  logic       rx_byte_valid;
  logic [7:0] rx_byte;
  logic       rx_byte_pop;
  logic       tx_byte_push;
  logic [7:0] tx_byte;
  logic       tx_full;

  lnk_if u_lnk_if (
    .clk_lnk       (clk_lnk),
    .rst_lnk_n     (rst_lnk_n),
    .rxd_i         (lnk_rxd),
    .rx_valid_i    (lnk_rx_valid),
    .rx_ready_o    (lnk_rx_ready),
    .txd_o         (lnk_txd),
    .tx_valid_o    (lnk_tx_valid),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rx_byte_valid (rx_byte_valid),
    .rx_byte       (rx_byte),
    .rx_byte_pop   (rx_byte_pop),
    .tx_byte_push  (tx_byte_push),
    .tx_byte       (tx_byte),
    .tx_full       (tx_full)
  );

  lnk_proto u_lnk_proto (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .rx_byte_valid  (rx_byte_valid),
    .rx_byte        (rx_byte),
    .rx_byte_pop    (rx_byte_pop),
    .tx_byte_push   (tx_byte_push),
    .tx_byte        (tx_byte),
    .tx_full        (tx_full),
    .aid_valid      (aid_valid),
    .aid_tag        (aid_tag),
    .aid_doppler    (aid_doppler),
    .aid_ack        (aid_ack),
    .aid_drop       (aid_drop),
    .reg_wr         (reg_wr),
    .reg_rd         (reg_rd),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .loop_gain      (loop_gain),
    .lock_thresh    (lock_thresh),
    .ch_enable      (ch_enable),
    .ch_lags        (ch_lags),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_last       (rpt_last),
    .rpt_ready      (rpt_ready),
    .evt_valid      (evt_valid),
    .evt_code       (evt_code),
    .evt_tag        (evt_tag),
    .evt_ack        (evt_ack),
    .status_wr_tag  (status_wr_tag),
    .status_run_tag (status_run_tag),
    .replay_cycles  (replay_cycles),
    .replay_bubbles (replay_bubbles),
    .seg_skipped    (seg_skipped),
    .restarts       (restarts),
    .link_errors    ()
  );

endmodule
