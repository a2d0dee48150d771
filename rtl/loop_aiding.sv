// ===========================================================================
// loop_aiding.sv : two-set Doppler aiding store
// ===========================================================================

module loop_aiding (
  input  logic             clk,
  input  logic             rst_n,

  // packets
  input  logic             aid_valid,
  input  logic [15:0]      aid_tag,
  input  logic [16*24-1:0] aid_doppler,
  output logic             aid_ack,
  output logic             aid_drop,

  // segment range
  input  logic             release_set,
  input  logic [15:0]      release_tag,
  input  logic             flush_req,
  output logic             flush_ack,
  input  logic [15:0]      run_tag,
  input  logic             replay_busy,
  input  logic [15:0]      next_tag,
  input  logic [15:0]      wr_tag,
  output logic             aided_next,

  // lookup
  input  logic [15:0]      lookup_tag,
  input  logic [3:0]       lookup_channel,
  output logic [23:0]      lookup_doppler
);

  logic [1:0]         set_valid;
  logic [15:0]        set_tag [2];
  logic [16*24-1:0]   set_doppler [2];

  // =========================================================================
  // Pending range
  // =========================================================================

  // When the next segment still belongs to an older epoch, the range of the
  // current epoch starts at segment 0.
  logic        same_epoch;
  logic [11:0] range_base;
  logic [11:0] range_span;

  assign same_epoch = next_tag[15:12] == wr_tag[15:12];
  assign range_base = same_epoch ? next_tag[11:0] : 12'd0;
  assign range_span = wr_tag[11:0] - range_base;

  function automatic logic pending(input logic [15:0] tag);
    logic [11:0] offset;
    offset = tag[11:0] - range_base;
    return tag[15:12] == wr_tag[15:12] && offset <= range_span;
  endfunction

  // =========================================================================
  // Set use
  // =========================================================================

  logic [1:0] live;
  logic [1:0] holds_packet;
  logic [1:0] holds_next;
  logic       accept;
  logic       target;

  for (genvar set = 0; set < 2; set++) begin : g_use
    assign live[set] = set_valid[set] && ((replay_busy && set_tag[set] == run_tag) || pending(set_tag[set]));
    assign holds_packet[set] = live[set] && set_tag[set] == aid_tag;
    assign holds_next[set] = set_valid[set] && set_tag[set] == next_tag;
  end

  assign accept = pending(aid_tag) && holds_packet == 2'b00 && live != 2'b11;
  assign target = live[0];
  assign aided_next = holds_next != 2'b00;

  // =========================================================================
  // Packet and flush handling
  // =========================================================================

  // A packet is judged in one cycle and stored in the next, to keep the
  // range arithmetic away from the wide load enables. A flush in between
  // discards the judgement. The ack flags block a second service while the
  // request is still high.
  logic flushing;
  logic judged;
  logic judged_accept;
  logic judged_target;

  assign flushing = flush_req && !flush_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aid_ack <= 1'b0;
      aid_drop <= 1'b0;
      flush_ack <= 1'b0;
      judged <= 1'b0;
      judged_accept <= 1'b0;
      judged_target <= 1'b0;
    end else begin
      aid_ack <= 1'b0;
      aid_drop <= 1'b0;
      flush_ack <= 1'b0;
      if (flushing) begin
        flush_ack <= 1'b1;
        judged <= 1'b0;
      end else if (judged) begin
        aid_ack <= 1'b1;
        aid_drop <= !judged_accept;
        judged <= 1'b0;
      end else if (aid_valid && !aid_ack) begin
        judged <= 1'b1;
        judged_accept <= accept;
        judged_target <= target;
      end
    end
  end

  // Sets are released after the last pass of their segment or its skip.
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic keep;
    logic load;

    assign keep = replay_busy && set_tag[set] == run_tag;
    assign load = !flushing && judged && judged_accept && judged_target == set;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        set_valid[set] <= 1'b0;
        set_tag[set] <= '0;
      end else if (flushing) begin
        set_valid[set] <= set_valid[set] && keep;
      end else if (load) begin
        set_valid[set] <= 1'b1;
        set_tag[set] <= aid_tag;
      end else if (release_set && set_tag[set] == release_tag) begin
        set_valid[set] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        set_doppler[set] <= '0;
      end else if (load) begin
        set_doppler[set] <= aid_doppler;
      end
    end
  end

  // =========================================================================
  // Lookup
  // =========================================================================

  logic [1:0]  found;
  logic [23:0] doppler [2];
  logic [23:0] channel_doppler [2][16];

  for (genvar set = 0; set < 2; set++) begin : g_lookup
    for (genvar index = 0; index < 16; index++) begin : g_channel
      assign channel_doppler[set][index] = set_doppler[set][24*index +: 24];
    end

    assign found[set] = set_valid[set] && set_tag[set] == lookup_tag;
    assign doppler[set] = channel_doppler[set][lookup_channel];
  end

  always_comb begin
    lookup_doppler = '0;
    if (found[0]) begin
      lookup_doppler = doppler[0];
    end else if (found[1]) begin
      lookup_doppler = doppler[1];
    end
  end

endmodule
