// Resynchronization state engine
//
// On resync_start we halt the cores through the bundle, hold the dropped core in reset, drain
// the hub, equalize the voting cores' offsets and then read every state beat from both voting
// cores in the same cycle. The two copies are compared a cycle after they are registered, and
// the agreed beat goes through a 256-beat FIFO in four 128x64 SRAMs (two beats a word) to the
// dropped core. Sets touched by a snoop during the copy are marked and copied again in a final
// pass with snoops held off, after which the offsets are restored and the cores released.
module hub_state_engine
  import hub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // start and conditions
  input  logic resync_start,
  input  logic quiesce,
  input  logic [1:0] dropped,
  input  logic [CORES-1:0] halted,
  input  logic [CORES-1:0] group_empty,
  input  logic egress_idle,
  input  logic acks_settled,
  input  logic rw_empty,
  input  logic snoop_empty,
  input  logic [SNOOP_ENTRIES-1:0] snoop_open,
  input  logic [SET_WIDTH-1:0] snoop_set [SNOOP_ENTRIES],

  // state ports
  output state_req_t state_req [CORES],
  input  logic [CORES-1:0] state_req_ready,
  input  logic [CORES-1:0] state_rsp_valid,
  input  logic [DATA_WIDTH-1:0] state_rsp_rdata [CORES],

  // commands
  output logic halt,
  output logic ac_hold,
  output logic equalize_offsets,
  output logic dropped_core_reset,
  output logic resync_done,
  output logic state_mismatch,
  output logic clock_request
);

  // Waits, as register loads. A phase loaded with n lasts n + 1 cycles. The line wait also counts
  // the cycle in which the drain was seen, so equalize is set exactly DRAIN_WAIT cycles after it.
  localparam int DRAIN_WAIT = LINE_LATENCY + MAX_OFFSET + 2;
  localparam int EQUALIZE_WAIT = LINE_LATENCY + 2;
  localparam int WAIT_WIDTH = $clog2(DRAIN_WAIT);
  localparam logic [WAIT_WIDTH-1:0] RESET_LOAD = WAIT_WIDTH'(DRAIN_WAIT - 1);
  localparam logic [WAIT_WIDTH-1:0] LINE_LOAD = WAIT_WIDTH'(DRAIN_WAIT - 2);
  localparam logic [WAIT_WIDTH-1:0] EQUALIZE_LOAD = WAIT_WIDTH'(EQUALIZE_WAIT - 1);
  localparam logic [WAIT_WIDTH-1:0] RESTORE_LOAD = WAIT_WIDTH'(DRAIN_WAIT - 1);

  // m_acready is a register behind ac_hold, and an accepted snoop takes the port register, the
  // bundle register and the tracker entry before it shows in snoop_open. A snoop accepted in the
  // first cycle of ac_hold is therefore visible three cycles later, and we look no earlier.
  localparam logic [WAIT_WIDTH-1:0] SNOOP_SETTLE_LOAD = WAIT_WIDTH'(3);

  // Reads in flight to each voting core, and the skew queue that pairs their responses
  localparam int READS_IN_FLIGHT = 8;
  localparam int FLIGHT_WIDTH = $clog2(READS_IN_FLIGHT + 1);
  localparam int SKEW_POINTER_WIDTH = $clog2(READS_IN_FLIGHT);

  // Staging FIFO and the output ring in front of the dropped core
  localparam int STAGE_BANKS = 4;
  localparam int STAGE_WORDS = 128;
  localparam int STAGE_BEATS = 2 * STAGE_WORDS;
  localparam int WORD_POINTER_WIDTH = $clog2(STAGE_WORDS);
  localparam int BEAT_COUNT_WIDTH = $clog2(STAGE_BEATS + 1);
  localparam int RING_BEATS = 3;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_HALT,
    PHASE_HOLD,
    PHASE_LINE,
    PHASE_EQUALIZE,
    PHASE_COPY,
    PHASE_FINAL_HOLD,
    PHASE_FINAL,
    PHASE_RESTORE,
    PHASE_STOPPED
  } phase_t;

  phase_t phase;
  logic [WAIT_WIDTH-1:0] wait_count;
  logic [WAIT_WIDTH-1:0] reset_count;
  logic start;
  logic freeze;
  logic active;

  assign start = phase == PHASE_IDLE && resync_start;
  assign active = phase != PHASE_IDLE && phase != PHASE_STOPPED;

  // Voting cores, lower index first
  // dropped does not change during a resync, so we take it once at the start and the state port
  // logic selects its cores from flops.
  logic [CORES-1:0] is_first;
  logic [CORES-1:0] is_second;
  logic [CORES-1:0] is_dropped;
  logic voting_halted;
  logic voting_empty;
  logic drained;
  logic dropped_halted;
  logic dropped_ready;
  logic first_ready;
  logic second_ready;
  logic first_response_valid;
  logic second_response_valid;
  logic [DATA_WIDTH-1:0] first_response_rdata;
  logic [DATA_WIDTH-1:0] second_response_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_first <= '0;
      is_second <= '0;
      is_dropped <= '0;
    end else if (start) begin
      is_first <= (dropped == 2'd0) ? 3'b010 : 3'b001;
      is_second <= (dropped == 2'd2) ? 3'b010 : 3'b100;
      is_dropped <= (dropped == 2'd0) ? 3'b001 : ((dropped == 2'd1) ? 3'b010 : 3'b100);
    end
  end

  assign voting_halted = ((halted & is_first) != '0) && ((halted & is_second) != '0);
  assign voting_empty = ((group_empty & is_first) != '0) && ((group_empty & is_second) != '0);
  assign dropped_halted = (halted & is_dropped) != '0;
  assign dropped_ready = (state_req_ready & is_dropped) != '0;
  assign first_ready = (state_req_ready & is_first) != '0;
  assign second_ready = (state_req_ready & is_second) != '0;
  assign first_response_valid = (state_rsp_valid & is_first) != '0;
  assign second_response_valid = (state_rsp_valid & is_second) != '0;
  assign first_response_rdata = is_first[0] ? state_rsp_rdata[0] : state_rsp_rdata[1];
  assign second_response_rdata = is_second[2] ? state_rsp_rdata[2] : state_rsp_rdata[1];
  assign drained = voting_halted && rw_empty && acks_settled && egress_idle;

  // Reader and writer
  logic [STATE_SETS-1:0] recopy_map;
  logic [STATE_SETS-1:0] recopy_map_next;
  logic reader_valid;
  logic reader_main_done;
  logic reader_done;
  logic [STATE_ADDR_WIDTH-1:0] read_addr;
  logic read_offer;
  logic read_send;
  logic writer_valid;
  logic writer_done;
  logic [STATE_ADDR_WIDTH-1:0] write_addr;
  logic write_offer;
  logic write_send;
  logic [FLIGHT_WIDTH-1:0] flight_first;
  logic [FLIGHT_WIDTH-1:0] flight_second;
  logic [BEAT_COUNT_WIDTH-1:0] staged;

  // verilator lint_off PINCONNECTEMPTY
  hub_state_order u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .freeze(freeze),
    .marked(recopy_map),
    .advance(read_send),
    .valid(reader_valid),
    .addr(read_addr),
    .main_done(reader_main_done),
    .done(reader_done)
  );

  hub_state_order u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .freeze(freeze),
    .marked(recopy_map),
    .advance(write_send),
    .valid(writer_valid),
    .addr(write_addr),
    .main_done(),
    .done(writer_done)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      wait_count <= '0;
      halt <= 1'b0;
      ac_hold <= 1'b0;
      equalize_offsets <= 1'b0;
      resync_done <= 1'b0;
    end else begin
      resync_done <= 1'b0;

      if (wait_count != '0) begin
        wait_count <= wait_count - 1'b1;
      end

      // After a mismatch, or any other cause of a quiesce, the hub waits for a system reset. The
      // cores stay halted at their current offsets, and snoops are let in so that the voter can
      // answer them.
      if (state_mismatch || quiesce) begin
        phase <= PHASE_STOPPED;
        ac_hold <= 1'b0;
      end else begin
        case (phase)
          PHASE_IDLE: begin
            if (resync_start) begin
              phase <= PHASE_HALT;
              halt <= 1'b1;
            end
          end

          // A resync can start while the last release is still on its way to a core, which
          // then still reports halted from the last resync. The dropped core's reset lasts as
          // long as a halt takes to reach offset 32, so by its end that release has reached
          // every core and the fall of halted has passed the port register. A core at offset
          // 32 cannot answer the new halt any sooner, so the wait costs no time.
          PHASE_HALT: begin
            if (!dropped_core_reset && drained) begin
              phase <= PHASE_HOLD;
              ac_hold <= 1'b1;
              wait_count <= SNOOP_SETTLE_LOAD;
            end
          end

          PHASE_HOLD: begin
            if (wait_count == '0 && snoop_empty && voting_empty) begin
              phase <= PHASE_LINE;
              wait_count <= LINE_LOAD;
            end
          end

          PHASE_LINE: begin
            if (wait_count == '0) begin
              phase <= PHASE_EQUALIZE;
              equalize_offsets <= 1'b1;
              wait_count <= EQUALIZE_LOAD;
            end
          end

          PHASE_EQUALIZE: begin
            if (wait_count == '0) begin
              phase <= PHASE_COPY;
              ac_hold <= 1'b0;
            end
          end

          PHASE_COPY: begin
            if (reader_main_done) begin
              phase <= PHASE_FINAL_HOLD;
              ac_hold <= 1'b1;
              wait_count <= SNOOP_SETTLE_LOAD;
            end
          end

          PHASE_FINAL_HOLD: begin
            if (freeze) begin
              phase <= PHASE_FINAL;
            end
          end

          PHASE_FINAL: begin
            if (writer_done) begin
              phase <= PHASE_RESTORE;
              equalize_offsets <= 1'b0;
              wait_count <= RESTORE_LOAD;
            end
          end

          PHASE_RESTORE: begin
            if (wait_count == '0) begin
              phase <= PHASE_IDLE;
              halt <= 1'b0;
              ac_hold <= 1'b0;
              resync_done <= 1'b1;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // Snoops are held and none is open, so the re-copy map is final
  assign freeze = phase == PHASE_FINAL_HOLD && wait_count == '0 && snoop_open == '0 && voting_empty;

  // Dropped core reset, long enough that the core leaves reset seeing halt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_core_reset <= 1'b0;
      reset_count <= '0;
    end else if (start) begin
      dropped_core_reset <= 1'b1;
      reset_count <= RESET_LOAD;
    end else if (state_mismatch || reset_count == '0) begin
      dropped_core_reset <= 1'b0;
    end else begin
      reset_count <= reset_count - 1'b1;
    end
  end

  // Read issue
  // Both voting cores get the same beat in the same cycle, and only while both registered
  // readies are 1. A beat holds one place of the FIFO from its read until it reaches the ring.
  logic reading;

  assign reading = phase == PHASE_COPY || phase == PHASE_FINAL;
  assign read_offer = reading && reader_valid && !state_mismatch
                      && staged < BEAT_COUNT_WIDTH'(STAGE_BEATS)
                      && flight_first < FLIGHT_WIDTH'(READS_IN_FLIGHT)
                      && flight_second < FLIGHT_WIDTH'(READS_IN_FLIGHT);
  assign read_send = read_offer && first_ready && second_ready;

  // Response registers
  logic response_first_valid;
  logic response_second_valid;
  logic [DATA_WIDTH-1:0] response_first;
  logic [DATA_WIDTH-1:0] response_second;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      response_first_valid <= 1'b0;
      response_second_valid <= 1'b0;
    end else begin
      response_first_valid <= active && first_response_valid;
      response_second_valid <= active && second_response_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_response_valid) begin
      response_first <= first_response_rdata;
    end
    if (second_response_valid) begin
      response_second <= second_response_rdata;
    end
  end

  // Reads in flight, from issue until the response leaves its register
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      flight_first <= '0;
      flight_second <= '0;
    end else begin
      if (read_send && !response_first_valid) begin
        flight_first <= flight_first + 1'b1;
      end else if (!read_send && response_first_valid && flight_first != '0) begin
        flight_first <= flight_first - 1'b1;
      end
      if (read_send && !response_second_valid) begin
        flight_second <= flight_second + 1'b1;
      end else if (!read_send && response_second_valid && flight_second != '0) begin
        flight_second <= flight_second - 1'b1;
      end
    end
  end

  // Skew queue
  // A core that answers ahead of the other has its beats queued here until the other's arrive.
  // The queue holds one core's beats at a time, and never more than the reads in flight.
  logic [DATA_WIDTH-1:0] skew_data [READS_IN_FLIGHT];
  logic [SKEW_POINTER_WIDTH-1:0] skew_head;
  logic [SKEW_POINTER_WIDTH-1:0] skew_tail;
  logic [FLIGHT_WIDTH-1:0] skew_count;
  logic second_leads;
  logic skew_empty;
  logic [DATA_WIDTH-1:0] skew_oldest;
  logic skew_push;
  logic skew_pop;
  logic [DATA_WIDTH-1:0] skew_push_data;
  logic pair_valid;
  logic [DATA_WIDTH-1:0] pair_first;
  logic [DATA_WIDTH-1:0] pair_second;

  assign skew_empty = skew_count == '0;
  assign skew_oldest = skew_data[skew_head];

  always_comb begin
    if (skew_empty) begin
      pair_valid = response_first_valid && response_second_valid;
      skew_push = response_first_valid != response_second_valid;
      skew_pop = 1'b0;
    end else if (second_leads) begin
      pair_valid = response_first_valid;
      skew_push = response_second_valid;
      skew_pop = response_first_valid;
    end else begin
      pair_valid = response_second_valid;
      skew_push = response_first_valid;
      skew_pop = response_second_valid;
    end
  end

  assign pair_first = (!skew_empty && !second_leads) ? skew_oldest : response_first;
  assign pair_second = (!skew_empty && second_leads) ? skew_oldest : response_second;
  assign skew_push_data = (skew_empty ? response_first_valid : !second_leads) ? response_first : response_second;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      skew_head <= '0;
      skew_tail <= '0;
      skew_count <= '0;
      second_leads <= 1'b0;
    end else begin
      if (skew_push) begin
        skew_tail <= skew_tail + 1'b1;
      end
      if (skew_pop) begin
        skew_head <= skew_head + 1'b1;
      end
      if (skew_push && !skew_pop) begin
        skew_count <= skew_count + 1'b1;
      end else if (skew_pop && !skew_push) begin
        skew_count <= skew_count - 1'b1;
      end
      if (skew_empty && skew_push) begin
        second_leads <= !response_first_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skew_push) begin
      skew_data[skew_tail] <= skew_push_data;
    end
  end

  // Compare, in two steps: sixteen byte differences, then their OR
  localparam int COMPARE_GROUPS = DATA_WIDTH / 8;

  logic compare_valid;
  logic [COMPARE_GROUPS-1:0] difference;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= active && pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < COMPARE_GROUPS; g++) begin
      difference[g] <= pair_first[g*8 +: 8] != pair_second[g*8 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_mismatch <= 1'b0;
    end else begin
      state_mismatch <= active && !state_mismatch && compare_valid && difference != '0;
    end
  end

  // Agreed beat, registered so that the SRAM port decision starts from flops
  logic beat_valid;
  logic [DATA_WIDTH-1:0] beat;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= active && pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      beat <= pair_first;
    end
  end

  // Staging FIFO, write side
  // Beats are paired in half_beat and written as one word. A lone last beat of the final pass
  // is written with an unused upper half.
  logic half_valid;
  logic [DATA_WIDTH-1:0] half_beat;
  logic flush_half;
  logic stage_write;
  logic stage_read;
  logic [WORD_POINTER_WIDTH-1:0] write_word;
  logic [WORD_POINTER_WIDTH-1:0] read_word;
  logic [WORD_POINTER_WIDTH:0] words_held;
  logic words_any;
  logic words_single;
  logic partial_last;
  logic [1:0] read_word_beats;
  logic [2*DATA_WIDTH-1:0] stage_wdata;
  logic [2*DATA_WIDTH-1:0] stage_rdata;

  // Every read has been answered and paired once the reader is done and nothing is in flight.
  // The flag is a cycle late, which only delays the lone beat's write.
  logic drained_inputs;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      drained_inputs <= 1'b0;
    end else begin
      drained_inputs <= reader_done && flight_first == '0 && flight_second == '0 && !pair_valid;
    end
  end

  assign flush_half = half_valid && !beat_valid && drained_inputs;
  assign stage_write = (beat_valid && half_valid) || flush_half;
  assign stage_wdata = {beat, half_beat};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      half_valid <= 1'b0;
    end else if (beat_valid) begin
      half_valid <= !half_valid;
    end else if (flush_half) begin
      half_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !half_valid) begin
      half_beat <= beat;
    end
  end

  // Staging FIFO, read side
  // Reads wait for a free port cycle, and only when the ring can take the whole word by the
  // time it arrives, counting the beat that leaves the ring this cycle. The readies of the
  // state ports arrive late, so they only choose between values prepared from flops.
  logic capture_pending;
  logic [1:0] capture_beats;
  logic [1:0] ring_count;
  logic [1:0] ring_head;
  logic [1:0] ring_tail;
  logic [1:0] ring_after_tail;
  logic [DATA_WIDTH-1:0] ring [RING_BEATS];
  logic [2:0] ring_projected;

  logic read_possible;
  logic read_fits_kept;
  logic read_fits_sent;
  logic [BEAT_COUNT_WIDTH-1:0] staged_next;
  logic [1:0] captured;

  // Only the last word of a resync can hold a single beat
  assign read_word_beats = (partial_last && words_single) ? 2'd1 : 2'd2;
  assign captured = capture_pending ? capture_beats : 2'd0;
  assign ring_projected = 3'(ring_count) + 3'(captured) + 3'(read_word_beats);
  assign read_possible = active && !stage_write && words_any;
  assign read_fits_kept = ring_projected <= 3'(RING_BEATS);
  assign read_fits_sent = ring_projected <= 3'(RING_BEATS + 1);
  assign stage_read = read_possible && (read_fits_kept || (write_send && read_fits_sent));

  // A beat is staged from its read until it reaches the ring
  always_comb begin
    case ({read_send, captured})
      3'b0_01: staged_next = staged - 1'b1;
      3'b0_10: staged_next = staged - BEAT_COUNT_WIDTH'(2);
      3'b1_00: staged_next = staged + 1'b1;
      3'b1_10: staged_next = staged - 1'b1;
      default: staged_next = staged;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_word <= '0;
      read_word <= '0;
      words_held <= '0;
      words_any <= 1'b0;
      words_single <= 1'b0;
      partial_last <= 1'b0;
      staged <= '0;
      capture_pending <= 1'b0;
      capture_beats <= '0;
    end else begin
      if (stage_write) begin
        write_word <= write_word + 1'b1;
      end
      if (stage_read) begin
        read_word <= read_word + 1'b1;
      end

      // The word count and its two flags take their next values from flops alone, and the late
      // read decision only selects one.
      if (stage_write) begin
        words_held <= words_held + 1'b1;
        words_any <= 1'b1;
        words_single <= words_held == '0;
      end else if (stage_read) begin
        words_held <= words_held - 1'b1;
        words_any <= words_held != (WORD_POINTER_WIDTH+1)'(1);
        words_single <= words_held == (WORD_POINTER_WIDTH+1)'(2);
      end
      if (flush_half) begin
        partial_last <= 1'b1;
      end
      staged <= staged_next;
      capture_pending <= stage_read;
      capture_beats <= read_word_beats;
    end
  end

  for (genvar b = 0; b < STAGE_BANKS; b++) begin : g_stage
    sram_128x64 u_bank (
      .clk(clk),
      .enable(stage_write || stage_read),
      .write(stage_write),
      .addr(stage_write ? write_word : read_word),
      .wdata(stage_wdata[b*64 +: 64]),
      .rdata(stage_rdata[b*64 +: 64])
    );
  end

  // Output ring, three beats in front of the dropped core
  function automatic logic [1:0] ring_next(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 1'b1;
  endfunction

  always_comb begin
    case (ring_count)
      2'd0: ring_tail = ring_head;
      2'd1: ring_tail = ring_next(ring_head);
      default: ring_tail = ring_next(ring_next(ring_head));
    endcase
  end

  assign ring_after_tail = ring_next(ring_tail);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      ring_count <= '0;
      ring_head <= '0;
    end else begin
      ring_count <= write_send ? ring_count + captured - 1'b1 : ring_count + captured;
      if (write_send) begin
        ring_head <= ring_next(ring_head);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_pending) begin
      ring[ring_tail] <= stage_rdata[DATA_WIDTH-1:0];
      if (capture_beats == 2'd2) begin
        ring[ring_after_tail] <= stage_rdata[2*DATA_WIDTH-1:DATA_WIDTH];
      end
    end
  end

  // Write issue to the dropped core
  // The dropped core must also report halted, because its ready is undefined before it has
  // left reset and seen the halt request.
  assign write_offer = active && !state_mismatch && ring_count != '0 && writer_valid;
  assign write_send = write_offer && dropped_ready && dropped_halted;

  // Re-copy map
  // A set is marked when its tag beat is read while a snoop to it is open, or when a snoop to it
  // opens after its tag beat was read. The tracker opens at most one snoop entry a cycle.
  // We look at the snoops through a register. Seeing every snoop one cycle late keeps both rules
  // complete: a tag read in the cycle a snoop opens counts as read before it, and a snoop seen
  // open a cycle after it closed can only mark its set once more.
  logic [SNOOP_ENTRIES-1:0] open_seen;
  logic [SET_WIDTH-1:0] set_seen [SNOOP_ENTRIES];
  logic [SNOOP_ENTRIES-1:0] open_before;
  logic [SNOOP_ENTRIES-1:0] opened;
  logic [SNOOP_ENTRIES-1:0] open_on_read;
  logic [SET_WIDTH:0] tags_read;
  logic read_is_tag;
  logic [SET_WIDTH-1:0] read_set;
  logic mark_read;
  logic opened_any;
  logic [SET_WIDTH-1:0] opened_set;
  logic mark_opened;

  assign read_is_tag = read_addr >= STATE_ADDR_WIDTH'(STATE_TAG_BASE) && read_addr < STATE_ADDR_WIDTH'(STATE_DATA_BASE);
  assign read_set = {read_addr[7], read_addr[5:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_seen <= '0;
      open_before <= '0;
    end else begin
      open_seen <= snoop_open;
      open_before <= open_seen;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SNOOP_ENTRIES; k++) begin
      set_seen[k] <= snoop_set[k];
    end
  end

  for (genvar k = 0; k < SNOOP_ENTRIES; k++) begin : g_open_match
    assign open_on_read[k] = open_seen[k] && set_seen[k] == read_set;
  end

  assign mark_read = read_send && read_is_tag && open_on_read != '0;
  assign opened = open_seen & ~open_before;
  assign opened_any = opened != '0;

  always_comb begin
    opened_set = '0;
    for (int k = SNOOP_ENTRIES - 1; k >= 0; k--) begin
      if (opened[k]) begin
        opened_set = set_seen[k];
      end
    end
  end

  assign mark_opened = opened_any && {1'b0, opened_set} < tags_read;

  always_comb begin
    recopy_map_next = recopy_map;
    if (mark_read) begin
      recopy_map_next[read_set] = 1'b1;
    end
    if (mark_opened) begin
      recopy_map_next[opened_set] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      recopy_map <= '0;
      tags_read <= '0;
    end else begin
      recopy_map <= recopy_map_next;
      if (phase == PHASE_COPY && read_send && read_is_tag) begin
        tags_read <= tags_read + 1'b1;
      end
    end
  end

  // State port requests
  logic [DATA_WIDTH-1:0] ring_oldest;

  assign ring_oldest = (ring_head == 2'd0) ? ring[0] : ((ring_head == 2'd1) ? ring[1] : ring[2]);

  for (genvar i = 0; i < CORES; i++) begin : g_request
    assign state_req[i].valid = is_dropped[i] ? write_send : (read_send && (is_first[i] || is_second[i]));
    assign state_req[i].write = is_dropped[i];
    assign state_req[i].addr = is_dropped[i] ? write_addr : read_addr;
    assign state_req[i].wdata = ring_oldest;
  end

  // The pulses keep the gate open for the edge that clears them
  assign clock_request = active || resync_start || resync_done || state_mismatch;

endmodule
