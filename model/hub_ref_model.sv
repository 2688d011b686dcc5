// Reference model of the hub: voted beats, flags, modes and counters from the cores' beats
module hub_ref_model
  import hub_pkg::*;
(
  input  logic clk,
  input  logic track,
  input  core_out_t core_out [CORES],
  input  core_in_t core_in [CORES],
  input  logic [OFFSET_WIDTH-1:0] offset_config [CORES],
  input  logic resync_enable
);

  localparam int RING = 128;
  localparam int PAYLOAD_WIDTH = 160;
  localparam int FLAG_CHANNELS = 8;
  localparam int CH_READY = 7;

  typedef struct {
    logic [PAYLOAD_WIDTH-1:0] payload;
    longint latest;
    longint slot_latest;
    logic optional;
    logic bound;
  } expected_t;

  typedef struct {
    longint slot;
    logic [CORES-1:0] cores;
    int channel;
    logic [ID_WIDTH-1:0] id;
    logic id_known;
    mode_t mode;
    logic [3:0] kind;
  } flag_event_t;

  typedef struct {
    logic valid;
    logic [PAYLOAD_WIDTH-1:0] payload;
    longint cycle;
  } slot_beat_t;

  typedef struct {
    logic [PAYLOAD_WIDTH-1:0] payload;
    longint cycle;
  } ordered_beat_t;

  // Predictions, one ring buffer per channel. Arrays of queues are avoided because
  // the simulator loses entries when it pushes to one through a variable index.
  localparam int EXPECTED_DEPTH = 4096;
  expected_t expected [OUT_CHANNELS][EXPECTED_DEPTH];
  int expected_head [OUT_CHANNELS];
  int expected_tail [OUT_CHANNELS];
  flag_event_t flag_events [$];
  mode_t mode;
  logic [CORES-1:0] vote_mask;
  logic [1:0] lead;
  int flag_count [CORES][FLAG_CHANNELS];
  int resyncs;
  longint predicted_beats;

  // Beats lined up by slot, and in order while resynchronizing
  slot_beat_t ring [CORES][OUT_CHANNELS][RING];
  logic ready_fault_ring [CORES][RING];
  localparam int ORDERED_DEPTH = 512;
  ordered_beat_t ordered [CORES][OUT_CHANNELS][ORDERED_DEPTH];
  int ordered_head [CORES][OUT_CHANNELS];
  int ordered_tail [CORES][OUT_CHANNELS];
  logic [DATA_WIDTH-1:0] state_reads [CORES][ORDERED_DEPTH];
  int state_head [CORES];
  int state_tail [CORES];
  logic in_order [CORES];
  logic released [CORES];
  longint release_slot [CORES];
  logic halt_seen [CORES];
  longint cycle;
  longint next_slot;
  longint resync_end_slot;
  logic tracking;

  // Beats voted before a quiesce takes hold may still leave the hub. A stalled channel
  // votes late, so the disagreement that quiesces may come well after later slots of
  // other channels were voted: those are allowed, as optional, for a window of slots.
  localparam int QUIESCE_WINDOW = 2 * MAX_OFFSET;
  longint quiesce_slot;
  mode_t quiesce_from;
  logic [CORES-1:0] quiesce_mask;

  function automatic int latest_offset();
    int latest;
    latest = 0;
    for (int i = 0; i < CORES; i++) begin
      if (int'(offset_config[i]) > latest) begin
        latest = int'(offset_config[i]);
      end
    end
    return latest;
  endfunction

  function automatic logic [1:0] lead_of(input logic [CORES-1:0] mask);
    int best;
    best = -1;
    for (int i = 0; i < CORES; i++) begin
      if (mask[i] && (best < 0 || offset_config[i] < offset_config[best])) begin
        best = i;
      end
    end
    return best < 0 ? 2'd0 : 2'(best);
  endfunction

  // Queue access for the bench
  function automatic int expected_size(input int ch);
    return expected_tail[ch] - expected_head[ch];
  endfunction

  function automatic logic [PAYLOAD_WIDTH-1:0] expected_payload(input int ch);
    return expected[ch][expected_head[ch] % EXPECTED_DEPTH].payload;
  endfunction

  function automatic longint expected_latest(input int ch);
    return expected[ch][expected_head[ch] % EXPECTED_DEPTH].latest;
  endfunction

  function automatic longint expected_slot_latest(input int ch);
    return expected[ch][expected_head[ch] % EXPECTED_DEPTH].slot_latest;
  endfunction

  function automatic logic expected_bound(input int ch);
    return expected[ch][expected_head[ch] % EXPECTED_DEPTH].bound;
  endfunction

  function automatic logic expected_optional(input int ch, input int k);
    return expected[ch][(expected_head[ch] + k) % EXPECTED_DEPTH].optional;
  endfunction

  function automatic void expected_pop(input int ch);
    if (expected_tail[ch] > expected_head[ch]) begin
      expected_head[ch]++;
    end
  endfunction

  function automatic int ordered_size(input int i, input int ch);
    return ordered_tail[i][ch] - ordered_head[i][ch];
  endfunction

  function automatic void ordered_push(input int i, input int ch, input logic [PAYLOAD_WIDTH-1:0] payload,
                                       input longint stamp);
    ordered[i][ch][ordered_tail[i][ch] % ORDERED_DEPTH].payload = payload;
    ordered[i][ch][ordered_tail[i][ch] % ORDERED_DEPTH].cycle = stamp;
    ordered_tail[i][ch]++;
  endfunction

  function automatic ordered_beat_t ordered_pop(input int i, input int ch);
    ordered_head[i][ch]++;
    return ordered[i][ch][(ordered_head[i][ch] - 1) % ORDERED_DEPTH];
  endfunction

  function automatic void restart();
    for (int ch = 0; ch < OUT_CHANNELS; ch++) begin
      expected_head[ch] = 0;
      expected_tail[ch] = 0;
      for (int i = 0; i < CORES; i++) begin
        ordered_head[i][ch] = 0;
        ordered_tail[i][ch] = 0;
        for (int s = 0; s < RING; s++) begin
          ring[i][ch][s].valid = 1'b0;
        end
      end
    end
    for (int i = 0; i < CORES; i++) begin
      state_head[i] = 0;
      state_tail[i] = 0;
      for (int s = 0; s < RING; s++) begin
        ready_fault_ring[i][s] = 1'b0;
      end
      in_order[i] = 1'b0;
      released[i] = 1'b0;
      halt_seen[i] = 1'b0;
      for (int ch = 0; ch < FLAG_CHANNELS; ch++) begin
        flag_count[i][ch] = 0;
      end
    end
    flag_events.delete();
    mode = MODE_TRIPLE;
    vote_mask = 3'b111;
    lead = lead_of(vote_mask);
    resyncs = 0;
    predicted_beats = 0;
    cycle = longint'(4 * RING);
    next_slot = cycle - longint'(MAX_OFFSET) - 8;
    resync_end_slot = -1;
  endfunction

  bit trace;
  initial begin
    trace = $test$plusargs("trace");
    tracking = 1'b0;
    restart();
  end

  function automatic logic [PAYLOAD_WIDTH-1:0] payload_of(input core_out_t out, input int ch);
    case (ch)
      CH_AW: return PAYLOAD_WIDTH'(out.aw);
      CH_AR: return PAYLOAD_WIDTH'(out.ar);
      CH_W: return PAYLOAD_WIDTH'(out.w);
      CH_CR: return PAYLOAD_WIDTH'(out.cr);
      CH_CD: return PAYLOAD_WIDTH'(out.cd);
      default: return '0;
    endcase
  endfunction

  function automatic logic taken(input core_out_t out, input core_in_t in, input int ch);
    case (ch)
      CH_AW: return out.aw_valid && in.aw_ready;
      CH_AR: return out.ar_valid && in.ar_ready;
      CH_W: return out.w_valid && in.w_ready;
      CH_CR: return out.cr_valid && in.cr_ready;
      CH_CD: return out.cd_valid && in.cd_ready;
      CH_RACK: return out.rack;
      CH_WACK: return out.wack;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [ID_WIDTH-1:0] id_of(input logic [PAYLOAD_WIDTH-1:0] payload, input int ch);
    aw_t aw;
    ar_t ar;
    if (ch == CH_AW) begin
      aw = aw_t'(payload[$bits(aw_t)-1:0]);
      return aw.id;
    end
    if (ch == CH_AR) begin
      ar = ar_t'(payload[$bits(ar_t)-1:0]);
      return ar.id;
    end
    return '0;
  endfunction

  function automatic void predict(input int ch, input logic [PAYLOAD_WIDTH-1:0] payload,
                                  input longint latest);
    expected_t entry;
    entry.payload = payload;
    entry.latest = latest;
    entry.slot_latest = latest;
    entry.optional = 1'b0;
    entry.bound = 1'b1;
    if (expected_size(ch) >= EXPECTED_DEPTH) begin
      hub_tb_pkg::fail($sformatf("model: more than %0d %s beats predicted and not seen at m_", EXPECTED_DEPTH,
                                 hub_tb_pkg::channel_name(ch)));
    end
    expected[ch][expected_tail[ch] % EXPECTED_DEPTH] = entry;
    expected_tail[ch]++;
    predicted_beats++;
  endfunction

  // A flag changes the mode as the hub's mode control does
  function automatic void flag(input longint slot, input logic [CORES-1:0] cores, input int channel,
                               input logic [ID_WIDTH-1:0] id, input logic id_known,
                               input logic [3:0] kind);
    flag_event_t event_entry;
    int flagged;
    event_entry.slot = slot;
    event_entry.cores = cores;
    event_entry.channel = channel;
    event_entry.id = id;
    event_entry.id_known = id_known;
    event_entry.mode = mode;
    event_entry.kind = kind;
    flag_events.push_back(event_entry);
    flagged = 0;
    for (int i = 0; i < CORES; i++) begin
      if (cores[i]) begin
        flagged++;
        if (channel < FLAG_CHANNELS) begin
          flag_count[i][channel]++;
        end
      end
    end
    if (mode == MODE_TRIPLE && flagged == 1) begin
      vote_mask = vote_mask & ~cores;
      lead = lead_of(vote_mask);
      mode = MODE_DUAL;
      if (resync_enable) begin
        enter_resync(slot);
      end
    end else begin
      enter_quiesce();
    end
  endfunction

  function automatic void enter_quiesce();
    quiesce_from = mode;
    quiesce_mask = vote_mask;
    quiesce_slot = next_slot;
    mode = MODE_QUIESCE;
    for (int ch = 0; ch < OUT_CHANNELS; ch++) begin
      for (int k = expected_head[ch]; k < expected_tail[ch]; k++) begin
        expected[ch][k % EXPECTED_DEPTH].optional = 1'b1;
      end
    end
  endfunction

  // From here the voting cores' beats are paired in order. Beats already lined up
  // for later slots move over in slot order.
  function automatic void enter_resync(input longint slot);
    mode = MODE_RESYNC;
    for (int i = 0; i < CORES; i++) begin
      if (vote_mask[i]) begin
        in_order[i] = 1'b1;
        for (longint s = slot + 1; s < slot + RING; s++) begin
          for (int ch = 0; ch < OUT_CHANNELS; ch++) begin
            if (ring[i][ch][s % RING].valid) begin
              ordered_push(i, ch, ring[i][ch][s % RING].payload, ring[i][ch][s % RING].cycle);
              ring[i][ch][s % RING].valid = 1'b0;
            end
          end
        end
      end
    end
  endfunction

  // Triple and dual vote of one slot
  function automatic void vote_slot(input longint slot);
    int index;
    logic [CORES-1:0] valid;
    logic [PAYLOAD_WIDTH-1:0] copy [CORES];
    logic [CORES-1:0] disagree;
    logic [CORES-1:0] ready_fault;
    int channel;
    logic [ID_WIDTH-1:0] id;
    logic id_known;
    logic majority_valid;
    logic [PAYLOAD_WIDTH-1:0] majority;
    longint latest;
    longint copy_latest;
    int voters;
    int a;
    int b;
    index = int'(slot % RING);
    if (mode == MODE_QUIESCE) begin
      for (int ch = 0; ch < OUT_CHANNELS; ch++) begin
        a = quiesce_mask[0] ? 0 : 1;
        b = quiesce_mask[2] ? 2 : 1;
        if (ring[a][ch][index].valid && ring[b][ch][index].valid &&
            ring[a][ch][index].payload == ring[b][ch][index].payload) begin
          predict(ch, ring[a][ch][index].payload, 0);
          expected[ch][(expected_tail[ch] - 1) % EXPECTED_DEPTH].optional = 1'b1;
        end
      end
      return;
    end
    disagree = '0;
    channel = -1;
    id = '0;
    id_known = 1'b0;
    for (int ch = 0; ch < OUT_CHANNELS; ch++) begin
      // The hub releases a slot at the largest configured offset, also when that core sent no
      // copy or is dropped: latest is the cycle in which that core showed or would have shown
      // its copy, copy_latest the later voting copy, which the two differ from in dual mode
      // without the core of the largest offset
      latest = 0;
      copy_latest = 0;
      for (int i = 0; i < CORES; i++) begin
        valid[i] = ring[i][ch][index].valid;
        copy[i] = ring[i][ch][index].payload;
        if (vote_mask[i] && valid[i]) begin
          latest = ring[i][ch][index].cycle - longint'(offset_config[i]) + longint'(latest_offset());
          if (ring[i][ch][index].cycle > copy_latest) begin
            copy_latest = ring[i][ch][index].cycle;
          end
        end
      end
      if (mode == MODE_TRIPLE) begin
        voters = int'(valid[0]) + int'(valid[1]) + int'(valid[2]);
        majority_valid = voters >= 2;
        majority = (copy[0] & copy[1]) | (copy[1] & copy[2]) | (copy[0] & copy[2]);
        if (majority_valid && voters == 2) begin
          // the invalid copy's payload is undefined, so the two valid ones decide
          for (int i = 0; i < CORES; i++) begin
            if (valid[i]) begin
              majority = copy[i];
            end
          end
        end
        for (int i = 0; i < CORES; i++) begin
          if (valid[i] != majority_valid || (valid[i] && copy[i] != majority)) begin
            if (disagree == '0 || channel == ch) begin
              channel = ch;
            end
            disagree[i] = 1'b1;
          end
        end
        if (disagree != '0 && channel == ch && majority_valid) begin
          id = id_of(majority, ch);
          id_known = ch == CH_AW || ch == CH_AR;
        end
        if (majority_valid) begin
          predict(ch, majority, latest);
        end
      end else if (mode == MODE_DUAL) begin
        a = vote_mask[0] ? 0 : 1;
        b = vote_mask[2] ? 2 : 1;
        if (valid[a] != valid[b] || (valid[a] && copy[a] != copy[b])) begin
          if (channel < 0) begin
            channel = ch;
          end
          disagree[a] = 1'b1;
          disagree[b] = 1'b1;
        end else if (valid[a] && disagree == '0) begin
          predict(ch, copy[a], copy_latest);
          expected[ch][(expected_tail[ch] - 1) % EXPECTED_DEPTH].slot_latest = latest;
        end
      end
    end
    ready_fault = '0;
    for (int i = 0; i < CORES; i++) begin
      ready_fault[i] = ready_fault_ring[i][index] && vote_mask[i];
    end
    disagree = disagree & vote_mask;
    if (disagree != '0 || ready_fault != '0) begin
      if (disagree == '0) begin
        flag(slot, ready_fault, CH_READY, '0, 1'b0, LOG_KIND_READY);
      end else begin
        flag(slot, disagree | ready_fault, channel, id, id_known, LOG_KIND_VOTE);
      end
    end
  endfunction

  // Dual vote in order while resynchronizing, the state reads included
  function automatic void vote_in_order();
    int a;
    int b;
    ordered_beat_t beat_a;
    ordered_beat_t beat_b;
    a = vote_mask[0] ? 0 : 1;
    b = vote_mask[2] ? 2 : 1;
    for (int ch = 0; ch < OUT_CHANNELS; ch++) begin
      while (mode == MODE_RESYNC && ordered_size(a, ch) != 0 && ordered_size(b, ch) != 0) begin
        beat_a = ordered_pop(a, ch);
        beat_b = ordered_pop(b, ch);
        if (beat_a.payload != beat_b.payload) begin
          flag(next_slot, vote_mask, ch, '0, 1'b0, LOG_KIND_VOTE);
        end else begin
          predict(ch, beat_a.payload, beat_a.cycle > beat_b.cycle ? beat_a.cycle : beat_b.cycle);
          expected[ch][(expected_tail[ch] - 1) % EXPECTED_DEPTH].bound = 1'b0;
        end
      end
    end
    while (mode == MODE_RESYNC && state_tail[a] > state_head[a] && state_tail[b] > state_head[b]) begin
      state_head[a]++;
      state_head[b]++;
      if (state_reads[a][(state_head[a] - 1) % ORDERED_DEPTH] != state_reads[b][(state_head[b] - 1) % ORDERED_DEPTH]) begin
        flag(next_slot, vote_mask, 8, '0, 1'b0, LOG_KIND_STATE);
      end
    end
  endfunction

  function automatic void observe();
    longint slot;
    int index;
    for (int i = 0; i < CORES; i++) begin
      slot = cycle - longint'(offset_config[i]);
      index = int'(slot % RING);
      if (core_in[i].core_rst_n) begin
        for (int ch = 0; ch < OUT_CHANNELS; ch++) begin
          if (taken(core_out[i], core_in[i], ch)) begin
            if (in_order[i]) begin
              ordered_push(i, ch, payload_of(core_out[i], ch), hub_tb_pkg::now_cycle);
            end else begin
              ring[i][ch][index].valid = 1'b1;
              ring[i][ch][index].payload = payload_of(core_out[i], ch);
              ring[i][ch][index].cycle = hub_tb_pkg::now_cycle;
            end
          end
        end
        if ((core_in[i].r_valid && !core_out[i].r_ready) || (core_in[i].b_valid && !core_out[i].b_ready) ||
            (core_in[i].ac_valid && !core_out[i].ac_ready)) begin
          if (in_order[i]) begin
            if (mode == MODE_RESYNC && vote_mask[i]) begin
              flag(next_slot, 3'(1 << i), CH_READY, '0, 1'b0, LOG_KIND_READY);
            end
          end else begin
            ready_fault_ring[i][index] = 1'b1;
          end
        end
        if (in_order[i] && core_out[i].st_rsp_valid) begin
          state_reads[i][state_tail[i] % ORDERED_DEPTH] = core_out[i].st_rsp_rdata;
          state_tail[i]++;
        end
      end

      // Release at the end of a resynchronization: from here the core is lined up by slot
      if (halt_seen[i] && !core_in[i].halt_req && mode == MODE_RESYNC) begin
        in_order[i] = 1'b0;
        released[i] = 1'b1;
        release_slot[i] = slot;
        if (released[0] && released[1] && released[2]) begin
          if (release_slot[0] != release_slot[1] || release_slot[1] != release_slot[2]) begin
            hub_tb_pkg::fail($sformatf("model: cores released in slots %0d, %0d and %0d, not in one slot",
                                       release_slot[0], release_slot[1], release_slot[2]));
          end
          resync_end_slot = release_slot[0];
        end
      end
      halt_seen[i] = core_in[i].halt_req;
    end
  endfunction

  function automatic void finish_resync();
    for (int i = 0; i < CORES; i++) begin
      for (int ch = 0; ch < OUT_CHANNELS; ch++) begin
        if (vote_mask[i] && ordered_size(i, ch) != 0) begin
          hub_tb_pkg::fail($sformatf("model: %0d %s beats of core %0d left unpaired at the release",
                                     ordered_size(i, ch), hub_tb_pkg::channel_name(ch), i));
        end
        ordered_head[i][ch] = 0;
        ordered_tail[i][ch] = 0;
      end
      state_head[i] = 0;
      state_tail[i] = 0;
      released[i] = 1'b0;
      in_order[i] = 1'b0;
    end
    mode = MODE_TRIPLE;
    vote_mask = 3'b111;
    lead = lead_of(vote_mask);
    resyncs++;
    resync_end_slot = -1;
  endfunction

  always @(posedge clk) begin
    if (!track) begin
      if (tracking) begin
        restart();
      end
      tracking = 1'b0;
    end else begin
      if (!tracking) begin
        restart();
      end
      tracking = 1'b1;
      observe();
      if (mode == MODE_RESYNC) begin
        vote_in_order();
      end

      // Every core has shown slot next_slot once cycle passes it by the latest offset
      while (next_slot <= cycle - longint'(latest_offset()) - 1) begin
        if (next_slot == resync_end_slot && mode == MODE_RESYNC) begin
          finish_resync();
        end
        if (mode == MODE_TRIPLE || mode == MODE_DUAL ||
            (mode == MODE_QUIESCE && quiesce_from != MODE_RESYNC && next_slot <= quiesce_slot + QUIESCE_WINDOW)) begin
          vote_slot(next_slot);
        end
        for (int i = 0; i < CORES; i++) begin
          for (int ch = 0; ch < OUT_CHANNELS; ch++) begin
            ring[i][ch][int'((next_slot + RING) % RING)].valid = 1'b0;
          end
          ready_fault_ring[i][int'((next_slot + RING) % RING)] = 1'b0;
        end
        next_slot++;
      end
      cycle++;
    end
  end

endmodule
