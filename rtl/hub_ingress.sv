// Inbound port registers, bundle register and outbound credits
//
// R, B, AC and sys_irq are taken into port registers at the m_ pins and pass one cycle
// later into the bundle register, which every core group writes into its delay line.
// Each granted channel has a counter of outstanding grants. It rises for every bundle
// that carries the grant and falls for every voted beat and for every empty slot, which
// is found by reading the grant back from a history shift register at the latest
// offset. A grant goes into the next bundle only while fewer than FIFO_DEPTH are
// outstanding after this cycle's changes.
module hub_ingress
  import hub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // interconnect, inbound channels
  input  logic m_rvalid,
  input  r_t m_r,
  output logic m_rready,
  input  logic m_bvalid,
  input  b_t m_b,
  output logic m_bready,
  input  logic m_acvalid,
  input  ac_t m_ac,
  output logic m_acready,
  input  logic [IRQ_WIDTH-1:0] sys_irq,

  // bundle to the delay lines
  output bundle_t bundle,
  output logic bundle_event,
  output logic wake,

  // credits
  input  logic [GRANTED_CHANNELS-1:0] slot_beat [CORES],
  input  logic [CORES-1:0] vote_mask,
  input  logic [GRANTED_CHANNELS-1:0] credit_return,
  input  logic [OFFSET_WIDTH-1:0] latest_offset,

  // control
  input  logic halt,
  input  logic ac_hold,
  input  logic quiesce,
  input  logic snoop_full,
  input  logic rw_full,
  input  logic rw_empty,
  output logic snoops_arriving,

  // events
  output logic r_last_event,
  output logic [ID_WIDTH-1:0] r_last_id,
  output logic b_event,
  output logic [ID_WIDTH-1:0] b_id,
  output logic ac_event,
  output logic [ADDR_WIDTH-1:0] ac_event_addr,
  output logic rack_owed_inc,
  output logic wack_owed_inc
);

  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam int SLOT_LOOP = LINE_LATENCY + SLOT_DELAY;

  // History entry k holds the grant of the bundle k + 1 cycles old. The tap register
  // is loaded one cycle ahead, so offset o reads entry SLOT_LOOP - 2 + o.
  localparam int HISTORY_DEPTH = SLOT_LOOP + MAX_OFFSET - 1;
  localparam int TAP_BASE = SLOT_LOOP - 2;

  // Port registers
  logic inbound_ready;
  logic ac_ready;
  logic r_taken;
  logic b_taken;
  logic ac_taken;
  r_t r_port;
  b_t b_port;
  ac_t ac_port;
  logic [IRQ_WIDTH-1:0] irq_port;

  // m_acready is registered and reads a snoop_full that lags the accepted snoops. The
  // tracker raises snoop_full early enough to leave room for them. In quiesce snoops are
  // still taken while a read or write is open, because the interconnect may hold its
  // response until this cluster has answered a snoop. Once the table is empty m_acready
  // stays 0, so the hub can answer the snoops it holds and close the m_ port at any snoop
  // rate. A snoop taken at the pins reaches snoops_awaiting_cr three cycles later, and
  // snoops_arriving covers those three cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inbound_ready <= 1'b0;
      ac_ready <= 1'b0;
      snoops_arriving <= 1'b0;
      r_taken <= 1'b0;
      b_taken <= 1'b0;
      ac_taken <= 1'b0;
      irq_port <= '0;
    end else begin
      inbound_ready <= 1'b1;
      ac_ready <= !snoop_full && !ac_hold && !(quiesce && rw_empty);
      snoops_arriving <= (!snoop_full && !ac_hold && !(quiesce && rw_empty)) || ac_ready || ac_taken;
      r_taken <= m_rvalid && inbound_ready;
      b_taken <= m_bvalid && inbound_ready;
      ac_taken <= m_acvalid && ac_ready;
      irq_port <= sys_irq;
    end
  end

  always_ff @(posedge clk) begin
    if (m_rvalid && inbound_ready) begin
      r_port <= m_r;
    end
    if (m_bvalid && inbound_ready) begin
      b_port <= m_b;
    end
    if (m_acvalid && ac_ready) begin
      ac_port <= m_ac;
    end
  end

  assign m_rready = inbound_ready;
  assign m_bready = inbound_ready;
  assign m_acready = ac_ready;

  // Credits and grants
  logic [GRANTED_CHANNELS-1:0] grant_next;
  logic [GRANTED_CHANNELS-1:0] grant_history [HISTORY_DEPTH];
  logic [GRANTED_CHANNELS-1:0] history_tap;
  logic [GRANTED_CHANNELS-1:0] slot_granted;
  logic [GRANTED_CHANNELS-1:0] slot_empty;
  logic [GRANTED_CHANNELS-1:0] slot_returned;
  logic [COUNT_WIDTH-1:0] outstanding [GRANTED_CHANNELS];
  logic [COUNT_WIDTH-1:0] outstanding_next [GRANTED_CHANNELS];

  // The tap follows offset_in_use rather than latest_offset. When latest_offset
  // changes, grants stop and offset_in_use moves only once every grant in the history
  // has been looked up at the old tap, so no grant is returned twice or never.
  localparam int DRAIN_LAST = HISTORY_DEPTH;
  localparam int DRAIN_WIDTH = $clog2(DRAIN_LAST + 1);

  logic [OFFSET_WIDTH-1:0] offset_in_use;
  logic [DRAIN_WIDTH-1:0] drain_count;
  logic offset_settled;

  assign offset_settled = offset_in_use == latest_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_in_use <= OFFSET_WIDTH'(MAX_OFFSET);
      drain_count <= '0;
    end else if (offset_settled) begin
      drain_count <= '0;
    end else if (drain_count == DRAIN_WIDTH'(DRAIN_LAST)) begin
      offset_in_use <= latest_offset;
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 1'b1;
    end
  end

  // Grant history and tap. An offset above MAX_OFFSET selects nothing, so no slot is
  // returned empty and the counters can only stop the grants.
  always_comb begin
    history_tap = '0;
    for (int o = 0; o <= MAX_OFFSET; o++) begin
      history_tap = history_tap | ((offset_in_use == OFFSET_WIDTH'(o)) ? grant_history[TAP_BASE + o] : '0);
    end
  end

  // History clock
  // history_fill counts the leading entries known to equal entry 0. Once it covers
  // the whole history, a shift with an unchanged grant changes nothing, so the
  // history is clocked only while a grant change is still moving through it.
  localparam int FILL_WIDTH = $clog2(HISTORY_DEPTH + 1);

  logic [FILL_WIDTH-1:0] history_fill;
  logic history_full;
  logic grant_changed;
  logic history_enable;
  logic history_clk;

  assign history_full = history_fill == FILL_WIDTH'(HISTORY_DEPTH);
  assign grant_changed = bundle.grant != grant_history[0];
  assign history_enable = !rst_n || grant_changed || !history_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_fill <= '0;
    end else if (grant_changed) begin
      history_fill <= FILL_WIDTH'(1);
    end else if (!history_full) begin
      history_fill <= history_fill + 1'b1;
    end
  end

  clock_gate u_history_gate (
    .clk(clk),
    .enable(history_enable),
    .test_enable(test_mode),
    .gclk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < HISTORY_DEPTH; k++) begin
        grant_history[k] <= '0;
      end
    end else begin
      grant_history[0] <= bundle.grant;
      for (int k = 1; k < HISTORY_DEPTH; k++) begin
        grant_history[k] <= grant_history[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_granted <= '0;
    end else begin
      slot_granted <= history_tap;
    end
  end

  // Empty slot: at least two voting cores show no beat, which is the majority in triple
  // mode and both cores in dual mode
  for (genvar ch = 0; ch < GRANTED_CHANNELS; ch++) begin : g_channel
    logic [CORES-1:0] no_beat;
    logic [COUNT_WIDTH:0] granted_total;
    logic may_grant;

    for (genvar i = 0; i < CORES; i++) begin : g_core
      assign no_beat[i] = vote_mask[i] && !slot_beat[i][ch];
    end

    assign slot_empty[ch] = (no_beat[0] && no_beat[1]) || (no_beat[0] && no_beat[2]) || (no_beat[1] && no_beat[2]);
    assign slot_returned[ch] = slot_granted[ch] && slot_empty[ch];

    // The sum and its limits are ready early, and the late returns only select
    assign granted_total = {1'b0, outstanding[ch]} + (COUNT_WIDTH+1)'(bundle.grant[ch]);

    always_comb begin
      case ({credit_return[ch], slot_returned[ch]})
        2'b00: begin
          outstanding_next[ch] = COUNT_WIDTH'(granted_total);
          may_grant = granted_total < (COUNT_WIDTH+1)'(FIFO_DEPTH);
        end
        2'b11: begin
          outstanding_next[ch] = COUNT_WIDTH'(granted_total - 2'd2);
          may_grant = granted_total < (COUNT_WIDTH+1)'(FIFO_DEPTH + 2);
        end
        default: begin
          outstanding_next[ch] = COUNT_WIDTH'(granted_total - 1'b1);
          may_grant = granted_total < (COUNT_WIDTH+1)'(FIFO_DEPTH + 1);
        end
      endcase
    end

    if (ch == CH_AR || ch == CH_AW) begin : g_table
      assign grant_next[ch] = may_grant && offset_settled && !rw_full;
    end else begin : g_plain
      assign grant_next[ch] = may_grant && offset_settled;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[ch] <= '0;
      end else begin
        outstanding[ch] <= outstanding_next[ch];
      end
    end

    credit_within_depth : assert property (@(posedge clk) disable iff (!rst_n)
      granted_total <= (COUNT_WIDTH+1)'(FIFO_DEPTH));

    credit_no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
      (COUNT_WIDTH+1)'(credit_return[ch]) + (COUNT_WIDTH+1)'(slot_returned[ch]) <= granted_total);
  end

  // Bundle register and events
  logic r_in_bundle;
  logic b_in_bundle;
  logic ac_in_bundle;
  logic event_next;

  assign r_in_bundle = r_taken && !quiesce;
  assign b_in_bundle = b_taken && !quiesce;
  assign ac_in_bundle = ac_taken && !quiesce;

  assign event_next = r_in_bundle
                   || b_in_bundle
                   || ac_in_bundle
                   || irq_port != bundle.irq
                   || grant_next != bundle.grant
                   || halt != bundle.halt;

  always_ff @(posedge clk) begin
    if (r_taken) begin
      bundle.r <= r_port;
    end
    if (b_taken) begin
      bundle.b <= b_port;
    end
    if (ac_taken) begin
      bundle.ac <= ac_port;
    end

    if (!rst_n) begin
      bundle.r_valid <= 1'b0;
      bundle.b_valid <= 1'b0;
      bundle.ac_valid <= 1'b0;
      bundle.irq <= '0;
      bundle.grant <= '0;
      bundle.halt <= 1'b0;
      bundle_event <= 1'b0;
      r_last_event <= 1'b0;
      b_event <= 1'b0;
      ac_event <= 1'b0;
    end else begin
      bundle.r_valid <= r_in_bundle;
      bundle.b_valid <= b_in_bundle;
      bundle.ac_valid <= ac_in_bundle;
      bundle.irq <= irq_port;
      bundle.grant <= grant_next;
      bundle.halt <= halt;
      bundle_event <= event_next;
      r_last_event <= r_taken && r_port.last;
      b_event <= b_taken;
      ac_event <= ac_taken;
    end
  end

  assign wake = bundle_event;
  assign r_last_id = bundle.r.id;
  assign b_id = bundle.b.id;
  assign ac_event_addr = bundle.ac.addr;
  assign rack_owed_inc = r_last_event;
  assign wack_owed_inc = b_event;

endmodule
