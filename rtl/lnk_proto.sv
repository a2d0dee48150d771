// ===========================================================================
// lnk_proto.sv : host packet parser, registers and packet builder
// ===========================================================================

module lnk_proto
  import trk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // receive bytes
  input  logic                    rx_byte_valid,
  input  logic [7:0]              rx_byte,
  output logic                    rx_byte_pop,

  // transmit bytes
  output logic                    tx_byte_push,
  output logic [7:0]              tx_byte,
  input  logic                    tx_full,

  // aiding to the loop unit
  output logic                    aid_valid,
  output logic [15:0]             aid_tag,
  output logic [16*24-1:0]        aid_doppler,
  input  logic                    aid_ack,
  input  logic                    aid_drop,

  // loop register access
  output logic                    reg_wr,
  output logic                    reg_rd,
  output logic [7:0]              reg_addr,
  output logic [31:0]             reg_wdata,
  input  logic                    reg_ack,
  input  logic [31:0]             reg_rdata,

  // configuration
  output logic [31:0]             loop_gain,
  output logic [23:0]             lock_thresh,
  output logic [15:0]             ch_enable,
  output logic [16*3*LAGS-1:0]    ch_lags,

  // report bodies
  input  logic                    rpt_valid,
  input  logic [7:0]              rpt_data,
  input  logic                    rpt_last,
  output logic                    rpt_ready,

  // events and status
  input  logic                    evt_valid,
  input  logic [7:0]              evt_code,
  input  logic [15:0]             evt_tag,
  output logic                    evt_ack,
  input  logic [15:0]             status_wr_tag,
  input  logic [15:0]             status_run_tag,
  input  logic [31:0]             replay_cycles,
  input  logic [31:0]             replay_bubbles,
  input  logic [15:0]             seg_skipped,
  input  logic [15:0]             restarts,

  // error counters
  output logic [31:0]             link_errors
);

  // =========================================================================
  // Packet formats
  // =========================================================================

  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_READ   = 2'd2;

  localparam logic [7:0] TYPE_REPORT    = 8'h81;
  localparam logic [7:0] TYPE_READ_DATA = 8'h82;
  localparam logic [7:0] TYPE_EVENT     = 8'h83;

  localparam int BODY_BYTES = 50;
  localparam int BODY_BITS  = 8 * BODY_BYTES;

  localparam logic [9:0] TIMEOUT_LAST = 10'd1023;

  localparam logic [31:0] GAIN_MASK  = 32'h1F1F1F1F;
  localparam logic [31:0] GAIN_RESET = 32'h0E050E05;
  localparam logic [23:0] LOCK_RESET = 24'h000400;
  localparam logic [14:0] LAGS_RESET = {3'd4, 3'd3, 3'd2, 3'd0, 3'd1};

  localparam int LAG_BITS = 3 * LAGS;

  // =========================================================================
  // Parser
  // =========================================================================

  typedef enum logic [2:0] {
    RX_IDLE,
    RX_BODY,
    RX_DISCARD,
    RX_REGISTER,
    RX_AIDING,
    RX_REPLY
  } rx_state_t;

  rx_state_t            rx_state;
  logic [1:0]           kind;
  logic [5:0]           remaining;
  logic [7:0]           rx_sum;
  logic [9:0]           quiet_cycles;
  logic [BODY_BITS-1:0] body;
  logic [31:0]          read_data;

  logic                 receiving;
  logic                 known_type;
  logic                 checksum_byte;
  logic                 checksum_good;
  logic                 packet_good;
  logic                 timed_out;
  logic                 reply_sent;

  logic [7:0]           write_address;
  logic [31:0]          write_data;
  logic [7:0]           read_address;
  logic                 write_forwarded;
  logic                 read_forwarded;
  logic                 local_write;
  logic                 read_known;
  logic                 read_load;
  logic [31:0]          read_selected;
  logic [31:0]          read_value;

  // body fields
  // Bytes shift in from the top, so a packet's fields end up at fixed places
  // counted down from the top of the body register.
  assign write_address = body[BODY_BITS-33 -: 8];
  assign write_data = body[BODY_BITS-1 -: 32];
  assign read_address = body[BODY_BITS-1 -: 8];
  assign write_forwarded = write_address[7:5] == 3'b001;
  assign read_forwarded = read_address[7:5] == 3'b001;

  assign aid_tag = body[15:0];
  assign aid_doppler = body[BODY_BITS-1:16];

  // byte acceptance
  assign receiving = rx_state == RX_IDLE || rx_state == RX_BODY || rx_state == RX_DISCARD;
  assign rx_byte_pop = rx_byte_valid & receiving;

  assign known_type = rx_byte == 8'h01 || rx_byte == 8'h02 || rx_byte == 8'h03;
  assign checksum_byte = rx_state == RX_BODY && rx_byte_valid && remaining == 6'd1;
  assign checksum_good = rx_sum + rx_byte == 8'h00;
  assign packet_good = checksum_byte & checksum_good;
  assign local_write = packet_good && kind == KIND_WRITE && !write_forwarded;

  assign timed_out = (rx_state == RX_BODY || rx_state == RX_DISCARD) && !rx_byte_valid && quiet_cycles == TIMEOUT_LAST;

  // parser state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state <= RX_IDLE;
      kind <= '0;
      remaining <= '0;
      rx_sum <= '0;
      body <= '0;
    end else begin
      case (rx_state)
        RX_IDLE: begin
          if (rx_byte_valid) begin
            kind <= rx_byte[1:0];
            rx_sum <= rx_byte;
            if (known_type) begin
              rx_state <= RX_BODY;
            end else begin
              rx_state <= RX_DISCARD;
            end
            case (rx_byte[1:0])
              KIND_WRITE: remaining <= 6'd6;
              KIND_READ:  remaining <= 6'd2;
              default:    remaining <= 6'd51;
            endcase
          end
        end

        RX_BODY: begin
          if (timed_out) begin
            rx_state <= RX_IDLE;
          end else if (rx_byte_valid && remaining != 6'd1) begin
            body <= {rx_byte, body[BODY_BITS-1:8]};
            rx_sum <= rx_sum + rx_byte;
            remaining <= remaining - 6'd1;
          end else if (packet_good) begin
            case (kind)
              KIND_WRITE: begin
                if (write_forwarded) begin
                  rx_state <= RX_REGISTER;
                end else begin
                  rx_state <= RX_IDLE;
                end
              end
              KIND_READ: begin
                if (read_forwarded) begin
                  rx_state <= RX_REGISTER;
                end else begin
                  rx_state <= RX_REPLY;
                end
              end
              default: begin
                rx_state <= RX_AIDING;
              end
            endcase
          end else if (checksum_byte) begin
            rx_state <= RX_IDLE;
          end
        end

        RX_DISCARD: begin
          if (timed_out) begin
            rx_state <= RX_IDLE;
          end
        end

        RX_REGISTER: begin
          if (reg_ack) begin
            if (kind == KIND_READ) begin
              rx_state <= RX_REPLY;
            end else begin
              rx_state <= RX_IDLE;
            end
          end
        end

        RX_AIDING: begin
          if (aid_ack) begin
            rx_state <= RX_IDLE;
          end
        end

        RX_REPLY: begin
          if (reply_sent) begin
            rx_state <= RX_IDLE;
          end
        end

        default: begin
          rx_state <= RX_IDLE;
        end
      endcase
    end
  end

  // byte gap timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (rx_byte_pop || timed_out) begin
      quiet_cycles <= '0;
    end else if (rx_state == RX_BODY || rx_state == RX_DISCARD) begin
      quiet_cycles <= quiet_cycles + 10'd1;
    end
  end

  // loop unit requests
  assign aid_valid = rx_state == RX_AIDING;
  assign reg_wr = rx_state == RX_REGISTER && kind == KIND_WRITE;
  assign reg_rd = rx_state == RX_REGISTER && kind == KIND_READ;
  assign reg_addr = kind == KIND_WRITE ? write_address : read_address;
  assign reg_wdata = write_data;

  // =========================================================================
  // Registers
  // =========================================================================

  logic [31:0]            loop_gain_reg;
  logic [23:0]            lock_thresh_reg;
  logic [15:0]            enable_reg;
  logic [LAG_BITS-1:0]    lags_reg [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_gain_reg <= GAIN_RESET;
      lock_thresh_reg <= LOCK_RESET;
    end else if (local_write) begin
      if (write_address == 8'h01) begin
        loop_gain_reg <= write_data & GAIN_MASK;
      end
      if (write_address == 8'h02) begin
        lock_thresh_reg <= write_data[23:0];
      end
    end
  end

  // channel configuration
  for (genvar channel = 0; channel < 16; channel++) begin : g_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_reg[channel] <= 1'b0;
        lags_reg[channel] <= LAGS_RESET[LAG_BITS-1:0];
      end else if (local_write && write_address == 8'h10 + 8'(channel)) begin
        enable_reg[channel] <= write_data[0];
        lags_reg[channel] <= write_data[8 +: LAG_BITS];
      end
    end

    assign ch_lags[LAG_BITS*channel +: LAG_BITS] = lags_reg[channel];
  end

  assign loop_gain = loop_gain_reg;
  assign lock_thresh = lock_thresh_reg;
  assign ch_enable = enable_reg;

  // error counters
  logic [7:0] checksum_errors;
  logic [7:0] unknown_errors;
  logic [7:0] truncated_errors;
  logic [7:0] aiding_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checksum_errors <= '0;
      unknown_errors <= '0;
      truncated_errors <= '0;
      aiding_dropped <= '0;
    end else begin
      if (checksum_byte && !checksum_good && checksum_errors != 8'hFF) begin
        checksum_errors <= checksum_errors + 8'd1;
      end
      if (rx_state == RX_IDLE && rx_byte_valid && !known_type && unknown_errors != 8'hFF) begin
        unknown_errors <= unknown_errors + 8'd1;
      end
      if (timed_out && rx_state == RX_BODY && truncated_errors != 8'hFF) begin
        truncated_errors <= truncated_errors + 8'd1;
      end
      if (aid_ack && aid_drop && aiding_dropped != 8'hFF) begin
        aiding_dropped <= aiding_dropped + 8'd1;
      end
    end
  end

  assign link_errors = {aiding_dropped, truncated_errors, unknown_errors, checksum_errors};

  // read multiplexer
  logic [31:0] low_registers [8];
  logic [31:0] channel_register;

  assign low_registers[0] = {24'h54524B, 8'(LAGS)};
  assign low_registers[1] = loop_gain_reg;
  assign low_registers[2] = {8'h00, lock_thresh_reg};
  assign low_registers[3] = {status_run_tag, status_wr_tag};
  assign low_registers[4] = replay_cycles;
  assign low_registers[5] = replay_bubbles;
  assign low_registers[6] = link_errors;
  assign low_registers[7] = {restarts, seg_skipped};

  // Each lag bit gets its own 16-way select, which keeps the array index
  // from turning into a shifter.
  logic [15:0] lag_bit_columns [LAG_BITS];

  always_comb begin
    for (int lag_bit = 0; lag_bit < LAG_BITS; lag_bit++) begin
      for (int channel = 0; channel < 16; channel++) begin
        lag_bit_columns[lag_bit][channel] = lags_reg[channel][lag_bit];
      end
    end
  end

  always_comb begin
    channel_register = '0;
    channel_register[0] = enable_reg[read_address[3:0]];
    for (int lag_bit = 0; lag_bit < LAG_BITS; lag_bit++) begin
      channel_register[8 + lag_bit] = lag_bit_columns[lag_bit][read_address[3:0]];
    end
  end

  assign read_known = read_address[7:3] == 5'h00 || read_address[7:4] == 4'h1 || read_forwarded;
  assign read_selected = read_address[4] ? channel_register : low_registers[read_address[2:0]];
  assign read_value = (read_forwarded ? reg_rdata : read_selected) & {32{read_known}};

  // read data capture
  assign read_load = (packet_good && kind == KIND_READ && !read_forwarded) || (reg_rd && reg_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_load) begin
      read_data <= read_value;
    end
  end

  // =========================================================================
  // Builder
  // =========================================================================

  typedef enum logic [1:0] {
    TX_IDLE,
    TX_FIELDS,
    TX_STREAM,
    TX_CHECK
  } tx_state_t;

  typedef enum logic [1:0] {
    SOURCE_READ,
    SOURCE_EVENT,
    SOURCE_REPORT
  } source_t;

  tx_state_t  tx_state;
  source_t    source;
  logic [2:0] field_index;
  logic [7:0] tx_sum;
  logic [7:0] field_byte;
  logic       fields_done;
  logic       reply_waiting;

  assign reply_waiting = rx_state == RX_REPLY;

  // fixed fields
  always_comb begin
    field_byte = '0;
    if (source == SOURCE_EVENT) begin
      case (field_index)
        3'd1:    field_byte = evt_code;
        3'd2:    field_byte = evt_tag[7:0];
        default: field_byte = evt_tag[15:8];
      endcase
    end else begin
      case (field_index)
        3'd1:    field_byte = read_address;
        3'd2:    field_byte = read_data[7:0];
        3'd3:    field_byte = read_data[15:8];
        3'd4:    field_byte = read_data[23:16];
        default: field_byte = read_data[31:24];
      endcase
    end
  end

  assign fields_done = source == SOURCE_EVENT ? field_index == 3'd3 : field_index == 3'd5;

  // byte selection
  always_comb begin
    tx_byte = '0;
    tx_byte_push = 1'b0;
    rpt_ready = 1'b0;
    case (tx_state)
      TX_IDLE: begin
        if (reply_waiting) begin
          tx_byte = TYPE_READ_DATA;
        end else if (evt_valid) begin
          tx_byte = TYPE_EVENT;
        end else begin
          tx_byte = TYPE_REPORT;
        end
        tx_byte_push = !tx_full && (reply_waiting || evt_valid || rpt_valid);
      end
      TX_FIELDS: begin
        tx_byte = field_byte;
        tx_byte_push = !tx_full;
      end
      TX_STREAM: begin
        tx_byte = rpt_data;
        tx_byte_push = !tx_full && rpt_valid;
        rpt_ready = tx_byte_push;
      end
      default: begin
        tx_byte = 8'h00 - tx_sum;
        tx_byte_push = !tx_full;
      end
    endcase
  end

  assign reply_sent = tx_state == TX_CHECK && tx_byte_push && source == SOURCE_READ;
  assign evt_ack = tx_state == TX_CHECK && tx_byte_push && source == SOURCE_EVENT;

  // builder state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state <= TX_IDLE;
      source <= SOURCE_READ;
      field_index <= '0;
      tx_sum <= '0;
    end else if (tx_byte_push) begin
      tx_sum <= tx_sum + tx_byte;
      field_index <= field_index + 3'd1;
      case (tx_state)
        TX_IDLE: begin
          tx_sum <= tx_byte;
          field_index <= 3'd1;
          if (reply_waiting) begin
            source <= SOURCE_READ;
            tx_state <= TX_FIELDS;
          end else if (evt_valid) begin
            source <= SOURCE_EVENT;
            tx_state <= TX_FIELDS;
          end else begin
            source <= SOURCE_REPORT;
            tx_state <= TX_STREAM;
          end
        end
        TX_FIELDS: begin
          if (fields_done) begin
            tx_state <= TX_CHECK;
          end
        end
        TX_STREAM: begin
          if (rpt_last) begin
            tx_state <= TX_CHECK;
          end
        end
        default: begin
          tx_state <= TX_IDLE;
        end
      endcase
    end
  end

endmodule
