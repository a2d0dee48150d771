// ===========================================================================
// trk_tb.sv : self-checking testbench of the tracking chip
// ===========================================================================

`timescale 1ns / 1ps

module trk_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int SEGMENT_SAMPLES = 20460;
  localparam int WORD_SAMPLES    = 16;
  localparam int CHANNELS        = 16;
  localparam int DEADLINE_WORDS  = 2474;
  localparam int REPLAY_LENGTH   = 40920;
  localparam int TIMEOUT_CYCLES  = 1024;
  localparam int BUILD_CYCLES    = 360;

  // The sample side leaves reset two clk_samp edges after its release, so
  // the sample presented at the third edge is sample 0 of the epoch.
  localparam int RELEASE_EDGES = 2;
  localparam int TAIL_EDGES    = 4;

  localparam real SAMPLE_PERIOD = 24.43;
  localparam real LINK_PERIOD   = 20.0;
  localparam real LINK_LOOK     = 1.0;
  localparam real LINK_DRIVE    = 4.0;
  localparam real SAMPLE_DRIVE  = 3.0;

  localparam int MAX_ERRORS  = 30;
  localparam int MAX_WORDS   = 16384;
  localparam int MAX_HOST    = 16384;
  localparam int MAX_EXPECT  = 65536;
  localparam int MAX_PACKETS = 4096;

  // packet types
  localparam logic [7:0] WRITE_REG = 8'h01;
  localparam logic [7:0] READ_REG  = 8'h02;
  localparam logic [7:0] AIDING    = 8'h03;
  localparam logic [7:0] REPORT    = 8'h81;
  localparam logic [7:0] READ_DATA = 8'h82;
  localparam logic [7:0] EVENT     = 8'h83;

  // event codes
  localparam logic [7:0] EVENT_RESET    = 8'h01;
  localparam logic [7:0] EVENT_WATCHDOG = 8'h02;

  // registers
  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_LOOP_GAIN      = 8'h01;
  localparam logic [7:0] REG_LOCK_THRESH    = 8'h02;
  localparam logic [7:0] REG_STATUS         = 8'h03;
  localparam logic [7:0] REG_REPLAY_CYCLES  = 8'h04;
  localparam logic [7:0] REG_REPLAY_BUBBLES = 8'h05;
  localparam logic [7:0] REG_LINK_ERRORS    = 8'h06;
  localparam logic [7:0] REG_SEG_COUNTS     = 8'h07;
  localparam logic [7:0] REG_CH_CFG         = 8'h10;
  localparam logic [7:0] REG_CH_CAR_RATE    = 8'h20;
  localparam logic [7:0] REG_CH_CHIP_RATE   = 8'h30;

  localparam logic [31:0] ID_VALUE          = 32'h54524B00;
  localparam logic [31:0] LOOP_GAIN_RESET   = 32'h0E050E05;
  localparam logic [31:0] LOCK_THRESH_RESET = 32'h00000400;

  // aiding scale factors
  localparam longint CARRIER_SCALE = 26146312;
  localparam longint CHIP_SCALE    = 108943;

  // segment plans
  localparam int PLAN_NONE   = 0;
  localparam int PLAN_REPLAY = 1;
  localparam int PLAN_SKIP   = 2;

  // read owners
  localparam int OWNER_MODEL = 0;
  localparam int OWNER_BENCH = 1;

  // =========================================================================
  // Chip
  // =========================================================================

  logic       clk_core     = 1'b0;
  logic       clk_samp     = 1'b0;
  logic       clk_lnk      = 1'b0;
  logic       rst_n        = 1'b0;
  logic       rst_samp_n   = 1'b1;
  logic [1:0] samp_i       = 2'b00;
  logic [1:0] samp_q       = 2'b00;
  logic [7:0] lnk_rxd      = 8'h00;
  logic       lnk_rx_valid = 1'b0;
  wire        lnk_rx_ready;
  wire  [7:0] lnk_txd;
  wire        lnk_tx_valid;
  logic       test_mode    = 1'b0;
  logic       scan_en      = 1'b0;
  logic [5:0] scan_in      = 6'b000000;
  wire  [5:0] scan_out;

  trk_chip dut (
    .clk_core     (clk_core),
    .clk_samp     (clk_samp),
    .clk_lnk      (clk_lnk),
    .rst_n        (rst_n),
    .rst_samp_n   (rst_samp_n),
    .samp_i       (samp_i),
    .samp_q       (samp_q),
    .lnk_rxd      (lnk_rxd),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_rx_ready (lnk_rx_ready),
    .lnk_txd      (lnk_txd),
    .lnk_tx_valid (lnk_tx_valid),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // =========================================================================
  // Results
  // =========================================================================

  string test_name = "workload";
  int    error_count = 0;
  int    lags = 0;
  real   core_period = 7.5;
  logic [31:0] last_replay_cycles = 0;
  real   limit_us = 3000.0;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("%t  ERROR %s", $realtime, text);
    else if (error_count == MAX_ERRORS + 1)
      $display("%t  further errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(input string text);
    $display("%t  %s", $realtime, text);
  endfunction

  function automatic void check_value(input string what, input logic [31:0] got,
                                      input logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s reads %08h, expected %08h", what, got, expected));
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.5;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // =========================================================================
  // Sample stream
  // =========================================================================

  // case file
  logic [63:0] case_words [MAX_WORDS];
  int          case_word_count = 0;

  // stream of the current epoch
  bit  samp_running  = 1'b1;
  int  release_count = -1;
  int  stream_next   = -1;
  int  stream_taken  = 0;
  int  stream_limit  = -1;
  int  stream_tail   = 0;
  int  stream_seed   = 0;
  real stream_tone   = 0.0131;

  // A stream of this seed holds +1+3j at every sample.
  localparam int CONSTANT_SEED = -2;

  function automatic logic [3:0] hash_nibble(input int seed, input int index, input int salt);
    logic [31:0] value;
    value = index * 32'h9E3779B1 + seed * 32'h85EBCA6B + salt * 32'hC2B2AE35;
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value[3:0];
  endfunction

  function automatic logic [1:0] quantize(input real value);
    logic [1:0] bits;
    bits[1] = value < 0.0;
    bits[0] = (value > 1.0) || (value < -1.0);
    return bits;
  endfunction

  // A tone in noise keeps the carrier sums away from zero.
  function automatic logic [3:0] sample_nibble(input int seed, input int index);
    real angle, noise_i, noise_q;
    logic [3:0] first, second;
    if (index < 0)
      return 4'h0;
    if (seed == CONSTANT_SEED)
      return 4'b0001;
    if (seed < 0)
      return (index / WORD_SAMPLES < MAX_WORDS) ?
             case_words[index / WORD_SAMPLES][4 * (index % WORD_SAMPLES) +: 4] : 4'h0;
    first = hash_nibble(seed, index, 1);
    second = hash_nibble(seed, index, 2);
    noise_i = (real'(first) + real'(second) - 15.0) / 7.5;
    first = hash_nibble(seed, index, 3);
    second = hash_nibble(seed, index, 4);
    noise_q = (real'(first) + real'(second) - 15.0) / 7.5;
    angle = 6.283185307179586 * (stream_tone * index - $floor(stream_tone * index));
    return {quantize($cos(angle) + noise_i), quantize($sin(angle) + noise_q)};
  endfunction

  function automatic void sample_edge();
    if (stream_next >= 0) begin
      if (stream_limit < 0 || stream_next < stream_limit) begin
        stream_taken = stream_next + 1;
        stream_next++;
      end else begin
        stream_tail++;
        if (stream_tail >= TAIL_EDGES)
          samp_running = 1'b0;
      end
    end
    if (release_count >= 0) begin
      release_count++;
      if (release_count == RELEASE_EDGES) begin
        release_count = -1;
        stream_next = 0;
        stream_taken = 0;
        stream_tail = 0;
      end
    end
  endfunction

  function automatic void sample_drive();
    logic [3:0] nibble;
    nibble = 4'h0;
    if (stream_next >= 0 && (stream_limit < 0 || stream_next < stream_limit))
      nibble = sample_nibble(stream_seed, stream_next);
    samp_i = nibble[3:2];
    samp_q = nibble[1:0];
  endfunction

  initial begin
    forever begin
      #(SAMPLE_PERIOD / 2.0);
      if (samp_running) begin
        clk_samp = 1'b1;
        sample_edge();
      end
      #(SAMPLE_DRIVE);
      sample_drive();
      #(SAMPLE_PERIOD / 2.0 - SAMPLE_DRIVE);
      clk_samp = 1'b0;
    end
  end

  // Restart the stream count at a reset release.
  function automatic void stream_release(input int seed, input int limit);
    stream_seed = seed;
    stream_limit = limit;
    stream_next = -1;
    stream_taken = 0;
    stream_tail = 0;
    release_count = 0;
  endfunction

  function automatic void stream_hold();
    stream_next = -1;
    release_count = -1;
  endfunction

  // =========================================================================
  // Link
  // =========================================================================

  logic [7:0] host_queue [$];
  int         host_taken    = 0;
  int         link_edges    = 0;
  bit         seen_ready    = 1'b0;
  bit         seen_valid    = 1'b0;
  logic [7:0] seen_data     = 8'h00;
  bit         monitor_on    = 1'b0;
  int         reset_edges   = 0;
  int         first_take    = -1;
  bit         link_busy     = 1'b0;
  event       link_edge;

  // received packet
  logic [7:0] rx_packet [64];
  int         rx_fill   = 0;
  int         rx_length = 0;
  real        rx_first_time = 0.0;

  function automatic int report_length();
    return 20 + 6 * lags;
  endfunction

  initial begin
    forever begin
      #(LINK_PERIOD / 2.0 - LINK_LOOK);
      seen_ready = (lnk_rx_ready === 1'b1);
      seen_valid = (lnk_tx_valid === 1'b1);
      seen_data = lnk_txd;
      #(LINK_LOOK);
      clk_lnk = 1'b1;
      link_edges++;
      link_at_edge();
      -> link_edge;
      #(LINK_DRIVE);
      if (host_queue.size() > 0) begin
        lnk_rxd = host_queue[0];
        lnk_rx_valid = 1'b1;
      end else begin
        lnk_rx_valid = 1'b0;
      end
      #(LINK_PERIOD / 2.0 - LINK_DRIVE);
      clk_lnk = 1'b0;
    end
  end

  function automatic void link_at_edge();
    // ready low in reset
    if (rst_n === 1'b0) begin
      reset_edges++;
      if (reset_edges >= 2 && seen_ready)
        fail("lnk_rx_ready is high while rst_n is low");
    end else begin
      reset_edges = 0;
    end

    // byte taken
    if (lnk_rx_valid && seen_ready && rst_n === 1'b1) begin
      void'(host_queue.pop_front());
      host_taken++;
      if (first_take < 0)
        first_take = link_edges;
    end

    // byte sent
    if (monitor_on && seen_valid)
      receive_byte(seen_data);
  endfunction

  function automatic void receive_byte(input logic [7:0] value);
    if (rx_fill == 0) begin
      rx_first_time = $realtime;
      case (value)
        REPORT:    rx_length = report_length();
        READ_DATA: rx_length = 7;
        EVENT:     rx_length = 5;
        default: begin
          fail($sformatf("packet starts with unknown type %02h", value));
          return;
        end
      endcase
      if (value == REPORT && lags == 0) begin
        fail("REPORT before LAGS is known");
        return;
      end
    end
    rx_packet[rx_fill] = value;
    rx_fill++;
    if (rx_fill == rx_length) begin
      handle_packet();
      rx_fill = 0;
    end
  endfunction

  // Send bytes and wait until the chip has taken them all.
  task automatic link_send_queue();
    int target;
    target = host_taken + host_queue.size();
    while (host_taken < target)
      @(link_edge);
  endtask

  task automatic link_acquire();
    while (link_busy)
      @(link_edge);
    link_busy = 1'b1;
  endtask

  function automatic void link_release();
    link_busy = 1'b0;
  endfunction

  // =========================================================================
  // Packets from the chip
  // =========================================================================

  int received_packets = 0;
  int received_reports = 0;
  int received_events  = 0;
  int report_tags [int];
  int report_faults [int];
  int report_skips [int];
  real report_times [int];
  real report_starts [int];
  real event_starts [$];
  real answer_times [$];
  real aiding_time = 0.0;

  // aiding taken from a model case, by tag
  real aiding_taken [int];
  int  aiding_samples [int];
  int  aiding_reports [int];

  // The checksum of every AIDING packet of a model case is held back by
  // +aiding_late_ns, which moves aiding across a deadline.
  real aiding_late_ns = 0.0;

  // Every READ_REG of a model case is followed by +read_repeat more reads of
  // the same register, answered to the bench, to drive the link far past
  // the host read limit.
  int  read_repeat = 0;

  // outstanding reads
  int         read_owners [$];
  logic [7:0] read_addresses [$];
  int         bench_reads = 0;
  logic [31:0] bench_value;

  // checking modes
  bit model_mode = 1'b0;
  bit track_mode = 1'b0;
  bit pull_mode  = 1'b0;
  bit gain_mode  = 1'b0;

  // epoch whose sample origin is found from its first report
  int align_epoch = -1;
  int align_limit = 0;

  // expected events in tracking mode
  logic [7:0]  event_codes [$];
  logic [15:0] event_tags [$];

  function automatic logic [31:0] field(input int start, input int count);
    logic [31:0] value;
    value = 0;
    for (int index = count - 1; index >= 0; index--)
      value = (value << 8) | rx_packet[start + index];
    return value;
  endfunction

  function automatic string describe_received();
    case (rx_packet[0])
      REPORT:    return $sformatf("REPORT tag %04h channel %0d flags %02h",
                                  field(1, 2), rx_packet[3], rx_packet[4]);
      READ_DATA: return $sformatf("READ_DATA address %02h data %08h", rx_packet[1], field(2, 4));
      EVENT:     return $sformatf("EVENT code %02h tag %04h", rx_packet[1], field(2, 2));
      default:   return $sformatf("packet type %02h", rx_packet[0]);
    endcase
  endfunction

  function automatic void handle_packet();
    logic [7:0] sum;
    sum = 0;
    for (int index = 0; index < rx_length; index++)
      sum += rx_packet[index];
    if (sum != 0)
      fail($sformatf("checksum of %s", describe_received()));
    received_packets++;

    case (rx_packet[0])
      READ_DATA: begin
        if (read_owners.size() == 0) begin
          fail($sformatf("%s with no read outstanding", describe_received()));
        end else begin
          int owner;
          logic [7:0] address;
          owner = read_owners.pop_front();
          address = read_addresses.pop_front();
          if (rx_packet[1] != address)
            fail($sformatf("%s answers a read of %02h", describe_received(), address));
          answer_times.push_back($realtime);
          if (owner == OWNER_MODEL) begin
            model_match();
          end else begin
            bench_value = field(2, 4);
            bench_reads++;
          end
        end
      end
      REPORT: begin
        received_reports++;
        report_times[field(1, 2) * CHANNELS + rx_packet[3]] = $realtime;
        report_starts[field(1, 2) * CHANNELS + rx_packet[3]] = rx_first_time;
        if (rx_packet[4][1])
          report_skips[field(1, 2)] = 1;
        if (report_tags.exists(field(1, 2)))
          report_tags[field(1, 2)]++;
        else
          report_tags[field(1, 2)] = 1;
        if (model_mode)
          model_match();
        if (track_mode && align_epoch >= 0)
          align_report();
        if (track_mode)
          track_report();
        if (pull_mode)
          pull_report();
        if (gain_mode)
          gain_report();
      end
      EVENT: begin
        received_events++;
        event_starts.push_back(rx_first_time);
        note(describe_received());
        if (model_mode)
          model_match();
        if (track_mode)
          track_event();
      end
      default: ;
    endcase
  endfunction

  // =========================================================================
  // Model cases
  // =========================================================================

  logic [31:0] case_info [8];
  logic [31:0] case_host [MAX_HOST];
  logic [7:0]  case_expect [MAX_EXPECT];
  int          case_host_count = 0;
  int          case_expect_bytes = 0;
  int          expect_count = 0;
  int          expect_start [MAX_PACKETS];
  bit          expect_done [MAX_PACKETS];
  int          model_received = 0;
  string       case_directory;

  function automatic bit case_exists(input string name);
    int handle;
    handle = $fopen({"tests/cases/", name, "/info.hex"}, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int expect_packet_length(input logic [7:0] kind);
    case (kind)
      REPORT:    return report_length();
      READ_DATA: return 7;
      EVENT:     return 5;
      default:   return 0;
    endcase
  endfunction

  function automatic void load_case(input string name);
    int position;
    case_directory = {"tests/cases/", name};
    for (int index = 0; index < 8; index++)
      case_info[index] = 0;
    $readmemh({case_directory, "/info.hex"}, case_info);
    $readmemh({case_directory, "/samples.hex"}, case_words);
    $readmemh({case_directory, "/host.hex"}, case_host);
    $readmemh({case_directory, "/expect.hex"}, case_expect);
    lags = case_info[0];
    case_word_count = case_info[1];
    case_host_count = case_info[2];
    case_expect_bytes = case_info[3];
    if (lags < 2 || lags > 5 || case_word_count > MAX_WORDS || case_host_count > MAX_HOST ||
        case_expect_bytes > MAX_EXPECT) begin
      fail($sformatf("case %s: info LAGS %0d, %0d words, %0d host entries, %0d bytes",
                     name, lags, case_word_count, case_host_count, case_expect_bytes));
      return;
    end

    // packet boundaries
    position = 0;
    expect_count = 0;
    while (position < case_expect_bytes && expect_count < MAX_PACKETS) begin
      int length;
      length = expect_packet_length(case_expect[position]);
      if (length == 0) begin
        fail($sformatf("case %s: expected byte %0d is no packet type", name, position));
        return;
      end
      expect_start[expect_count] = position;
      expect_done[expect_count] = 1'b0;
      expect_count++;
      position += length;
    end
    if (position != case_expect_bytes || expect_count != int'(case_info[4]))
      fail($sformatf("case %s: expect.hex holds %0d packets in %0d bytes, info says %0d",
                     name, expect_count, position, case_info[4]));
    note($sformatf("case %s: LAGS %0d, %0d words, %0d host entries, %0d packets",
                   name, lags, case_word_count, case_host_count, expect_count));
  endfunction

  function automatic logic [31:0] expect_field(input int start, input int offset, input int count);
    logic [31:0] value;
    value = 0;
    for (int index = count - 1; index >= 0; index--)
      value = (value << 8) | case_expect[start + offset + index];
    return value;
  endfunction

  // Name the fields in which a received packet differs from an expected one.
  function automatic string packet_difference(input int start);
    string text;
    text = "";
    if (rx_packet[0] == REPORT) begin
      if (rx_packet[4] != case_expect[start + 4])
        text = {text, $sformatf(" flags %02h/%02h", rx_packet[4], case_expect[start + 4])};
      if (field(5, 4) != expect_field(start, 5, 4))
        text = {text, $sformatf(" carrier end %08h/%08h", field(5, 4), expect_field(start, 5, 4))};
      if (field(9, 4) != expect_field(start, 9, 4))
        text = {text, $sformatf(" chip end %08h/%08h", field(9, 4), expect_field(start, 9, 4))};
      for (int slot = 0; slot <= lags; slot++)
        for (int part = 0; part < 2; part++) begin
          int offset;
          offset = 13 + 6 * slot + 3 * part;
          if (field(offset, 3) != expect_field(start, offset, 3))
            text = {text, $sformatf(" %s %s %06h/%06h", slot == 0 ? "C" : $sformatf("S%0d", slot - 1),
                                    part == 0 ? "I" : "Q", field(offset, 3),
                                    expect_field(start, offset, 3))};
        end
    end else begin
      for (int index = 1; index < rx_length; index++)
        if (rx_packet[index] != case_expect[start + index])
          text = {text, $sformatf(" byte %0d %02h/%02h", index, rx_packet[index],
                                  case_expect[start + index])};
    end
    return {text, " (received/expected)"};
  endfunction

  function automatic void model_match();
    int found;
    found = -1;
    for (int index = 0; index < expect_count && found < 0; index++) begin
      int start;
      start = expect_start[index];
      if (expect_done[index] || case_expect[start] != rx_packet[0])
        continue;
      if (rx_packet[0] == REPORT &&
          (case_expect[start + 1] != rx_packet[1] || case_expect[start + 2] != rx_packet[2] ||
           case_expect[start + 3] != rx_packet[3]))
        continue;
      found = index;
    end
    if (found < 0) begin
      fail($sformatf("unexpected %s", describe_received()));
      return;
    end
    expect_done[found] = 1'b1;
    model_received++;
    for (int index = 0; index < rx_length; index++)
      if (rx_packet[index] != case_expect[expect_start[found] + index]) begin
        fail($sformatf("%s differs from expected packet %0d:%s", describe_received(), found,
                       packet_difference(expect_start[found])));
        if (rx_packet[0] == REPORT)
          report_faults[field(1, 2)] = report_faults.exists(field(1, 2)) ? report_faults[field(1, 2)] + 1 : 1;
        break;
      end
  endfunction

  // Play the host timeline of a case.
  task automatic play_host();
    int  state;
    int  need;
    int  count;
    logic [7:0] kind;
    logic [7:0] sum;
    logic [7:0] address;
    logic [15:0] tag;
    real last_byte;
    real timeout;

    state = 0;
    need = 0;
    count = 0;
    kind = 0;
    sum = 0;
    address = 0;
    tag = 0;
    last_byte = -1.0e9;
    timeout = TIMEOUT_CYCLES * core_period;

    link_acquire();
    for (int index = 0; index < case_host_count; index++) begin
      logic [31:0] entry;
      int value;
      entry = case_host[index];
      value = entry[27:0];

      // A marker inside a packet keeps the link, so that no bench read can
      // fall between the packet's bytes.
      if (entry > 32'hFF) begin
        case (entry[31:28])
          4'h1: begin
            if (state == 0)
              link_release();
            while (stream_taken < WORD_SAMPLES * (value + 1))
              @(link_edge);
            if (state == 0)
              link_acquire();
          end
          4'h2: begin
            link_send_queue();
            repeat (value) @(link_edge);
          end
          4'h3: begin
            if (state == 0)
              link_release();
            wait_model_packets(value, 3000.0);
            if (state == 0)
              link_acquire();
          end
          default: fail($sformatf("host entry %0d: unknown marker %08h", index, entry));
        endcase
        continue;
      end

      // parser as the chip sees it
      if (state != 0 && $realtime - last_byte > timeout)
        state = 0;
      if (state == 1 && kind == AIDING && count + 1 == need && aiding_late_ns > 0.0)
        #(aiding_late_ns);
      host_queue.push_back(entry[7:0]);
      link_send_queue();
      last_byte = $realtime;
      case (state)
        0: begin
          if (entry[7:0] == WRITE_REG || entry[7:0] == READ_REG || entry[7:0] == AIDING) begin
            kind = entry[7:0];
            need = (kind == WRITE_REG) ? 7 : (kind == READ_REG) ? 3 : 52;
            count = 1;
            sum = entry[7:0];
            state = 1;
          end else begin
            state = 2;
          end
        end
        1: begin
          count++;
          sum += entry[7:0];
          if (count == 2)
            address = entry[7:0];
          if (count == 2 || count == 3)
            tag[8 * (count - 2) +: 8] = entry[7:0];
          if (count == need) begin
            if (kind == READ_REG && sum == 0) begin
              read_owners.push_back(OWNER_MODEL);
              read_addresses.push_back(address);
              for (int copy = 0; copy < read_repeat; copy++) begin
                packet_begin(READ_REG);
                packet_add(address, 1);
                packet_close();
                packet_queue(packet_size);
                read_owners.push_back(OWNER_BENCH);
                read_addresses.push_back(address);
              end
              link_send_queue();
            end
            if (kind == AIDING && sum == 0) begin
              aiding_taken[tag] = $realtime;
              aiding_samples[tag] = stream_taken;
              aiding_reports[tag] = received_reports;
            end
            state = 0;
          end
        end
        default: ;
      endcase
    end
    link_release();
  endtask

  task automatic wait_model_packets(input int count, input real limit_us);
    real limit;
    limit = $realtime + limit_us * 1000.0;
    while (model_received < count) begin
      @(link_edge);
      if ($realtime > limit) begin
        fail($sformatf("%0d of %0d expected packets received after %0.0f us", model_received,
                       count, limit_us));
        finish_bench();
      end
    end
  endtask

  function automatic void model_final();
    int missing;
    missing = 0;
    for (int index = 0; index < expect_count; index++)
      if (!expect_done[index]) begin
        missing++;
        if (missing <= 8)
          fail($sformatf("expected packet %0d (type %02h, bytes %02h %02h %02h %02h) never arrived",
                         index, case_expect[expect_start[index]],
                         case_expect[expect_start[index] + 1], case_expect[expect_start[index] + 2],
                         case_expect[expect_start[index] + 3], case_expect[expect_start[index] + 4]));
      end
    if (missing > 8)
      fail($sformatf("%0d expected packets never arrived", missing));
  endfunction

  // =========================================================================
  // Reference loops
  // =========================================================================

  logic [31:0] car_phase  [CHANNELS];
  logic [31:0] car_rate   [CHANNELS];
  logic [15:0] car_frac   [CHANNELS];
  logic [31:0] car_aid    [CHANNELS];
  logic [31:0] chip_phase [CHANNELS];
  logic [31:0] chip_rate  [CHANNELS];
  logic [15:0] chip_frac  [CHANNELS];
  logic [31:0] chip_aid   [CHANNELS];
  int          lock_count [CHANNELS];
  logic [31:0] ch_cfg     [CHANNELS];
  logic [31:0] loop_gain   = LOOP_GAIN_RESET;
  logic [31:0] lock_thresh = LOCK_THRESH_RESET;

  int          epoch = 0;
  int          epoch_seed [16];
  int          epoch_shift [16];
  logic [23:0] aiding_table [int];
  int          segment_plan [int];
  int          segment_seen [int];
  bit          alignment_tried = 1'b0;

  // segment samples
  int segment_i [SEGMENT_SAMPLES];
  int segment_q [SEGMENT_SAMPLES];
  int cached_seed = -1000;
  int cached_segment = -1;
  int cached_shift = 0;

  // correlation results: slot 0 carrier, slots 1 to 5 lags
  int sum_i [6];
  int sum_q [6];

  const int COSINE [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  const int SINE   [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  function automatic int component(input logic [1:0] bits);
    return (bits[0] ? 3 : 1) * (bits[1] ? -1 : 1);
  endfunction

  function automatic logic [31:0] scale_aid(input logic [23:0] doppler, input longint factor);
    longint product;
    product = longint'(signed'(doppler)) * factor;
    product = product >>> 24;
    return product[31:0];
  endfunction

  function automatic int lag_of(input logic [31:0] config_value, input int slot);
    return int'(config_value[3 * slot + 8 +: 3]) + 1;
  endfunction

  function automatic void load_segment(input int seed, input int segment, input int shift);
    if (seed == cached_seed && segment == cached_segment && shift == cached_shift)
      return;
    for (int index = 0; index < SEGMENT_SAMPLES; index++) begin
      logic [3:0] nibble;
      nibble = sample_nibble(seed, segment * SEGMENT_SAMPLES + index + shift);
      segment_i[index] = component(nibble[3:2]);
      segment_q[index] = component(nibble[1:0]);
    end
    cached_seed = seed;
    cached_segment = segment;
    cached_shift = shift;
  endfunction

  function automatic void correlate(input logic [31:0] carrier_start, input logic [31:0] carrier_step,
                                    input logic [31:0] chip_start, input logic [31:0] chip_step,
                                    input logic [31:0] config_value);
    logic [31:0] carrier;
    logic [31:0] chip;
    int lag [5];
    for (int slot = 0; slot < 6; slot++) begin
      sum_i[slot] = 0;
      sum_q[slot] = 0;
    end
    for (int slot = 0; slot < lags; slot++)
      lag[slot] = lag_of(config_value, slot);
    carrier = carrier_start;
    chip = chip_start;
    for (int index = 0; index < SEGMENT_SAMPLES; index++) begin
      int real_part, imaginary_part, cosine, sine;

      // squared sample
      real_part = segment_i[index] * segment_i[index] - segment_q[index] * segment_q[index];
      imaginary_part = 2 * segment_i[index] * segment_q[index];
      cosine = COSINE[carrier[31:29]];
      sine = SINE[carrier[31:29]];
      sum_i[0] += real_part * cosine + imaginary_part * sine;
      sum_q[0] += imaginary_part * cosine - real_part * sine;

      // lag products
      cosine = COSINE[chip[31:29]];
      sine = SINE[chip[31:29]];
      for (int slot = 0; slot < lags; slot++) begin
        int early;
        early = index - lag[slot];
        if (early < 0)
          continue;
        real_part = segment_i[index] * segment_i[early] + segment_q[index] * segment_q[early];
        imaginary_part = segment_q[index] * segment_i[early] - segment_i[index] * segment_q[early];
        sum_i[slot + 1] += real_part * cosine + imaginary_part * sine;
        sum_q[slot + 1] += imaginary_part * cosine - real_part * sine;
      end

      carrier += carrier_step;
      chip += chip_step;
    end
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic logic [7:0] flags_of(input int count, input bit skipped);
    return {count[3:0], 2'b00, skipped, count >= 8};
  endfunction

  function automatic void configure_reference(input int channel, input logic [31:0] config_value,
                                              input logic [31:0] carrier, input logic [31:0] chip);
    ch_cfg[channel] = config_value;
    car_phase[channel] = 0;
    car_rate[channel] = carrier;
    car_frac[channel] = 0;
    car_aid[channel] = 0;
    chip_phase[channel] = 0;
    chip_rate[channel] = chip;
    chip_frac[channel] = 0;
    chip_aid[channel] = 0;
    lock_count[channel] = 0;
  endfunction

  function automatic void clear_reference();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      configure_reference(channel, 0, 0, 0);
      ch_cfg[channel] = 32'h0;
    end
    loop_gain = LOOP_GAIN_RESET;
    lock_thresh = LOCK_THRESH_RESET;
    aiding_table.delete();
    segment_plan.delete();
    segment_seen.delete();
    event_codes.delete();
    event_tags.delete();
  endfunction

  function automatic string report_mismatch(input logic [31:0] carrier_end, input logic [31:0] chip_end,
                                            input logic [7:0] flags);
    string text;
    text = "";
    if (rx_packet[4] != flags)
      text = {text, $sformatf(" flags %02h/%02h", rx_packet[4], flags)};
    if (field(5, 4) != carrier_end)
      text = {text, $sformatf(" carrier end %08h/%08h", field(5, 4), carrier_end)};
    if (field(9, 4) != chip_end)
      text = {text, $sformatf(" chip end %08h/%08h", field(9, 4), chip_end)};
    for (int slot = 0; slot <= lags; slot++) begin
      if (field(13 + 6 * slot, 3) != sum_i[slot][23:0])
        text = {text, $sformatf(" %s I %06h/%06h", slot == 0 ? "C" : $sformatf("S%0d", slot - 1),
                                field(13 + 6 * slot, 3), sum_i[slot][23:0])};
      if (field(16 + 6 * slot, 3) != sum_q[slot][23:0])
        text = {text, $sformatf(" %s Q %06h/%06h", slot == 0 ? "C" : $sformatf("S%0d", slot - 1),
                                field(16 + 6 * slot, 3), sum_q[slot][23:0])};
    end
    return {text, " (received/expected)"};
  endfunction

  function automatic bit sums_match();
    for (int slot = 0; slot <= lags; slot++)
      if (field(13 + 6 * slot, 3) != sum_i[slot][23:0] || field(16 + 6 * slot, 3) != sum_q[slot][23:0])
        return 1'b0;
    return 1'b1;
  endfunction

  // Check a report against the reference loops, then advance them.
  function automatic void track_report();
    logic [15:0] tag;
    int channel;
    int plan;
    int segment;
    logic [31:0] carrier_step, chip_step, carrier_end, chip_end;
    logic [7:0] flags;
    bit skipped;
    longint carrier_integral, carrier_proportional, chip_integral, chip_proportional;
    logic [47:0] integral;

    tag = field(1, 2);
    channel = rx_packet[3];
    if (channel >= CHANNELS) begin
      fail($sformatf("%s names no channel", describe_received()));
      return;
    end
    if (!ch_cfg[channel][0]) begin
      fail($sformatf("%s from a disabled channel", describe_received()));
      return;
    end
    plan = segment_plan.exists(tag) ? segment_plan[tag] : PLAN_NONE;
    if (plan == PLAN_NONE) begin
      fail($sformatf("%s for a segment that gives no reports", describe_received()));
      return;
    end
    if (!segment_seen.exists(tag))
      segment_seen[tag] = 0;
    if (segment_seen[tag][channel]) begin
      fail($sformatf("%s repeated", describe_received()));
      return;
    end
    segment_seen[tag][channel] = 1'b1;
    skipped = (plan == PLAN_SKIP);

    if (skipped) begin
      // skip advance
      car_phase[channel] += SEGMENT_SAMPLES * (car_rate[channel] + car_aid[channel]);
      chip_phase[channel] += SEGMENT_SAMPLES * (chip_rate[channel] + chip_aid[channel]);
      carrier_end = car_phase[channel];
      chip_end = chip_phase[channel];
      for (int slot = 0; slot < 6; slot++) begin
        sum_i[slot] = 0;
        sum_q[slot] = 0;
      end
      flags = flags_of(lock_count[channel], 1'b1);
    end else begin
      // context
      if (!aiding_table.exists(tag * CHANNELS + channel)) begin
        fail($sformatf("%s for a segment the bench sent no aiding for", describe_received()));
        return;
      end
      car_aid[channel] = scale_aid(aiding_table[tag * CHANNELS + channel], CARRIER_SCALE);
      chip_aid[channel] = scale_aid(aiding_table[tag * CHANNELS + channel], CHIP_SCALE);
      carrier_step = car_rate[channel] + car_aid[channel];
      chip_step = chip_rate[channel] + chip_aid[channel];

      // pass
      segment = tag[11:0];
      load_segment(epoch_seed[tag[15:12]], segment, epoch_shift[tag[15:12]]);
      correlate(car_phase[channel], carrier_step, chip_phase[channel], chip_step, ch_cfg[channel]);
      carrier_end = car_phase[channel] + SEGMENT_SAMPLES * carrier_step;
      chip_end = chip_phase[channel] + SEGMENT_SAMPLES * chip_step;

      // loop update, the error times 2^16 shifted as a signed value, the
      // integrator with its 16-bit fraction
      carrier_integral = (longint'(sum_q[0]) <<< 16) >>> loop_gain[12:8];
      carrier_proportional = (longint'(sum_q[0]) <<< 16) >>> loop_gain[4:0];
      chip_integral = (longint'(sum_q[1]) <<< 16) >>> loop_gain[28:24];
      chip_proportional = (longint'(sum_q[1]) <<< 16) >>> loop_gain[20:16];
      integral = {car_rate[channel], car_frac[channel]} + carrier_integral[47:0];
      {car_rate[channel], car_frac[channel]} = integral;
      car_phase[channel] = carrier_end + carrier_proportional[31:0];
      integral = {chip_rate[channel], chip_frac[channel]} + chip_integral[47:0];
      {chip_rate[channel], chip_frac[channel]} = integral;
      chip_phase[channel] = chip_end + chip_proportional[31:0];

      // lock detector
      if (magnitude(sum_i[0]) >= int'(lock_thresh[23:0]) &&
          magnitude(sum_i[0]) > 2 * magnitude(sum_q[0]))
        lock_count[channel] = (lock_count[channel] < 15) ? lock_count[channel] + 1 : 15;
      else
        lock_count[channel] = (lock_count[channel] > 0) ? lock_count[channel] - 1 : 0;
      flags = flags_of(lock_count[channel], 1'b0);
    end

    if (rx_packet[4] != flags || field(5, 4) != carrier_end || field(9, 4) != chip_end || !sums_match()) begin
      fail($sformatf("%s differs from the reference:%s", describe_received(),
                     report_mismatch(carrier_end, chip_end, flags)));
      if (!skipped && !sums_match() && !alignment_tried)
        try_alignment(tag, channel, carrier_step, chip_step, carrier_end - SEGMENT_SAMPLES * carrier_step,
                      chip_end - SEGMENT_SAMPLES * chip_step);
    end
  endfunction

  // Find which sample shift would explain wrong sums.
  function automatic void try_alignment(input logic [15:0] tag, input int channel,
                                        input logic [31:0] carrier_step, input logic [31:0] chip_step,
                                        input logic [31:0] carrier_start, input logic [31:0] chip_start);
    alignment_tried = 1'b1;
    for (int shift = -4; shift <= 4; shift++) begin
      if (shift == 0)
        continue;
      load_segment(epoch_seed[tag[15:12]], tag[11:0], epoch_shift[tag[15:12]] + shift);
      correlate(carrier_start, carrier_step, chip_start, chip_step, ch_cfg[channel]);
      if (sums_match())
        note($sformatf("the sums of channel %0d match samples shifted by %0d", channel, shift));
    end
    cached_seed = -1000;
  endfunction

  function automatic void track_event();
    if (event_codes.size() == 0) begin
      fail($sformatf("unexpected %s", describe_received()));
      return;
    end
    if (rx_packet[1] != event_codes[0] || field(2, 2) != event_tags[0])
      fail($sformatf("%s, expected code %02h tag %04h", describe_received(), event_codes[0],
                     event_tags[0]));
    void'(event_codes.pop_front());
    void'(event_tags.pop_front());
  endfunction

  // =========================================================================
  // Host tasks
  // =========================================================================

  logic [7:0] packet_bytes [64];
  int         packet_size = 0;

  function automatic void packet_begin(input logic [7:0] kind);
    packet_bytes[0] = kind;
    packet_size = 1;
  endfunction

  function automatic void packet_add(input logic [31:0] value, input int count);
    for (int index = 0; index < count; index++) begin
      packet_bytes[packet_size] = value[8 * index +: 8];
      packet_size++;
    end
  endfunction

  function automatic void packet_close();
    logic [7:0] sum;
    sum = 0;
    for (int index = 0; index < packet_size; index++)
      sum += packet_bytes[index];
    packet_bytes[packet_size] = -sum;
    packet_size++;
  endfunction

  function automatic void packet_queue(input int count);
    for (int index = 0; index < count; index++)
      host_queue.push_back(packet_bytes[index]);
  endfunction

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    link_acquire();
    packet_begin(WRITE_REG);
    packet_add(address, 1);
    packet_add(data, 4);
    packet_close();
    packet_queue(packet_size);
    link_send_queue();
    link_release();
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
    int target;
    real limit;
    link_acquire();
    packet_begin(READ_REG);
    packet_add(address, 1);
    packet_close();
    read_owners.push_back(OWNER_BENCH);
    read_addresses.push_back(address);
    target = bench_reads + 1;
    packet_queue(packet_size);
    link_send_queue();
    link_release();
    limit = $realtime + 20000.0;
    while (bench_reads < target) begin
      @(link_edge);
      if ($realtime > limit) begin
        fail($sformatf("no answer to a read of register %02h", address));
        finish_bench();
      end
    end
    data = bench_value;
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    check_value(what, data, expected);
  endtask

  function automatic logic [23:0] doppler_of(input int set, input int channel);
    int value;
    value = set * 52361 + channel * 37123 - 280000;
    return value[23:0];
  endfunction

  // Build an aiding packet and note it as the one the chip will use.
  function automatic void aiding_build(input logic [15:0] tag, input int set, input bit held);
    packet_begin(AIDING);
    packet_add(tag, 2);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      packet_add(doppler_of(set, channel), 3);
      if (held)
        aiding_table[tag * CHANNELS + channel] = doppler_of(set, channel);
    end
    packet_close();
  endfunction

  task automatic send_aiding(input logic [15:0] tag, input int set, input bit held);
    link_acquire();
    aiding_build(tag, set, held);
    packet_queue(packet_size);
    link_send_queue();
    link_release();
  endtask

  // Hold the checksum byte until the epoch has taken a number of samples.
  task automatic send_aiding_at(input logic [15:0] tag, input int set, input bit held, input int samples);
    wait_samples(samples - 4 * WORD_SAMPLES);
    link_acquire();
    aiding_build(tag, set, held);
    packet_queue(packet_size - 1);
    link_send_queue();
    if (stream_taken >= samples)
      fail($sformatf("aiding %04h: sample %0d passed before its last byte", tag, samples));
    while (stream_taken < samples)
      @(link_edge);
    host_queue.push_back(packet_bytes[packet_size - 1]);
    link_send_queue();
    aiding_time = $realtime;
    link_release();
    note($sformatf("aiding %04h complete at sample %0d of the epoch (word %0.2f)", tag, stream_taken,
                   real'(stream_taken) / WORD_SAMPLES));
  endtask

  task automatic wait_samples(input int count);
    while (stream_next < 0 || stream_taken < count)
      @(link_edge);
  endtask

  task automatic wait_reports(input logic [15:0] tag, input int count, input real limit_us);
    real limit;
    limit = $realtime + limit_us * 1000.0;
    while (!report_tags.exists(tag) || report_tags[tag] < count) begin
      @(link_edge);
      if ($realtime > limit) begin
        fail($sformatf("%0d of %0d reports of segment %04h after %0.0f us",
                       report_tags.exists(tag) ? report_tags[tag] : 0, count, tag, limit_us));
        finish_bench();
      end
    end
  endtask

  task automatic wait_events(input int count, input real limit_us);
    real limit;
    limit = $realtime + limit_us * 1000.0;
    while (received_events < count) begin
      @(link_edge);
      if ($realtime > limit) begin
        fail($sformatf("%0d of %0d events after %0.0f us", received_events, count, limit_us));
        finish_bench();
      end
    end
  endtask

  task automatic wait_link_cycles(input int count);
    repeat (count) @(link_edge);
  endtask

  // =========================================================================
  // Chip control
  // =========================================================================

  // Release rst_n just after a clk_samp edge so that the edge count is clear.
  task automatic chip_reset(input int seed, input int limit);
    rst_n = 1'b0;
    monitor_on = 1'b0;
    stream_hold();
    #200.0;
    if (!samp_running)
      samp_running = 1'b1;
    @(posedge clk_samp);
    #5.0;
    rst_n = 1'b1;
    rx_fill = 0;
    read_owners.delete();
    read_addresses.delete();
    epoch = 0;
    epoch_seed[0] = seed;
    stream_release(seed, limit);
    monitor_on = 1'b1;
  endtask

  task automatic read_id();
    logic [31:0] data;
    read_reg(REG_ID, data);
    if (data[31:8] != ID_VALUE[31:8] || data[7:0] < 2 || data[7:0] > 5)
      fail($sformatf("ID reads %08h", data));
    if (lags != 0 && data[7:0] != lags)
      fail($sformatf("ID reads LAGS %0d, the case was made for %0d", data[7:0], lags));
    lags = data[7:0];
  endtask

  function automatic logic [31:0] config_value(input bit enable, input int set);
    int table_values [4][5];
    logic [31:0] value;
    table_values = '{'{1, 8, 2, 3, 4}, '{8, 1, 5, 6, 7}, '{2, 3, 1, 8, 1}, '{3, 2, 8, 1, 8}};
    value = enable;
    for (int slot = 0; slot < lags; slot++)
      value[3 * slot + 8 +: 3] = table_values[set % 4][slot] - 1;
    return value;
  endfunction

  function automatic logic [31:0] carrier_of(input int channel);
    return 32'(longint'(2.0 * stream_tone * 4294967296.0)) + 1700 * channel - 9000;
  endfunction

  function automatic logic [31:0] chip_of(input int channel);
    return 32'h40000000 + 53 * channel - 400;
  endfunction

  // Enable channels with the lag set of their pass and engine.
  task automatic configure(input logic [15:0] enable_mask, input bit rates);
    write_reg(REG_LOOP_GAIN, 32'h0C060A04);
    write_reg(REG_LOCK_THRESH, 32'h00000300);
    loop_gain = 32'h0C060A04;
    lock_thresh = 32'h00000300;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [31:0] value;
      value = config_value(enable_mask[channel], channel + channel / 4);
      write_reg(REG_CH_CFG + channel, value);
      if (rates) begin
        write_reg(REG_CH_CAR_RATE + channel, carrier_of(channel));
        write_reg(REG_CH_CHIP_RATE + channel, chip_of(channel));
        configure_reference(channel, value, carrier_of(channel), chip_of(channel));
      end else begin
        ch_cfg[channel] = value;
      end
    end
  endtask

  function automatic logic [15:0] tag_of(input int epoch_number, input int segment);
    return {epoch_number[3:0], segment[11:0]};
  endfunction

  function automatic int enabled_count();
    int count;
    count = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      count += ch_cfg[channel][0];
    return count;
  endfunction

  function automatic int first_sample(input int segment);
    return segment * SEGMENT_SAMPLES;
  endfunction

  function automatic int last_word(input int segment);
    return (SEGMENT_SAMPLES * (segment + 1) - 1) / WORD_SAMPLES;
  endfunction

  function automatic int first_word(input int segment);
    return (SEGMENT_SAMPLES * segment) / WORD_SAMPLES;
  endfunction

  task automatic check_replay_cycles(input logic [15:0] tag);
    logic [31:0] cycles;
    logic [31:0] bubbles;
    read_reg(REG_REPLAY_CYCLES, cycles);
    read_reg(REG_REPLAY_BUBBLES, bubbles);
    note($sformatf("segment %04h at word offset %0d: REPLAY_CYCLES %0d, REPLAY_BUBBLES %0d", tag,
                   first_sample(tag[11:0]) % WORD_SAMPLES, cycles, bubbles));
    last_replay_cycles = cycles;
    check_value($sformatf("REPLAY_CYCLES after segment %04h", tag), cycles, REPLAY_LENGTH);
    check_value($sformatf("REPLAY_BUBBLES after segment %04h", tag), bubbles, 0);
  endtask

  // =========================================================================
  // Finish
  // =========================================================================

  task automatic end_checks();
    if (rx_fill != 0)
      fail($sformatf("a packet of type %02h stopped after %0d bytes", rx_packet[0], rx_fill));
    if (model_mode)
      model_final();
    if (track_mode && event_codes.size() != 0)
      fail($sformatf("%0d expected events never arrived, first code %02h tag %04h",
                     event_codes.size(), event_codes[0], event_tags[0]));
  endtask

  task automatic finish_bench();
    end_checks();
    $display("%t  test %s: %0d packets, %0d reports, %0d events, %0d errors", $realtime, test_name,
             received_packets, received_reports, received_events, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s, %0d errors", test_name, error_count);
    $finish;
  endtask

  // Check that every planned segment has one report from each enabled channel.
  function automatic void check_segments();
    foreach (segment_plan[tag]) begin
      int count;
      count = 0;
      if (segment_seen.exists(tag))
        for (int channel = 0; channel < CHANNELS; channel++)
          count += segment_seen[tag][channel];
      if (segment_plan[tag] != PLAN_NONE && count != enabled_count())
        fail($sformatf("segment %04h gave %0d reports for %0d enabled channels", tag, count,
                       enabled_count()));
    end
  endfunction

  // =========================================================================
  // Reset tasks
  // =========================================================================

  task automatic reset_assert();
    rst_n = 1'b0;
    monitor_on = 1'b0;
    stream_hold();
    rx_fill = 0;
    host_queue.delete();
    read_owners.delete();
    read_addresses.delete();
    link_busy = 1'b0;
  endtask

  task automatic reset_release(input int seed);
    if (!samp_running)
      samp_running = 1'b1;
    @(posedge clk_samp);
    #5.0;
    rst_n = 1'b1;
    epoch = 0;
    epoch_seed[0] = seed;
    stream_release(seed, -1);
    monitor_on = 1'b1;
  endtask

  // The core may take any time to acknowledge a restart, and the sample side
  // leaves reset only after that, so rst_samp_n is held low until the EVENT
  // has arrived. Aiding for the new epoch can follow the EVENT at once.
  task automatic samp_restart(input int samples, input real offset, input logic [15:0] dropped,
                              input int aiding_set, input bit aiding_held);
    int events;
    real limit;
    events = received_events;
    do begin
      @(posedge clk_samp);
      #0.5;
    end while (stream_next < 0 || stream_taken < samples);
    #(offset);
    rst_samp_n = 1'b0;
    stream_hold();
    event_codes.push_back(EVENT_RESET);
    event_tags.push_back(dropped);
    limit = $realtime + 50000.0;
    while (received_events == events) begin
      @(link_edge);
      if ($realtime > limit) begin
        fail("no EVENT within 50 us of rst_samp_n");
        finish_bench();
      end
    end
    if (aiding_set >= 0)
      send_aiding(tag_of((epoch + 1) % 16, 0), aiding_set, aiding_held);
    #1000.0;
    epoch = (epoch + 1) % 16;
    epoch_seed[epoch] = epoch_seed[0] + 1000 * epoch;
    @(posedge clk_samp);
    #5.0;
    rst_samp_n = 1'b1;
    stream_release(epoch_seed[epoch], -1);
  endtask

  function automatic logic [31:0] cfg_reset_value();
    int reset_lags [5];
    logic [31:0] value;
    reset_lags = '{2, 1, 3, 4, 5};
    value = 0;
    for (int slot = 0; slot < lags; slot++)
      value[3 * slot + 8 +: 3] = reset_lags[slot] - 1;
    return value;
  endfunction

  // =========================================================================
  // Model case run
  // =========================================================================

  int watched_tags [$];
  int watched_counts [$];
  int offsets_checked [int];

  // Segments with aided reports in the expected packets, in order.
  function automatic void find_replays();
    for (int index = 0; index < expect_count; index++) begin
      int start;
      int tag;
      int position;
      start = expect_start[index];
      if (case_expect[start] != REPORT || case_expect[start + 4][1])
        continue;
      tag = expect_field(start, 1, 2);
      position = -1;
      foreach (watched_tags[entry])
        if (watched_tags[entry] == tag)
          position = entry;
      if (position < 0) begin
        watched_tags.push_back(tag);
        watched_counts.push_back(1);
      end else begin
        watched_counts[position]++;
      end
    end
  endfunction

  // Read the replay registers once each aided segment has all its reports.
  task automatic watch_replays();
    foreach (watched_tags[entry]) begin
      logic [15:0] tag;
      tag = watched_tags[entry];
      while ((!report_tags.exists(tag) || report_tags[tag] < watched_counts[entry]) &&
             model_received < expect_count)
        @(link_edge);
      if (report_tags.exists(tag) && report_tags[tag] >= watched_counts[entry]) begin
        check_replay_cycles(tag);
        offsets_checked[first_sample(tag[11:0]) % WORD_SAMPLES] = 1;
      end
    end
  endtask

  task automatic run_case(input string name, input bit watch);
    load_case(name);
    if (error_count != 0)
      finish_bench();
    model_mode = 1'b1;
    find_replays();
    rst_n = 1'b0;
    #200.0;
    reset_release(-1);
    stream_limit = case_word_count * WORD_SAMPLES;
    fork
      play_host();
      if (watch)
        watch_replays();
    join
    wait_model_packets(expect_count, 3000.0);
    wait_link_cycles(200);
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  // Sustained traffic: every report against the model, replay counts
  task automatic test_workload();
    if (!case_exists("workload")) begin
      fail("tests/cases/workload is missing");
      return;
    end
    limit_us = 2600.0;
    run_case("workload", 1'b1);
    $display("FIGURE replay_cycles %0d", last_replay_cycles);
    foreach (offsets_checked[offset])
      note($sformatf("replay registers checked for word offset %0d", offset));
    for (int offset = 0; offset < WORD_SAMPLES; offset += 4)
      if (!offsets_checked.exists(offset))
        note($sformatf("no segment at word offset %0d in this case, the deadline run checks it", offset));
  endtask

  // Aiding cases against the model
  task automatic test_aiding();
    if (!case_exists("aiding")) begin
      fail("tests/cases/aiding is missing");
      return;
    end
    limit_us = 2600.0;
    run_case("aiding", 1'b0);
  endtask

  // Lags 1 and 8 in every slot of every engine, one segment
  task automatic test_lags();
    if (case_exists("lags")) begin
      limit_us = 2600.0;
      run_case("lags", 1'b1);
      return;
    end
    track_mode = 1'b1;
    limit_us = 1000.0;
    chip_reset(11, -1);
    read_id();
    configure(16'hFFFF, 1'b1);
    segment_plan[tag_of(0, 0)] = PLAN_REPLAY;
    send_aiding(tag_of(0, 0), 0, 1'b1);
    wait_reports(tag_of(0, 0), CHANNELS, 1000.0);
    check_replay_cycles(tag_of(0, 0));
    check_segments();
    expect_reg(REG_LINK_ERRORS, 0, "LINK_ERRORS");
    expect_reg(REG_SEG_COUNTS, 0, "SEG_COUNTS");
  endtask

  // Each round holds aiding for segment 0000, then cuts a repeat of it with
  // rst_n at a point 3 ns later than the round before, from the edge that
  // takes its last byte to well after it has been counted as dropped. The
  // next round's aiding must be taken as new, and no count may survive.
  task automatic reset_across_aiding();
    for (int round = 0; round < 50; round++) begin
      send_aiding(tag_of(0, 0), round % 4, 1'b0);
      expect_reg(REG_LINK_ERRORS, 0, $sformatf("LINK_ERRORS after aiding in reset round %0d", round));
      send_aiding(tag_of(0, 0), 4, 1'b0);
      #(3.0 * round);
      reset_assert();
      #100.0;
      reset_release(21);
    end
    expect_reg(REG_LINK_ERRORS, 0, "LINK_ERRORS after the last reset round");
  endtask

  // Chip reset in mid-traffic, then a clean start
  task automatic test_rst_core();
    int start_edge;
    int start_taken;
    int target;

    track_mode = 1'b1;
    limit_us = 1300.0;
    chip_reset(21, -1);
    read_id();
    reset_across_aiding();
    configure(16'hFFFF, 1'b1);
    send_aiding(tag_of(0, 0), 5, 1'b0);
    wait_samples(200 * WORD_SAMPLES);

    // reads and a cut write in flight
    link_acquire();
    start_taken = host_taken;
    for (int index = 0; index < 4; index++) begin
      packet_begin(READ_REG);
      packet_add(REG_LOOP_GAIN, 1);
      packet_close();
      packet_queue(packet_size);
      read_owners.push_back(OWNER_BENCH);
      read_addresses.push_back(REG_LOOP_GAIN);
    end
    packet_begin(WRITE_REG);
    packet_add(REG_LOCK_THRESH, 1);
    packet_add(32'h00000123, 4);
    packet_close();
    packet_queue(3);
    while (host_taken < start_taken + 15)
      @(link_edge);
    #7.3;
    reset_assert();
    clear_reference();
    note("rst_n asserted with reads answered and a write cut after three bytes");

    // first packet waits during reset
    packet_begin(READ_REG);
    packet_add(REG_ID, 1);
    packet_close();
    packet_queue(packet_size);
    #400.0;
    first_take = -1;
    reset_release(22);
    start_edge = link_edges;
    read_owners.push_back(OWNER_BENCH);
    read_addresses.push_back(REG_ID);
    target = bench_reads + 1;
    while (bench_reads < target) begin
      @(link_edge);
      if (link_edges - start_edge > 400) begin
        fail("no answer to the read sent across the reset release");
        finish_bench();
      end
    end
    note($sformatf("first byte after release taken at clk_lnk edge %0d", first_take - start_edge));
    if (first_take - start_edge > 16)
      fail($sformatf("first byte after the release taken only at clk_lnk edge %0d",
                     first_take - start_edge));
    check_value("ID after rst_n", bench_value, ID_VALUE | lags);
    link_release();

    // reset values
    expect_reg(REG_LOOP_GAIN, LOOP_GAIN_RESET, "LOOP_GAIN after rst_n");
    expect_reg(REG_LOCK_THRESH, LOCK_THRESH_RESET, "LOCK_THRESH after rst_n");
    expect_reg(REG_STATUS, 32'h00000000, "STATUS after rst_n");
    expect_reg(REG_REPLAY_CYCLES, 0, "REPLAY_CYCLES after rst_n");
    expect_reg(REG_REPLAY_BUBBLES, 0, "REPLAY_BUBBLES after rst_n");
    expect_reg(REG_LINK_ERRORS, 0, "LINK_ERRORS after rst_n");
    expect_reg(REG_SEG_COUNTS, 0, "SEG_COUNTS after rst_n");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_reg(REG_CH_CFG + channel, cfg_reset_value(), $sformatf("CH_CFG %0d after rst_n", channel));
      expect_reg(REG_CH_CAR_RATE + channel, 0, $sformatf("CH_CAR_RATE %0d after rst_n", channel));
      expect_reg(REG_CH_CHIP_RATE + channel, 0, $sformatf("CH_CHIP_RATE %0d after rst_n", channel));
    end
    expect_reg(8'h08, 0, "unlisted address 08");
    expect_reg(8'hFF, 0, "unlisted address FF");

    // loops from their cleared state
    configure(16'hFFFF, 1'b0);
    segment_plan[tag_of(0, 0)] = PLAN_REPLAY;
    send_aiding(tag_of(0, 0), 1, 1'b1);
    wait_reports(tag_of(0, 0), CHANNELS, 1000.0);
    check_replay_cycles(tag_of(0, 0));
    check_segments();
    expect_reg(REG_STATUS, 32'h00000001, "STATUS after the first replay");
  endtask

  // Each round cuts an accepted aiding packet with rst_n in one of the 16
  // core cycles after the edge that takes its checksum byte, which span its
  // passage to the loop unit. Every cycle is cut at each of the three phases
  // of clk_lnk against clk_core. The cut packet is lost and must leave no
  // count, and the next round's aiding must be taken as new.
  localparam int AIDING_CYCLES = 16;
  localparam int LINK_PHASES  = 3;

  task automatic reset_across_aiding_cycles(input bit short_pulse, input string mode);
    for (int round = 0; round < AIDING_CYCLES * LINK_PHASES; round++) begin
      int cycle;
      cycle = round / LINK_PHASES;
      while (link_edges % LINK_PHASES != round % LINK_PHASES)
        @(link_edge);
      send_aiding(tag_of(0, 0), round % 4, 1'b0);
      @(posedge clk_core);
      repeat (cycle) @(posedge clk_core);
      #(0.2 * core_period);

      // In test mode rst_n reaches the flip-flops directly, so a pulse that
      // ends before the next clk_core edge resets the chip with no clock
      // edge inside the reset.
      if (short_pulse) begin
        rst_n = 1'b0;
        #(0.6 * core_period);
        rst_n = 1'b1;
      end else begin
        reset_assert();
        #100.0;
        reset_release(61);
      end

      expect_reg(REG_LINK_ERRORS, 0, $sformatf("LINK_ERRORS after rst_n in cycle %0d, phase %0d, %s",
                                               cycle, round % LINK_PHASES, mode));
    end

    // counts still seen
    send_aiding(tag_of(0, 0), 5, 1'b0);
    expect_reg(REG_LINK_ERRORS, 0, $sformatf("LINK_ERRORS after the last reset round, %s", mode));
    send_aiding(tag_of(0, 0), 6, 1'b0);
    expect_reg(REG_LINK_ERRORS, 32'h01000000, $sformatf("LINK_ERRORS after a repeated tag, %s", mode));
  endtask

  // Chip reset in each cycle of an aiding packet's acceptance
  task automatic test_rst_judge();
    track_mode = 1'b1;
    limit_us = 400.0;
    chip_reset(61, -1);
    read_id();
    reset_across_aiding_cycles(1'b0, "functional");

    rst_n = 1'b0;
    test_mode = 1'b1;
    chip_reset(62, -1);
    read_id();
    reset_across_aiding_cycles(1'b1, "test mode");
  endtask

  // Sample-domain restarts at several FIFO pointer phases and in loop jobs
  task automatic test_rst_samp();
    logic [31:0] data;

    track_mode = 1'b1;
    limit_us = 1200.0;
    chip_reset(31, -1);
    read_id();
    configure(16'hFFFF, 1'b1);

    // Restarts in segment 0 of epochs 0 to 7 fall 0 to 3 edges after a word
    // completes, while it crosses the FIFO. Each epoch's aiding is sent right
    // after the EVENT that opens it and is discarded by the next restart.
    segment_plan[tag_of(8, 0)] = PLAN_REPLAY;
    send_aiding(tag_of(0, 0), 10, 1'b0);
    for (int round = 0; round < 8; round++) begin
      int samples;
      samples = (round == 3) ? 1 : WORD_SAMPLES * (9 + round) + (7 - round) % 4;
      samp_restart(samples, 2.3 * round + 0.5, tag_of(epoch, 0), round < 7 ? 11 + round : 1, round == 7);
      wait_events(round + 1, 50.0);
      expect_reg(REG_LINK_ERRORS, 0, $sformatf("LINK_ERRORS after restart %0d and its aiding", round + 1));
    end
    expect_reg(REG_SEG_COUNTS, 32'h00080000, "SEG_COUNTS after 8 restarts");

    // restart during the replay
    wait_reports(tag_of(8, 0), 4, 1000.0);
    send_aiding(tag_of(8, 1), 2, 1'b0);
    samp_restart(0, 11.0, tag_of(8, 1), -1, 1'b0);
    wait_events(9, 50.0);

    // The replay keeps its own aiding set, so aiding for segment 0 of epoch
    // 9 takes the other one. The next restart falls in the update job that
    // sends pass 1's reports, and must discard that aiding all the same.
    send_aiding(tag_of(9, 0), 3, 1'b0);
    wait_reports(tag_of(8, 0), 5, 200.0);
    samp_restart(0, 0.5, tag_of(9, 0), -1, 1'b0);
    wait_events(10, 50.0);
    wait_reports(tag_of(8, 0), CHANNELS, 400.0);
    check_replay_cycles(tag_of(8, 0));
    check_segments();
    wait_samples(64);
    read_reg(REG_STATUS, data);
    check_value("STATUS after the restarts in the replay", data, {tag_of(8, 0), tag_of(10, 0)});
    expect_reg(REG_SEG_COUNTS, 32'h000A0000, "SEG_COUNTS after 10 restarts");
    expect_reg(REG_LINK_ERRORS, 0, "LINK_ERRORS after the restarts in the replay");

    // Fifteen more restarts bring epoch 9 round again, and the aiding held
    // before them must be gone. The chip builds pass 0's contexts as soon
    // as segment 0 has aiding, so a restart 200 ns after the last byte meets
    // that build. Each round first waits one build time for the last build
    // to end.
    for (int round = 0; round < 15; round++) begin
      #(BUILD_CYCLES * core_period);
      send_aiding(tag_of(epoch, 0), 4 + round % 4, 1'b0);
      samp_restart(0, 200.0, tag_of(epoch, 0), -1, 1'b0);
      wait_events(11 + round, 50.0);
    end
    expect_reg(REG_SEG_COUNTS, 32'h00190000, "SEG_COUNTS after 25 restarts");
    send_aiding(tag_of(9, 0), 8, 1'b0);
    expect_reg(REG_LINK_ERRORS, 0, "LINK_ERRORS after aiding for segment 0 of epoch 9 once more");
  endtask

  // Aiding discarded by a restart must stay discarded when the epoch comes
  // round again after 16 restarts and its tag is pending once more.
  task automatic test_epoch_wrap();
    track_mode = 1'b1;
    limit_us = 1400.0;
    chip_reset(81, -1);
    read_id();
    configure(16'hFFFF, 1'b1);
    send_aiding(tag_of(0, 0), 6, 1'b0);
    for (int round = 0; round < 16; round++) begin
      samp_restart(WORD_SAMPLES * (3 + round % 5) + round % 3, 1.3 * (round % 4) + 0.5, tag_of(epoch, 0),
                   -1, 1'b0);
      wait_events(round + 1, 50.0);
    end
    expect_reg(REG_SEG_COUNTS, 32'h00100000, "SEG_COUNTS after 16 restarts");
    expect_reg(REG_LINK_ERRORS, 0, "LINK_ERRORS after 16 restarts");

    // epoch 0 again
    segment_plan[tag_of(0, 0)] = PLAN_REPLAY;
    send_aiding(tag_of(0, 0), 7, 1'b1);
    expect_reg(REG_LINK_ERRORS, 0, "LINK_ERRORS after aiding for a tag last sent 16 epochs ago");
    wait_reports(tag_of(0, 0), CHANNELS, 1000.0);
    check_replay_cycles(tag_of(0, 0));
    check_segments();
  endtask

  // Test mode takes the reset pins straight to the flip-flops and holds the
  // SRAM enables low. The sample-domain reset must still restart the epoch.
  task automatic test_test_mode();
    logic [31:0] data;

    track_mode = 1'b1;
    limit_us = 200.0;
    test_mode = 1'b1;
    chip_reset(71, -1);
    read_id();
    write_reg(REG_LOOP_GAIN, 32'h0C060A04);
    expect_reg(REG_LOOP_GAIN, 32'h0C060A04, "LOOP_GAIN in test mode");

    // rate held in the loop-state SRAM
    write_reg(REG_CH_CAR_RATE + 3, 32'h5A3C961E);
    read_reg(REG_CH_CAR_RATE + 3, data);
    if (data === 32'h5A3C961E)
      fail("CH_CAR_RATE 3 reads back a rate written while the SRAM enables are held low");

    // sample-domain restart
    samp_restart(WORD_SAMPLES * 20 + 5, 1.7, tag_of(0, 0), -1, 1'b0);
    wait_events(1, 50.0);
    wait_samples(8 * WORD_SAMPLES);
    read_reg(REG_STATUS, data);
    check_value("STATUS[15:0] after a restart in test mode", {16'h0, data[15:0]}, {16'h0, tag_of(1, 0)});
    expect_reg(REG_SEG_COUNTS, 32'h00010000, "SEG_COUNTS after a restart in test mode");
    expect_reg(REG_LINK_ERRORS, 0, "LINK_ERRORS in test mode");
  endtask

  // Stopped sample clock
  task automatic test_samp_stop();
    logic [31:0] data;

    track_mode = 1'b1;
    limit_us = 300.0;
    chip_reset(41, -1);
    read_id();
    configure(16'hFFFF, 1'b1);
    send_aiding(tag_of(0, 0), 3, 1'b0);

    // a short stop is no restart
    wait_samples(60 * WORD_SAMPLES + 5);
    samp_running = 1'b0;
    #(10 * SAMPLE_PERIOD);
    samp_running = 1'b1;
    wait_samples(100 * WORD_SAMPLES);
    if (received_events != 0)
      fail("a stop of 10 clk_samp periods gave an event");

    // a long stop is
    wait_samples(300 * WORD_SAMPLES + 7);
    samp_running = 1'b0;
    stream_hold();
    event_codes.push_back(EVENT_WATCHDOG);
    event_tags.push_back(tag_of(0, 0));
    #(104 * core_period + 2000.0);
    if (received_events != 1)
      fail($sformatf("%0d events after clk_samp stopped for %0.0f ns", received_events,
                     104 * core_period + 2000.0));
    epoch = 1;
    epoch_seed[1] = 42;
    stream_release(42, -1);
    samp_running = 1'b1;
    wait_events(1, 20.0);
    wait_samples(40 * WORD_SAMPLES);

    // new epoch
    read_reg(REG_STATUS, data);
    check_value("STATUS[15:0] after the watchdog", {16'h0, data[15:0]}, {16'h0, tag_of(1, 0)});
    expect_reg(REG_SEG_COUNTS, 32'h00010000, "SEG_COUNTS after the watchdog");
    send_aiding(tag_of(0, 1), 4, 1'b0);
    send_aiding(tag_of(1, 0), 4, 1'b0);
    expect_reg(REG_LINK_ERRORS, 32'h01000000, "LINK_ERRORS after aiding of the old and new epoch");
    send_aiding(tag_of(1, 0), 5, 1'b0);
    send_aiding(tag_of(1, 7), 5, 1'b0);
    expect_reg(REG_LINK_ERRORS, 32'h03000000, "LINK_ERRORS after repeated and early aiding");
    wait_link_cycles(500);
  endtask

  // Packet errors and recovery
  task automatic test_link_errors();
    int answers;

    track_mode = 1'b1;
    limit_us = 300.0;
    chip_reset(51, -1);
    read_id();

    // wrong checksum
    link_acquire();
    packet_begin(WRITE_REG);
    packet_add(REG_LOCK_THRESH, 1);
    packet_add(32'h00000010, 4);
    packet_close();
    packet_bytes[packet_size - 1] ^= 8'h01;
    packet_queue(packet_size);
    packet_begin(READ_REG);
    packet_add(REG_ID, 1);
    packet_close();
    packet_bytes[packet_size - 1] ^= 8'h80;
    packet_queue(packet_size);
    link_send_queue();
    link_release();
    answers = received_packets;
    wait_link_cycles(100);
    if (received_packets != answers)
      fail("a read with a wrong checksum was answered");
    expect_reg(REG_LOCK_THRESH, LOCK_THRESH_RESET, "LOCK_THRESH after a write with a wrong checksum");
    expect_reg(REG_LINK_ERRORS, 32'h00000002, "LINK_ERRORS after two wrong checksums");

    // unknown type, and reads inside the discard are dropped
    answers = received_packets;
    link_acquire();
    host_queue.push_back(8'h55);
    host_queue.push_back(8'h02);
    host_queue.push_back(8'h00);
    host_queue.push_back(8'hFE);
    link_send_queue();
    #(700 * core_period);
    host_queue.push_back(8'h02);
    host_queue.push_back(8'h00);
    host_queue.push_back(8'hFE);
    link_send_queue();
    #(700 * core_period);
    link_release();
    if (received_packets != answers)
      fail("a read inside the discard after an unknown type was answered");
    answers = received_packets;
    #(400 * core_period);
    expect_reg(REG_LINK_ERRORS, 32'h00000102, "LINK_ERRORS after an unknown type");

    // chip-to-host type sent to the chip
    link_acquire();
    host_queue.push_back(REPORT);
    link_send_queue();
    link_release();
    #((TIMEOUT_CYCLES + 80) * core_period);
    expect_reg(REG_LINK_ERRORS, 32'h00000202, "LINK_ERRORS after type 81");

    // slow bytes within the timeout
    link_acquire();
    packet_begin(READ_REG);
    packet_add(REG_LOCK_THRESH, 1);
    packet_close();
    read_owners.push_back(OWNER_BENCH);
    read_addresses.push_back(REG_LOCK_THRESH);
    answers = bench_reads;
    host_queue.push_back(packet_bytes[0]);
    host_queue.push_back(packet_bytes[1]);
    link_send_queue();
    #((TIMEOUT_CYCLES - 120) * core_period);
    host_queue.push_back(packet_bytes[2]);
    link_send_queue();
    link_release();
    wait_link_cycles(100);
    if (bench_reads != answers + 1)
      fail("a read with a gap under the timeout was not answered");
    else
      check_value("LOCK_THRESH read with a slow byte", bench_value, LOCK_THRESH_RESET);

    // truncated read and write
    link_acquire();
    host_queue.push_back(READ_REG);
    host_queue.push_back(REG_ID);
    link_send_queue();
    #((TIMEOUT_CYCLES + 80) * core_period);
    packet_begin(WRITE_REG);
    packet_add(REG_LOCK_THRESH, 1);
    packet_add(32'h00000777, 4);
    packet_close();
    packet_queue(5);
    link_send_queue();
    #((TIMEOUT_CYCLES + 80) * core_period);
    link_release();
    expect_reg(REG_LOCK_THRESH, LOCK_THRESH_RESET, "LOCK_THRESH after a truncated write");
    expect_reg(REG_LINK_ERRORS, 32'h00020202, "LINK_ERRORS after two truncated packets");

    // aiding drops
    send_aiding(tag_of(0, 5), 0, 1'b0);
    send_aiding(tag_of(3, 0), 0, 1'b0);
    send_aiding(tag_of(0, 0), 0, 1'b0);
    send_aiding(tag_of(0, 0), 1, 1'b0);
    expect_reg(REG_LINK_ERRORS, 32'h03020202, "LINK_ERRORS after three dropped aiding packets");

    // register fields
    write_reg(REG_LOOP_GAIN, 32'hFFFFFFFF);
    expect_reg(REG_LOOP_GAIN, 32'h1F1F1F1F, "LOOP_GAIN after writing ones");
    write_reg(REG_LOCK_THRESH, 32'hFFFFFFFF);
    expect_reg(REG_LOCK_THRESH, 32'h00FFFFFF, "LOCK_THRESH after writing ones");
    write_reg(REG_CH_CFG + 7, 32'hFFFFFFFF);
    expect_reg(REG_CH_CFG + 7, 32'h00000001 | ((32'h1 << (3 * lags)) - 1) << 8, "CH_CFG 7 after writing ones");
    write_reg(REG_CH_CAR_RATE + 9, 32'h89ABCDEF);
    expect_reg(REG_CH_CAR_RATE + 9, 32'h89ABCDEF, "CH_CAR_RATE 9");
    write_reg(REG_CH_CHIP_RATE + 12, 32'h13579BDF);
    expect_reg(REG_CH_CHIP_RATE + 12, 32'h13579BDF, "CH_CHIP_RATE 12");
    write_reg(REG_ID, 32'h12345678);
    write_reg(REG_REPLAY_CYCLES, 32'h12345678);
    write_reg(8'h0F, 32'h12345678);
    expect_reg(REG_ID, ID_VALUE | lags, "ID after a write");
    expect_reg(REG_REPLAY_CYCLES, 0, "REPLAY_CYCLES after a write");
    expect_reg(8'h0F, 0, "unlisted address 0F after a write");
    expect_reg(REG_LINK_ERRORS, 32'h03020202, "LINK_ERRORS after good packets");

    // checksum count saturates
    link_acquire();
    for (int index = 0; index < 260; index++) begin
      packet_begin(READ_REG);
      packet_add(REG_ID, 1);
      packet_close();
      packet_bytes[packet_size - 1] ^= 8'h01;
      packet_queue(packet_size);
    end
    link_send_queue();
    link_release();
    expect_reg(REG_LINK_ERRORS, 32'h030202FF, "LINK_ERRORS after 262 wrong checksums");
  endtask

  // The context build time is measured first, because a replay starts only
  // once pass 0's contexts are loaded. Segment 0 has its aiding early and
  // segment 1 gets it after completion, so the difference of their report
  // delays is the time from aiding to replay start.
  task automatic test_deadline();
    real complete_time;
    real build_time;
    int  build_samples;

    track_mode = 1'b1;
    limit_us = 3000.0;
    chip_reset(61, -1);
    read_id();
    configure(16'hFFFF, 1'b1);

    // segment 0, aiding early
    segment_plan[tag_of(0, 0)] = PLAN_REPLAY;
    send_aiding(tag_of(0, 0), 0, 1'b1);
    wait_samples(WORD_SAMPLES * (last_word(0) + 1));
    complete_time = $realtime;
    wait_reports(tag_of(0, 0), CHANNELS, 500.0);
    check_replay_cycles(tag_of(0, 0));

    // segment 1, aiding after completion
    segment_plan[tag_of(0, 1)] = PLAN_REPLAY;
    send_aiding_at(tag_of(0, 1), 1, 1'b1, WORD_SAMPLES * (last_word(1) + 1) + 200);
    wait_reports(tag_of(0, 1), CHANNELS, 500.0);
    check_replay_cycles(tag_of(0, 1));
    build_time = (report_times[tag_of(0, 1) * CHANNELS] - aiding_time) -
                 (report_times[tag_of(0, 0) * CHANNELS] - complete_time);
    build_samples = int'(build_time / SAMPLE_PERIOD + 0.5);
    note($sformatf("aiding to replay start takes %0.0f ns (%0d samples) more than completion to start",
                   build_time, build_samples));
    if (build_samples < 0 || build_samples > 40 * WORD_SAMPLES)
      fail($sformatf("context build time of %0.0f ns leaves no test of the deadline", build_time));

    // segment 2, aiding one word after the deadline
    segment_plan[tag_of(0, 2)] = PLAN_SKIP;
    send_aiding_at(tag_of(0, 2), 2, 1'b0, WORD_SAMPLES * (first_word(2) + DEADLINE_WORDS + 1) + 12);
    wait_reports(tag_of(0, 2), CHANNELS, 100.0);
    expect_reg(REG_SEG_COUNTS, 32'h00000001, "SEG_COUNTS after the skip");
    expect_reg(REG_LINK_ERRORS, 32'h01000000, "LINK_ERRORS after the late aiding");

    // segment 3 starts in the last allowed word
    segment_plan[tag_of(0, 3)] = PLAN_REPLAY;
    send_aiding_at(tag_of(0, 3), 3, 1'b1,
                   WORD_SAMPLES * (first_word(3) + DEADLINE_WORDS + 1) - build_samples - 24);
    wait_reports(tag_of(0, 3), CHANNELS, 500.0);
    check_replay_cycles(tag_of(0, 3));
    check_segments();
    expect_reg(REG_SEG_COUNTS, 32'h00000001, "SEG_COUNTS at the end");
    expect_reg(REG_LINK_ERRORS, 32'h01000000, "LINK_ERRORS at the end");
  endtask

  // Per-segment verdict of a model case
  function automatic void segment_verdicts(input int segments);
    for (int segment = 0; segment < segments; segment++) begin
      logic [15:0] tag;
      int count;
      int faults;
      tag = tag_of(0, segment);
      count = report_tags.exists(tag) ? report_tags[tag] : 0;
      faults = report_faults.exists(tag) ? report_faults[tag] : 0;
      $display("%t  segment %04h: %0d reports, %0d differ from the model: %s", $realtime, tag, count, faults,
               (count == CHANNELS && faults == 0) ? "PASS" : "FAIL");
      if (count != CHANNELS)
        fail($sformatf("segment %04h gave %0d reports", tag, count));
    end
  endfunction

  // Segment 1 gets its aiding while the update job of segment 0's last pass
  // still sends reports, so its first context build waits behind that job.
  // The host then sends register reads at its limit, back to back, and
  // their answers must reach from the update job into the build. Segment 2
  // gets its aiding in the last word before its deadline. Start delays are
  // measured against segment 0, whose build had the loop unit to itself,
  // and every packet is compared with the model.
  task automatic test_deadline_busy();
    logic [15:0] alone;
    logic [15:0] busy;
    logic [15:0] last;
    real reference;
    real delay;
    real first_report;
    real last_report;
    real slack;
    int  pass_reports;
    int  late_word;
    int  job_reads;
    int  build_reads;
    bit  missing;

    if (!case_exists("deadline_busy")) begin
      fail("tests/cases/deadline_busy is missing");
      return;
    end
    void'($value$plusargs("aiding_late_ns=%f", aiding_late_ns));
    void'($value$plusargs("read_repeat=%d", read_repeat));
    limit_us = 2700.0;
    run_case("deadline_busy", 1'b0);
    segment_verdicts(3);
    alone = tag_of(0, 0);
    busy = tag_of(0, 1);
    last = tag_of(0, 2);

    // aiding and first reports
    missing = 1'b0;
    for (int segment = 0; segment < 3; segment++)
      if (!aiding_taken.exists(tag_of(0, segment)) || !report_times.exists(tag_of(0, segment) * CHANNELS)) begin
        fail($sformatf("segment %04h has no aiding or no report of channel 0", tag_of(0, segment)));
        missing = 1'b1;
      end
    for (int engine = 0; engine < 4; engine++)
      if (!report_times.exists(alone * CHANNELS + 4 * engine + 3)) begin
        fail($sformatf("segment %04h has no report of channel %0d", alone, 4 * engine + 3));
        missing = 1'b1;
      end
    if (missing)
      return;
    reference = report_times[alone * CHANNELS] - aiding_taken[alone];

    // segment 1 behind the update job
    pass_reports = aiding_reports[busy] - 3 * CHANNELS / 4;
    note($sformatf("aiding %04h taken with %0d of 4 pass 3 reports of %04h received", busy, pass_reports, alone));
    if (pass_reports < 0 || pass_reports >= 4)
      fail($sformatf("aiding %04h was not taken while %04h sent its pass 3 reports", busy, alone));
    delay = report_times[busy * CHANNELS] - aiding_taken[busy] - reference;
    note($sformatf("segment %04h starts %0.1f ns (%0.0f cycles) later than a build alone", busy, delay,
                   delay / core_period));
    if (delay < 32.0 * core_period)
      fail($sformatf("segment %04h did not wait behind the update job of %04h", busy, alone));

    // reads among the pass 3 reports and in the build after them
    first_report = report_times[alone * CHANNELS + 3];
    last_report = report_times[alone * CHANNELS + 3];
    for (int engine = 1; engine < 4; engine++) begin
      real when;
      when = report_times[alone * CHANNELS + 4 * engine + 3];
      if (when < first_report)
        first_report = when;
      if (when > last_report)
        last_report = when;
    end
    job_reads = 0;
    build_reads = 0;
    foreach (answer_times[index]) begin
      real when;
      when = answer_times[index];
      if (when > first_report && when < last_report)
        job_reads++;
      else if (when > last_report && when < last_report + BUILD_CYCLES * core_period)
        build_reads++;
    end
    note($sformatf("%0d reads answered among the pass 3 reports of %04h, %0d in the %0d cycles after them",
                   job_reads, alone, build_reads, BUILD_CYCLES));
    if (job_reads == 0 || build_reads == 0)
      fail($sformatf("the reads miss the update job of %04h or the build of %04h", alone, busy));

    // segment 2 in its last allowed word
    late_word = first_word(2) + DEADLINE_WORDS;
    note($sformatf("aiding %04h taken at sample %0d of the epoch (word %0.2f), late once word %0d is written",
                   last, aiding_samples[last], real'(aiding_samples[last]) / WORD_SAMPLES, late_word));
    if (aiding_late_ns == 0.0 && aiding_samples[last] / WORD_SAMPLES != late_word)
      fail($sformatf("aiding %04h was not taken in the last allowed word", last));
    delay = report_times[last * CHANNELS] - aiding_taken[last] - reference;
    note($sformatf("segment %04h starts %0.1f ns (%0.0f cycles) later than a build alone", last, delay,
                   delay / core_period));

    // Each start is turned into the commitment that would give it with the
    // build alone, and that commitment must lie before the word at which the
    // segment is late. The stream has no gaps, so samples count time.
    for (int segment = 0; segment < 3; segment++) begin
      logic [15:0] tag;
      real commitment;
      tag = tag_of(0, segment);
      if (report_skips.exists(tag)) begin
        fail($sformatf("segment %04h misses its deadline and is skipped", tag));
        continue;
      end
      delay = report_times[tag * CHANNELS] - aiding_taken[tag] - reference;
      commitment = aiding_samples[tag] + delay / SAMPLE_PERIOD;
      slack = (WORD_SAMPLES * (first_word(segment) + DEADLINE_WORDS + 1) - commitment) / WORD_SAMPLES;
      note($sformatf("segment %04h starts as if committed %0.2f words before its deadline", tag, slack));
      if (slack < 0.0)
        fail($sformatf("segment %04h misses its deadline: it starts as if committed %0.2f words late", tag,
                       -slack));
    end
  endtask

  // =========================================================================
  // Timed host packets
  // =========================================================================

  function automatic void aiding_values_build(input logic [15:0] tag, input logic [23:0] values [CHANNELS]);
    packet_begin(AIDING);
    packet_add(tag, 2);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      packet_add(values[channel], 3);
      aiding_table[tag * CHANNELS + channel] = values[channel];
    end
    packet_close();
  endfunction

  // The checksum byte is held until the epoch has taken a number of samples.
  task automatic send_aiding_values(input logic [15:0] tag, input logic [23:0] values [CHANNELS],
                                    input int samples);
    wait_samples(samples - 4 * WORD_SAMPLES);
    link_acquire();
    aiding_values_build(tag, values);
    packet_queue(packet_size - 1);
    link_send_queue();
    if (stream_taken >= samples)
      fail($sformatf("aiding %04h: sample %0d passed before its last byte", tag, samples));
    while (stream_taken < samples)
      @(link_edge);
    host_queue.push_back(packet_bytes[packet_size - 1]);
    link_send_queue();
    link_release();
  endtask

  // Two register writes back to back. The first one's last byte is held so
  // that the chip takes the second one's last byte on the clk_lnk edge
  // nearest a given time, seven edges after the first one's.
  task automatic write_pair_at(input logic [7:0] first_address, input logic [31:0] first_data,
                               input logic [7:0] second_address, input logic [31:0] second_data,
                               input real when, output real first_taken, output real second_taken);
    logic [7:0] second [7];
    real first_when;
    int target;

    first_when = when - 7 * LINK_PERIOD;
    while ($realtime < first_when - 2000.0)
      @(link_edge);
    link_acquire();
    packet_begin(WRITE_REG);
    packet_add(second_address, 1);
    packet_add(second_data, 4);
    packet_close();
    for (int index = 0; index < 7; index++)
      second[index] = packet_bytes[index];
    packet_begin(WRITE_REG);
    packet_add(first_address, 1);
    packet_add(first_data, 4);
    packet_close();
    packet_queue(6);
    link_send_queue();
    if ($realtime >= first_when - 1.5 * LINK_PERIOD)
      fail($sformatf("register writes meant for %0.1f ns start too late", when));
    while ($realtime < first_when - 1.5 * LINK_PERIOD)
      @(link_edge);

    host_queue.push_back(packet_bytes[6]);
    for (int index = 0; index < 7; index++)
      host_queue.push_back(second[index]);
    target = host_taken + 1;
    while (host_taken < target)
      @(link_edge);
    first_taken = $realtime;
    link_send_queue();
    second_taken = $realtime;
    link_release();
  endtask

  function automatic int sum_field(input int offset);
    logic [23:0] value;
    value = field(offset, 3);
    return int'(signed'(value));
  endfunction

  // =========================================================================
  // Loop pull-in
  // =========================================================================

  // Samples of constant +1+3j give the largest carrier sum, at 116.6 degrees
  // with the NCO at rest. With the full-sum setting of LOOP_GAIN in both
  // loops and zero aiding the test passes when all of the following hold:
  //   every report of channel 0 equals the reference loops;
  //   the report of segment 0 lies at 116.6 degrees;
  //   the angle of C never rises from one report to the next;
  //   from the report that follows 14 updates on, it lies within 11 degrees
  //   of 0 (the specification gives -9 degrees);
  //   the lock count then rises by one per report until the lock flag is
  //   set, which happens before the last segment, and the flag stays set;
  //   a LOCK_THRESH written 4,096 above abs(C I) after that segment's report
  //   makes the count fall by one per report in the next four.
  // The reference gives 116.6 degrees up to segment 4, 79.7 up to 8, 26.6 up
  // to 13, -8.9 at 14 and -10.3 after it, and sets the lock flag at 21.
  localparam logic [31:0] FULL_SUM_GAIN = 32'h0B080B08;
  localparam int          PULL_SEGMENTS = 25;
  localparam int          PULL_UPDATES  = 14;
  localparam real         PULL_START    = 116.565;
  localparam real         PULL_WINDOW   = 11.0;
  localparam int          PULL_LOWER    = 4;

  real pull_angles [int];
  int  pull_counts [int];
  bit  pull_locked [int];
  int  pull_inphase [int];

  function automatic real angle_of(input int inphase, input int quadrature);
    return $atan2(real'(quadrature), real'(inphase)) * 180.0 / 3.141592653589793;
  endfunction

  function automatic void pull_report();
    int segment;
    if (rx_packet[3] != 0 || field(1, 2) >= PULL_SEGMENTS + PULL_LOWER)
      return;
    segment = field(1, 2);
    pull_angles[segment] = angle_of(sum_field(13), sum_field(16));
    pull_counts[segment] = rx_packet[4][7:4];
    pull_locked[segment] = rx_packet[4][0];
    pull_inphase[segment] = sum_field(13);
    note($sformatf("segment %04h: C (%0d, %0d) at %0.1f degrees, lock count %0d", segment, sum_field(13),
                   sum_field(16), pull_angles[segment], pull_counts[segment]));
  endfunction

  task automatic test_loop_pull_in();
    logic [23:0] zero [CHANNELS];
    int locked_at;
    int threshold;

    track_mode = 1'b1;
    pull_mode = 1'b1;
    limit_us = $realtime / 1000.0 + 16500.0;
    chip_reset(CONSTANT_SEED, -1);
    read_id();
    write_reg(REG_LOOP_GAIN, FULL_SUM_GAIN);
    loop_gain = FULL_SUM_GAIN;
    write_reg(REG_CH_CFG, 32'h00000001);
    write_reg(REG_CH_CAR_RATE, 32'h0);
    write_reg(REG_CH_CHIP_RATE, 32'h0);
    configure_reference(0, 32'h00000001, 32'h0, 32'h0);

    // zero aiding just after each segment's last sample
    for (int channel = 0; channel < CHANNELS; channel++)
      zero[channel] = 24'h0;
    for (int segment = 0; segment < PULL_SEGMENTS; segment++) begin
      segment_plan[tag_of(0, segment)] = PLAN_REPLAY;
      send_aiding_values(tag_of(0, segment), zero, first_sample(segment + 1));
    end
    wait_reports(tag_of(0, PULL_SEGMENTS - 1), 1, 1000.0);

    // a threshold just above abs(C I), with bits that abs(C I) lacks
    threshold = pull_inphase[PULL_SEGMENTS - 1];
    threshold = (threshold < 0 ? -threshold : threshold) + 4096;
    write_reg(REG_LOCK_THRESH, threshold);
    lock_thresh = threshold;
    for (int segment = PULL_SEGMENTS; segment < PULL_SEGMENTS + PULL_LOWER; segment++) begin
      segment_plan[tag_of(0, segment)] = PLAN_REPLAY;
      send_aiding_values(tag_of(0, segment), zero, first_sample(segment + 1));
    end
    wait_reports(tag_of(0, PULL_SEGMENTS + PULL_LOWER - 1), 1, 1000.0);
    check_segments();

    // angle of C
    for (int segment = 0; segment < PULL_SEGMENTS; segment++)
      if (!pull_angles.exists(segment)) begin
        fail($sformatf("no REPORT of channel 0 for segment %04h", segment));
        return;
      end
    if (pull_angles[0] < PULL_START - 0.05 || pull_angles[0] > PULL_START + 0.05)
      fail($sformatf("segment 0000: carrier sum at %0.2f degrees, expected %0.2f", pull_angles[0], PULL_START));
    for (int segment = 1; segment < PULL_SEGMENTS; segment++)
      if (pull_angles[segment] > pull_angles[segment - 1] + 1.0e-6)
        fail($sformatf("segment %04h: the carrier sum turns back from %0.1f to %0.1f degrees", segment,
                       pull_angles[segment - 1], pull_angles[segment]));
    for (int segment = PULL_UPDATES; segment < PULL_SEGMENTS; segment++)
      if (pull_angles[segment] > PULL_WINDOW || pull_angles[segment] < -PULL_WINDOW)
        fail($sformatf("segment %04h: after %0d loop updates the carrier sum lies at %0.1f degrees, not within %0.0f of 0, so the carrier loop has not pulled in",
                       segment, segment, pull_angles[segment], PULL_WINDOW));

    // lock count
    locked_at = -1;
    for (int segment = PULL_SEGMENTS - 1; segment >= 0; segment--)
      if (pull_locked[segment])
        locked_at = segment;
    if (locked_at < 0 || locked_at >= PULL_SEGMENTS - 1) begin
      fail($sformatf("the lock flag is not set before segment %04h, lock count %0d in its report",
                     PULL_SEGMENTS - 1, pull_counts[PULL_SEGMENTS - 1]));
    end else begin
      note($sformatf("lock flag first set in the report of segment %04h", locked_at));
      for (int segment = PULL_UPDATES; segment <= locked_at; segment++)
        if (pull_counts[segment] != pull_counts[segment - 1] + 1)
          fail($sformatf("segment %04h: lock count %0d after %0d, it must rise by one per report once pulled in",
                         segment, pull_counts[segment], pull_counts[segment - 1]));
      for (int segment = locked_at; segment < PULL_SEGMENTS; segment++)
        if (!pull_locked[segment])
          fail($sformatf("segment %04h: the lock flag fell after it was set, lock count %0d", segment,
                         pull_counts[segment]));
    end
    for (int segment = PULL_SEGMENTS; segment < PULL_SEGMENTS + PULL_LOWER; segment++)
      if (!pull_counts.exists(segment) || pull_counts[segment] != pull_counts[segment - 1] - 1)
        fail($sformatf("segment %04h: the lock count does not fall by one under LOCK_THRESH %06h",
                       segment, threshold));
  endtask

  // =========================================================================
  // Register writes during loop updates
  // =========================================================================

  // From segment 1 on, one LOOP_GAIN write per segment is taken shortly
  // before channel 0's REPORT, from 260 ns down to 70 ns ahead of its first
  // byte in segments 1 to 20 and from 270 ns up to 440 ns in segments 21 to
  // 38, so that the sweep crosses the start of both loop updates. A
  // LOCK_THRESH write goes seven link cycles before it. Each loop update
  // must take both shifts from one LOOP_GAIN value, the old or the new, the
  // chip loop a value no older than the carrier loop's, and the carrier loop
  // its threshold at the same moment as its shifts. The bench follows every
  // course the updates could have taken and keeps those that the reports
  // bear out, so a report that none explains names the torn update.
  localparam int          GAIN_SEGMENTS = 40;
  localparam int          GAIN_WRITES   = 38;
  localparam int          GAIN_TURN     = 20;
  localparam real         GAIN_FIRST_NS = 260.0;
  localparam real         GAIN_STEP_NS  = 10.0;
  localparam logic [31:0] GAIN_ODD      = 32'h06021709;
  localparam logic [31:0] GAIN_EVEN     = 32'h07081D08;
  localparam logic [31:0] THRESH_ODD    = 32'h00000000;
  localparam logic [31:0] THRESH_EVEN   = 32'h00FFFFFF;

  typedef struct {
    logic [31:0] car_rate;
    logic [15:0] car_frac;
    logic [31:0] car_end;
    int          car_error;
    logic [31:0] chip_rate;
    logic [15:0] chip_frac;
    logic [31:0] chip_end;
    int          chip_error;
    int          lock;
    int          thresh_new;
  } gain_branch_t;

  localparam int THRESH_EITHER = 2;

  gain_branch_t gain_branches [$];
  gain_branch_t gain_kept [$];
  logic [31:0]  gain_after [int];
  logic [31:0]  thresh_after [int];
  real          gain_taken [int];
  real          thresh_taken [int];
  string        thresh_text [int];
  int           gain_next = 0;
  bit           gain_lost = 1'b0;
  int           gain_old_count [3];
  int           gain_new_count [3];
  logic [31:0]  gain_car_end;
  logic [31:0]  gain_chip_end;

  function automatic logic [23:0] small_doppler(input int segment, input int channel);
    int value;
    value = (segment * 97 + channel * 61 + 7) * 131 % 41 - 20;
    return value[23:0];
  endfunction

  // shift 0 carrier kp, 1 carrier ki, 2 chip kp, 3 chip ki
  function automatic logic [4:0] shift_of(input logic [31:0] gain, input int index);
    return gain[8 * index +: 5];
  endfunction

  // loop update of the specification, section 5.3
  function automatic void loop_step(input logic [31:0] end_phase, input int error, input logic [4:0] kp,
                                    input logic [4:0] ki, inout logic [31:0] rate, inout logic [15:0] fraction,
                                    output logic [31:0] phase);
    longint integral_step;
    longint phase_step;
    logic [47:0] integral;
    integral_step = (longint'(error) <<< 16) >>> ki;
    phase_step = (longint'(error) <<< 16) >>> kp;
    integral = {rate, fraction} + integral_step[47:0];
    {rate, fraction} = integral;
    phase = end_phase + phase_step[31:0];
  endfunction

  // Apply the pending update with the given shifts and correlate the
  // segment of the received report, which must agree in phases and sums.
  function automatic bit gain_try(input gain_branch_t branch, input logic [4:0] shifts [4],
                                  input logic [15:0] tag, output gain_branch_t result);
    logic [31:0] rate, carrier_phase, chip_phase, carrier_step, chip_step;
    logic [15:0] fraction;

    result = branch;
    rate = branch.car_rate;
    fraction = branch.car_frac;
    loop_step(branch.car_end, branch.car_error, shifts[0], shifts[1], rate, fraction, carrier_phase);
    result.car_rate = rate;
    result.car_frac = fraction;
    rate = branch.chip_rate;
    fraction = branch.chip_frac;
    loop_step(branch.chip_end, branch.chip_error, shifts[2], shifts[3], rate, fraction, chip_phase);
    result.chip_rate = rate;
    result.chip_frac = fraction;

    carrier_step = result.car_rate + scale_aid(aiding_table[tag * CHANNELS], CARRIER_SCALE);
    chip_step = result.chip_rate + scale_aid(aiding_table[tag * CHANNELS], CHIP_SCALE);
    correlate(carrier_phase, carrier_step, chip_phase, chip_step, ch_cfg[0]);
    result.car_end = carrier_phase + SEGMENT_SAMPLES * carrier_step;
    result.chip_end = chip_phase + SEGMENT_SAMPLES * chip_step;
    result.car_error = sum_q[0];
    result.chip_error = sum_q[1];
    gain_car_end = result.car_end;
    gain_chip_end = result.chip_end;
    return field(5, 4) == result.car_end && field(9, 4) == result.chip_end && sums_match();
  endfunction

  function automatic int lock_after(input int count, input logic [31:0] thresh);
    if (magnitude(sum_i[0]) >= int'(thresh[23:0]) && magnitude(sum_i[0]) > 2 * magnitude(sum_q[0]))
      return count < 15 ? count + 1 : 15;
    return count > 0 ? count - 1 : 0;
  endfunction

  function automatic void gain_keep(input gain_branch_t branch);
    foreach (gain_kept[index])
      if (gain_kept[index].car_rate == branch.car_rate && gain_kept[index].car_frac == branch.car_frac &&
          gain_kept[index].car_end == branch.car_end && gain_kept[index].car_error == branch.car_error &&
          gain_kept[index].chip_rate == branch.chip_rate && gain_kept[index].chip_frac == branch.chip_frac &&
          gain_kept[index].chip_end == branch.chip_end && gain_kept[index].chip_error == branch.chip_error &&
          gain_kept[index].lock == branch.lock) begin
        if (gain_kept[index].thresh_new != branch.thresh_new)
          gain_kept[index].thresh_new = THRESH_EITHER;
        return;
      end
    gain_kept.push_back(branch);
  endfunction

  function automatic logic [31:0] gain_before(input int update);
    return update > 0 ? gain_after[update - 1] : LOOP_GAIN_RESET;
  endfunction

  function automatic logic [31:0] thresh_before(input int update);
    return update > 0 ? thresh_after[update - 1] : LOCK_THRESH_RESET;
  endfunction

  function automatic string value_text(input logic [31:0] value, input logic [31:0] old_value);
    return value == old_value ? $sformatf("the old value %08h", value) : $sformatf("the new value %08h", value);
  endfunction

  // Name the way a report departs from every allowed course.
  function automatic void gain_diagnose(input logic [15:0] tag, input int update);
    logic [31:0] gain_old, gain_new;
    logic [4:0] shifts [4];
    gain_branch_t result;
    string loops [2];
    string text;

    gain_old = gain_before(update);
    gain_new = gain_after[update];
    loops = '{"carrier", "chip"};
    foreach (gain_branches[index])
      for (int mixture = 0; mixture < 16; mixture++) begin
        for (int shift = 0; shift < 4; shift++)
          shifts[shift] = shift_of(mixture[shift] ? gain_new : gain_old, shift);
        if (!gain_try(gain_branches[index], shifts, tag, result))
          continue;
        text = "";
        for (int loop = 0; loop < 2; loop++)
          if (mixture[2 * loop] != mixture[2 * loop + 1])
            text = {text, $sformatf(" The %s loop update of segment %04h took ki from LOOP_GAIN %08h and kp from %08h.",
                                    loops[loop], update, mixture[2 * loop + 1] ? gain_new : gain_old,
                                    mixture[2 * loop] ? gain_new : gain_old)};
        if (text != "")
          text = {text, $sformatf(" The LOOP_GAIN write taken %0.0f ns before the REPORT of segment %04h tore it.",
                                  report_starts[tag_of(0, update) * CHANNELS] - gain_taken[update], update)};
        else if (mixture[0] && !mixture[2])
          text = $sformatf(" The carrier loop of segment %04h took the new LOOP_GAIN and the chip loop after it the old one.",
                           update);
        else if (mixture[0] && gain_branches[index].thresh_new == 0)
          text = $sformatf(" The carrier loop of segment %04h took the new LOOP_GAIN but the older LOCK_THRESH, written before it.",
                           update);
        else
          text = $sformatf(" Its flags %02h fit no allowed lock decision of segment %04h (LOCK_THRESH %06h or %06h).",
                           rx_packet[4], tag[11:0], thresh_before(tag[11:0]), thresh_after[tag[11:0]]);
        fail($sformatf("%s:%s", describe_received(), text));
        result.lock = rx_packet[4][7:4];
        result.thresh_new = THRESH_EITHER;
        gain_branches.delete();
        gain_branches.push_back(result);
        return;
      end

    for (int shift = 0; shift < 4; shift++)
      shifts[shift] = shift_of(gain_old, shift);
    void'(gain_try(gain_branches[0], shifts, tag, result));
    fail($sformatf("%s matches no update of segment %04h with LOOP_GAIN %08h or %08h in both shifts:%s",
                   describe_received(), update, gain_old, gain_new,
                   report_mismatch(gain_car_end, gain_chip_end, rx_packet[4])));
    note("the later reports of this test are not checked");
    gain_lost = 1'b1;
  endfunction

  function automatic void gain_report();
    logic [15:0] tag;
    int segment;
    int update;
    logic [31:0] gain_old, gain_new, thresh_old, thresh_new;
    logic [4:0] shifts [4];
    gain_branch_t result;
    bit carrier_took [2];
    bit chip_took [2];
    bit thresh_took [2];
    string took [2];

    tag = field(1, 2);
    if (rx_packet[3] != 0 || tag[15:12] != 0 || tag[11:0] >= GAIN_SEGMENTS) begin
      fail($sformatf("unexpected %s", describe_received()));
      return;
    end
    segment = tag[11:0];
    update = segment - 1;
    if (segment != gain_next) begin
      fail($sformatf("%s out of order, segment %04h was next", describe_received(), gain_next));
      return;
    end
    gain_next++;
    if (gain_lost)
      return;
    if (!aiding_table.exists(tag * CHANNELS)) begin
      fail($sformatf("%s for a segment the bench sent no aiding for", describe_received()));
      return;
    end

    // the pending update is that of the segment before
    gain_old = gain_before(update);
    gain_new = update >= 0 ? gain_after[update] : gain_old;
    thresh_old = thresh_before(segment);
    thresh_new = thresh_after[segment];
    carrier_took = '{1'b0, 1'b0};
    chip_took = '{1'b0, 1'b0};
    thresh_took = '{1'b0, 1'b0};
    gain_kept.delete();
    load_segment(epoch_seed[0], segment, 0);
    foreach (gain_branches[index])
      for (int choice = 0; choice < 3; choice++) begin
        bit carrier_new, chip_new;
        carrier_new = choice == 2;
        chip_new = choice >= 1;
        if (choice > 0 && gain_old == gain_new)
          continue;

        // LOCK_THRESH is written first, so shifts from the new LOOP_GAIN
        // come with the new threshold
        if (carrier_new && gain_branches[index].thresh_new == 0)
          continue;

        for (int shift = 0; shift < 4; shift++)
          shifts[shift] = shift_of((shift < 2 ? carrier_new : chip_new) ? gain_new : gain_old, shift);
        if (!gain_try(gain_branches[index], shifts, tag, result))
          continue;
        for (int pick = 0; pick < 2; pick++) begin
          gain_branch_t kept;
          if (pick == 1 && thresh_old == thresh_new)
            continue;
          kept = result;
          kept.lock = lock_after(gain_branches[index].lock, pick ? thresh_new : thresh_old);
          if (flags_of(kept.lock, 1'b0) != rx_packet[4])
            continue;
          kept.thresh_new = thresh_old == thresh_new ? THRESH_EITHER : pick;
          carrier_took[carrier_new] = 1'b1;
          chip_took[chip_new] = 1'b1;
          thresh_took[pick] = 1'b1;
          gain_keep(kept);
        end
      end

    if (gain_kept.size() == 0) begin
      thresh_text[segment] = "a LOCK_THRESH not resolved";
      gain_diagnose(tag, update);
      return;
    end
    gain_branches = gain_kept;

    // course taken
    thresh_text[segment] = thresh_took[0] && thresh_took[1] ? "either LOCK_THRESH" :
                           thresh_took[1] ? "the new LOCK_THRESH" : "the old LOCK_THRESH";
    if (segment >= 1 && segment <= GAIN_WRITES && thresh_took[0] != thresh_took[1]) begin
      if (thresh_took[0])
        gain_old_count[2]++;
      else
        gain_new_count[2]++;
    end
    if (update >= 1 && update <= GAIN_WRITES) begin
      for (int loop = 0; loop < 2; loop++) begin
        bit old_taken, new_taken;
        old_taken = loop ? chip_took[0] : carrier_took[0];
        new_taken = loop ? chip_took[1] : carrier_took[1];
        took[loop] = old_taken && new_taken ? "either" : new_taken ? "new" : "old";
        if (old_taken && !new_taken)
          gain_old_count[loop]++;
        if (new_taken && !old_taken)
          gain_new_count[loop]++;
      end
      note($sformatf("segment %04h: LOOP_GAIN %08h taken %0.0f ns and LOCK_THRESH %06h %0.0f ns before its REPORT; carrier loop %s, chip loop %s, lock decision with %s",
                     update, gain_new, report_starts[tag_of(0, update) * CHANNELS] - gain_taken[update],
                     thresh_after[update], report_starts[tag_of(0, update) * CHANNELS] - thresh_taken[update],
                     took[0], took[1], thresh_text[update]));
    end
  endfunction

  task automatic test_gain_write();
    logic [23:0] dopplers [CHANNELS];
    gain_branch_t start;
    real predicted, offset, first_taken, second_taken;

    gain_mode = 1'b1;
    limit_us = $realtime / 1000.0 + 20600.0;
    chip_reset(29, -1);
    read_id();
    write_reg(REG_CH_CFG, 32'h00000A01);
    write_reg(REG_CH_CAR_RATE, 32'h01000000);
    write_reg(REG_CH_CHIP_RATE, 32'h40000000);
    ch_cfg[0] = 32'h00000A01;
    start.car_rate = 32'h01000000;
    start.car_frac = 0;
    start.car_end = 0;
    start.car_error = 0;
    start.chip_rate = 32'h40000000;
    start.chip_frac = 0;
    start.chip_end = 0;
    start.chip_error = 0;
    start.lock = 0;
    start.thresh_new = THRESH_EITHER;
    gain_branches.push_back(start);
    gain_old_count = '{0, 0, 0};
    gain_new_count = '{0, 0, 0};

    // register values after each segment's writes
    gain_after[0] = LOOP_GAIN_RESET;
    thresh_after[0] = LOCK_THRESH_RESET;
    for (int segment = 1; segment < GAIN_SEGMENTS; segment++) begin
      gain_after[segment] = segment > GAIN_WRITES ? gain_after[segment - 1] : segment % 2 ? GAIN_ODD : GAIN_EVEN;
      thresh_after[segment] = segment > GAIN_WRITES ? thresh_after[segment - 1] :
                              segment % 2 ? THRESH_ODD : THRESH_EVEN;
    end

    for (int segment = 0; segment < GAIN_SEGMENTS; segment++) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        dopplers[channel] = small_doppler(segment, channel);
      send_aiding_values(tag_of(0, segment), dopplers, first_sample(segment) + SEGMENT_SAMPLES / 2);
      if (segment == 0 || segment > GAIN_WRITES)
        continue;

      // Each replay starts as its segment completes, so the REPORT moves on
      // with the word that completes it.
      if (!report_starts.exists(tag_of(0, segment - 1) * CHANNELS)) begin
        fail($sformatf("no REPORT of segment %04h to time the writes of segment %04h by", segment - 1, segment));
        finish_bench();
      end
      predicted = report_starts[tag_of(0, segment - 1) * CHANNELS] +
                  WORD_SAMPLES * (last_word(segment) - last_word(segment - 1)) * SAMPLE_PERIOD;
      offset = segment <= GAIN_TURN ? GAIN_FIRST_NS - GAIN_STEP_NS * (segment - 1) :
                                      GAIN_FIRST_NS + GAIN_STEP_NS * (segment - GAIN_TURN);
      write_pair_at(REG_LOCK_THRESH, thresh_after[segment], REG_LOOP_GAIN, gain_after[segment],
                    predicted - offset, first_taken, second_taken);
      thresh_taken[segment] = first_taken;
      gain_taken[segment] = second_taken;
    end
    wait_reports(tag_of(0, GAIN_SEGMENTS - 1), 1, 1000.0);

    // The sweep must meet each loop's update, and the lock decisions that
    // the threshold decides, on both sides, or it proves nothing about the
    // moment the values are taken.
    note($sformatf("writes before the update starts: carrier loop %0d, chip loop %0d, lock decision %0d; after it: %0d, %0d, %0d",
                   gain_new_count[0], gain_new_count[1], gain_new_count[2], gain_old_count[0], gain_old_count[1],
                   gain_old_count[2]));
    for (int loop = 0; loop < 3; loop++)
      if (!gain_lost && (gain_old_count[loop] == 0 || gain_new_count[loop] == 0))
        fail($sformatf("the register writes all fall on one side of the %s", loop == 2 ? "lock decisions" :
                       loop ? "chip loop update" : "carrier loop update"));
    expect_reg(REG_LINK_ERRORS, 0, "LINK_ERRORS after the register writes");
  endtask

  // =========================================================================
  // Sample clock stopped on a complete word
  // =========================================================================

  // An epoch whose sample side left reset at a moment the ports do not show
  // has its sample origin found from the sums of its first report.
  function automatic void align_report();
    logic [15:0] tag;
    int channel;
    logic [31:0] carrier_step, chip_step;

    tag = field(1, 2);
    channel = rx_packet[3];
    if (tag[15:12] != align_epoch || channel >= CHANNELS || !aiding_table.exists(tag * CHANNELS + channel))
      return;
    align_epoch = -1;
    carrier_step = car_rate[channel] + scale_aid(aiding_table[tag * CHANNELS + channel], CARRIER_SCALE);
    chip_step = chip_rate[channel] + scale_aid(aiding_table[tag * CHANNELS + channel], CHIP_SCALE);
    for (int shift = -RELEASE_EDGES; shift <= align_limit; shift++) begin
      load_segment(epoch_seed[tag[15:12]], tag[11:0], shift);
      correlate(car_phase[channel], carrier_step, chip_phase[channel], chip_step, ch_cfg[channel]);
      if (sums_match()) begin
        epoch_shift[tag[15:12]] = shift;
        note($sformatf("epoch %0d starts at sample %0d of the stream counted from the clock's return",
                       tag[15:12], shift));
        return;
      end
    end
    fail($sformatf("%s: no sample origin from %0d to %0d gives its sums", describe_received(), -RELEASE_EDGES,
                   align_limit));
  endfunction

  // Stop clk_samp just after the edge that takes the sixteenth sample of the
  // next word, which leaves the word complete but not yet in the FIFO. That
  // word's segment is dropped.
  task automatic stop_on_word(output real stopped);
    int words;
    logic [15:0] dropped;

    words = stream_taken / WORD_SAMPLES + 1;
    dropped = tag_of(epoch, (WORD_SAMPLES * words - 1) / SEGMENT_SAMPLES);
    do begin
      @(posedge clk_samp);
      #0.5;
    end while (stream_next < 0 || stream_taken < WORD_SAMPLES * words);
    samp_running = 1'b0;
    stopped = $realtime;
    if (stream_taken != WORD_SAMPLES * words)
      fail($sformatf("clk_samp stopped after sample %0d, not after word %0d", stream_taken, words));
    stream_hold();
    event_codes.push_back(EVENT_WATCHDOG);
    event_tags.push_back(dropped);
    note($sformatf("clk_samp stopped after the last sample of word %0d of epoch %0d", words - 1, epoch));
  endtask

  task automatic clock_return(input int seed);
    epoch = (epoch + 1) % 16;
    epoch_seed[epoch] = seed;
    stream_release(seed, -1);
    samp_running = 1'b1;
  endtask

  // The pulse starts just after the first edge of the returning clock, before
  // the sample side leaves reset, so it joins the restart.
  task automatic pulse_on_return(input real low, input int events, input int seed);
    samp_running = 1'b1;
    @(posedge clk_samp);
    #2.0;
    rst_samp_n = 1'b0;
    wait_events(events, 20.0);
    #(low);
    @(posedge clk_samp);
    #5.0;
    rst_samp_n = 1'b1;
    epoch = (epoch + 1) % 16;
    epoch_seed[epoch] = seed;
    stream_release(seed, -1);
  endtask

  task automatic epoch_start(input int set);
    segment_plan[tag_of(epoch, 0)] = PLAN_REPLAY;
    send_aiding(tag_of(epoch, 0), set, 1'b1);
  endtask

  task automatic epoch_end(input int number);
    wait_reports(tag_of(number, 0), CHANNELS, 1200.0);
    check_replay_cycles(tag_of(number, 0));
  endtask

  // The word completed on the last edge before the clock stops is written
  // into the FIFO on the first edge after it returns, and must not reach the
  // new epoch, whose first segment is checked against the reference. The
  // clock comes back after the EVENT, alone and with a rst_samp_n pulse that
  // joins the restart, and then before the EVENT, alone and with such a
  // pulse.
  task automatic test_stop_on_word();
    real stopped;
    real back;
    logic [31:0] data;

    track_mode = 1'b1;
    limit_us = $realtime / 1000.0 + 4000.0;
    chip_reset(91, -1);
    read_id();
    configure(16'hFFFF, 1'b1);

    // after the EVENT
    send_aiding(tag_of(0, 0), 3, 1'b0);
    wait_samples(300 * WORD_SAMPLES);
    stop_on_word(stopped);
    wait_events(1, 20.0);
    note($sformatf("EVENT begins %0.0f ns after clk_samp stopped", event_starts[0] - stopped));
    #200.0;
    clock_return(92);
    wait_samples(8 * WORD_SAMPLES);
    read_reg(REG_STATUS, data);
    check_value("STATUS[15:0] after the watchdog", {16'h0, data[15:0]}, {16'h0, tag_of(1, 0)});
    epoch_start(4);
    epoch_end(1);

    // after the EVENT, with a pulse
    stop_on_word(stopped);
    wait_events(2, 20.0);
    #200.0;
    pulse_on_return(1000.0, 2, 93);
    wait_link_cycles(250);
    if (received_events != 2)
      fail("a rst_samp_n pulse before the sample side left reset gave an EVENT of its own");
    epoch_start(5);

    // Before the EVENT. Each stop falls in the update job that sends the
    // reports of pass 0, and the EVENT waits for that job. The watchdog has
    // fired and the FIFO has been discarded 104 core cycles, and at most 24
    // more for the crossing, the write slot and the settling, after the last
    // word that entered the FIFO 15 edges before the stop.
    for (int round = 0; round < 2; round++) begin
      wait_reports(tag_of(epoch, 0), 1, 1200.0);
      stop_on_word(stopped);
      back = (104 + 24) * core_period - 15 * SAMPLE_PERIOD + 100.0 + 200.0 * round;
      #(back);
      if (event_starts.size() != 2 + round || rx_fill != 0 && rx_packet[0] == EVENT)
        fail($sformatf("the EVENT began before the clock came back %0.0f ns after the stop", back));
      note($sformatf("clk_samp back %0.0f ns after the stop", back));
      if (round == 0) begin
        // sample origin found from the first report
        clock_return(94 + round);
        wait_events(3, 20.0);
        align_epoch = epoch;
        align_limit = stream_taken;
        note($sformatf("EVENT complete %0d samples after the clock came back", stream_taken));
      end else begin
        // the host places sample 0
        pulse_on_return(500.0, 4, 94 + round);
      end
      epoch_end(epoch - 1);
      epoch_start(6 + round);
    end
    epoch_end(epoch);

    check_segments();
    expect_reg(REG_SEG_COUNTS, 32'h00040000, "SEG_COUNTS after four restarts");
    expect_reg(REG_LINK_ERRORS, 0, "LINK_ERRORS after the restarts");
  endtask


  // =========================================================================
  // Main
  // =========================================================================

  // The bench has twelve runs, so the later tests follow an earlier one in
  // its run, from a cleared bench state and a chip reset of their own.
  task automatic next_test();
    end_checks();
    model_mode = 1'b0;
    track_mode = 1'b0;
    pull_mode = 1'b0;
    gain_mode = 1'b0;
    test_mode = 1'b0;
    alignment_tried = 1'b0;
    align_epoch = -1;
    align_limit = 0;
    received_packets = 0;
    received_reports = 0;
    received_events = 0;
    report_starts.delete();
    event_starts.delete();
    report_times.delete();
    clear_reference();
    for (int number = 0; number < 16; number++)
      epoch_shift[number] = 0;
  endtask

  initial begin
    $timeformat(-6, 3, " us", 14);
    for (int channel = 0; channel < CHANNELS; channel++)
      ch_cfg[channel] = 0;
    for (int number = 0; number < 16; number++)
      epoch_shift[number] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("test %s, clk_core %0.3f ns", test_name, core_period));
    case (test_name)
      "workload":    test_workload();
      "rst_core":    test_rst_core();
      "rst_judge":   test_rst_judge();
      "rst_samp":    test_rst_samp();
      "samp_stop":   begin test_samp_stop(); next_test(); test_stop_on_word(); end
      "aiding":      begin test_aiding(); next_test(); test_loop_pull_in(); end
      "lags":        begin test_lags(); next_test(); test_gain_write(); end
      "link_errors": test_link_errors();
      "deadline":    test_deadline();
      "deadline_busy": test_deadline_busy();
      "epoch_wrap":  test_epoch_wrap();
      "test_mode":   test_test_mode();
      "loop_pull_in": test_loop_pull_in();
      "gain_write":  test_gain_write();
      "stop_on_word": test_stop_on_word();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // watchdog, checked every microsecond, since a later test of the same run
  // moves the limit
  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #1.0;
    while ($realtime < limit_us * 1000.0)
      #1000.0;
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    finish_bench();
  end

endmodule
