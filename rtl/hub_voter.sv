// Vote and egress
//
// The three released copies are registered here, voted bitwise in one cycle, and loaded into the
// m_ output registers or, while the interconnect holds a channel, into that channel's skid.
// AR and AW reserve a tracker entry on their way into the output register. W beats are issued
// only for AWs already issued and CD beats only for CRs that promised data, so that in quiesce
// the voter can drop the cores' copies and close every open burst by itself.
module hub_voter
  import hub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // released copies and stall
  input  release_t released [CORES],
  output logic [GRANTED_CHANNELS-1:0] stall,

  // mode
  input  logic [CORES-1:0] vote_mask,
  // The vote follows vote_mask and quiesce alone.
  // verilator lint_off UNUSEDSIGNAL
  input  mode_t mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic quiesce,
  output logic quiesce_done,

  // results
  output logic [CORES-1:0] disagree,
  output logic [2:0] disagree_channel,
  output logic [ID_WIDTH-1:0] disagree_id,
  output logic [GRANTED_CHANNELS-1:0] credit_return,
  output logic [OUT_CHANNELS-1:0] voted,
  output logic egress_idle,
  output logic acks_settled,
  input  logic rack_owed_inc,
  input  logic wack_owed_inc,

  // tracker
  output logic ar_alloc,
  output logic [ID_WIDTH-1:0] ar_alloc_id,
  output logic aw_alloc,
  output logic [ID_WIDTH-1:0] aw_alloc_id,
  input  logic rw_free_one,
  input  logic rw_free_two,
  input  logic rw_free_three,
  input  logic rw_free_four,
  input  logic [$clog2(SNOOP_ENTRIES+1)-1:0] snoops_awaiting_cr,
  input  logic snoops_arriving,
  output logic cr_issued,
  output logic cr_with_data,
  output logic cd_last_issued,

  // interconnect, outbound channels
  output logic m_awvalid,
  output aw_t m_aw,
  input  logic m_awready,
  output logic m_arvalid,
  output ar_t m_ar,
  input  logic m_arready,
  output logic m_wvalid,
  output w_t m_w,
  input  logic m_wready,
  output logic m_crvalid,
  output cr_t m_cr,
  input  logic m_crready,
  output logic m_cdvalid,
  output cd_t m_cd,
  input  logic m_cdready,
  output logic m_rack,
  output logic m_wack
);

  localparam int AW_WIDTH = $bits(aw_t);
  localparam int AR_WIDTH = $bits(ar_t);
  localparam int W_WIDTH = $bits(w_t);
  localparam int CR_WIDTH = $bits(cr_t);
  localparam int CD_WIDTH = $bits(cd_t);
  localparam int BURST_POINTER_WIDTH = $clog2(TRACKER_ENTRIES);
  localparam int BURST_COUNT_WIDTH = $clog2(TRACKER_ENTRIES + 1);
  localparam int CD_OWED_WIDTH = $clog2(4 * SNOOP_ENTRIES + 1);
  localparam int ACK_OWED_WIDTH = 8;
  localparam logic [4:0] CR_ERROR = 5'b00010;

  // Transport registers
  logic [OUT_CHANNELS-1:0] copy_valid [CORES];
  logic [AW_WIDTH-1:0] copy_aw [CORES];
  logic [AR_WIDTH-1:0] copy_ar [CORES];
  logic [W_WIDTH-1:0] copy_w [CORES];
  logic [CR_WIDTH-1:0] copy_cr [CORES];
  logic [CD_WIDTH-1:0] copy_cd [CORES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < CORES; i++) begin
      if (!rst_n)
        copy_valid[i] <= '0;
      else
        copy_valid[i] <= released[i].valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CORES; i++) begin
      if (released[i].valid[CH_AW])
        copy_aw[i] <= released[i].aw;
      if (released[i].valid[CH_AR])
        copy_ar[i] <= released[i].ar;
      if (released[i].valid[CH_W])
        copy_w[i] <= released[i].w;
      if (released[i].valid[CH_CR])
        copy_cr[i] <= released[i].cr;
      if (released[i].valid[CH_CD])
        copy_cd[i] <= released[i].cd;
    end
  end

  // Vote
  logic triple;
  logic [CORES-1:0] channel_valid [OUT_CHANNELS];
  logic [OUT_CHANNELS-1:0] beat_maybe;
  logic [OUT_CHANNELS-1:0] issue;
  logic [CORES-1:0] flag [OUT_CHANNELS];
  aw_t aw_beat;
  ar_t ar_beat;
  logic [W_WIDTH-1:0] w_beat;
  logic [CR_WIDTH-1:0] cr_beat;
  logic [CD_WIDTH-1:0] cd_beat;

  // A core flagged in triple mode leaves the vote at once. The mode control drops it a cycle
  // later, and without this the next beat of a core that has slipped would flag it again.
  logic [CORES-1:0] just_dropped;
  logic [CORES-1:0] voting;
  logic single_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      just_dropped <= '0;
    end else if (!(&vote_mask)) begin
      just_dropped <= '0;
    end else if (triple && single_flag && !quiesce) begin
      just_dropped <= any_flag;
    end
  end

  assign voting = vote_mask & ~just_dropped;
  assign triple = &voting;

  for (genvar c = 0; c < OUT_CHANNELS; c++) begin : g_channel
    for (genvar i = 0; i < CORES; i++) begin : g_core
      assign channel_valid[c][i] = copy_valid[i][c];
    end
    assign beat_maybe[c] = |(channel_valid[c] & voting);
  end

  hub_vote_lane #(.WIDTH(AW_WIDTH)) u_aw_lane (
    .triple(triple),
    .vote_mask(voting),
    .copy_valid(channel_valid[CH_AW]),
    .copy_data(copy_aw),
    .beat_valid(issue[CH_AW]),
    .beat_data(aw_beat),
    .flag(flag[CH_AW])
  );

  hub_vote_lane #(.WIDTH(AR_WIDTH)) u_ar_lane (
    .triple(triple),
    .vote_mask(voting),
    .copy_valid(channel_valid[CH_AR]),
    .copy_data(copy_ar),
    .beat_valid(issue[CH_AR]),
    .beat_data(ar_beat),
    .flag(flag[CH_AR])
  );

  hub_vote_lane #(.WIDTH(W_WIDTH)) u_w_lane (
    .triple(triple),
    .vote_mask(voting),
    .copy_valid(channel_valid[CH_W]),
    .copy_data(copy_w),
    .beat_valid(issue[CH_W]),
    .beat_data(w_beat),
    .flag(flag[CH_W])
  );

  hub_vote_lane #(.WIDTH(CR_WIDTH)) u_cr_lane (
    .triple(triple),
    .vote_mask(voting),
    .copy_valid(channel_valid[CH_CR]),
    .copy_data(copy_cr),
    .beat_valid(issue[CH_CR]),
    .beat_data(cr_beat),
    .flag(flag[CH_CR])
  );

  hub_vote_lane #(.WIDTH(CD_WIDTH)) u_cd_lane (
    .triple(triple),
    .vote_mask(voting),
    .copy_valid(channel_valid[CH_CD]),
    .copy_data(copy_cd),
    .beat_valid(issue[CH_CD]),
    .beat_data(cd_beat),
    .flag(flag[CH_CD])
  );

  // Acknowledgements carry no payload
  for (genvar c = CH_RACK; c <= CH_WACK; c++) begin : g_ack_vote
    logic majority;
    logic pair_any;
    logic pair_both;

    assign majority = (channel_valid[c][0] & channel_valid[c][1]) | (channel_valid[c][0] & channel_valid[c][2]) | (channel_valid[c][1] & channel_valid[c][2]);
    assign pair_any = |(channel_valid[c] & voting);
    assign pair_both = &(channel_valid[c] | ~voting);
    assign issue[c] = triple ? majority : pair_both;
    assign flag[c] = triple ? channel_valid[c] ^ {CORES{majority}} : voting & {CORES{pair_any & ~pair_both}};
  end

  // Disagreement report
  logic [OUT_CHANNELS-1:0] channel_flagged;
  logic [CORES-1:0] any_flag;
  logic [2:0] first_channel;
  logic [ID_WIDTH-1:0] aw_report_id;
  logic [ID_WIDTH-1:0] ar_report_id;
  logic [ID_WIDTH-1:0] first_id;
  logic [1:0] first_voter;
  logic [1:0] second_voter;
  logic [ID_WIDTH-1:0] aw_first_id;
  logic [ID_WIDTH-1:0] aw_second_id;
  logic [ID_WIDTH-1:0] ar_first_id;
  logic [ID_WIDTH-1:0] ar_second_id;

  assign single_flag = any_flag == 3'b001 || any_flag == 3'b010 || any_flag == 3'b100;

  always_comb begin
    any_flag = '0;
    for (int c = 0; c < OUT_CHANNELS; c++) begin
      channel_flagged[c] = |flag[c];
      any_flag = any_flag | flag[c];
    end
  end

  always_comb begin
    first_channel = '0;
    for (int c = OUT_CHANNELS - 1; c >= 0; c--) begin
      if (channel_flagged[c])
        first_channel = 3'(c);
    end
  end

  // In dual mode the ID comes from a voting copy that holds a beat, the lower core first.
  assign first_voter = voting[0] ? 2'd0 : 2'd1;
  assign second_voter = voting[2] ? 2'd2 : 2'd1;
  // The ID is the top field of AW and AR.
  assign aw_first_id = copy_aw[first_voter][AW_WIDTH-1 -: ID_WIDTH];
  assign aw_second_id = copy_aw[second_voter][AW_WIDTH-1 -: ID_WIDTH];
  assign ar_first_id = copy_ar[first_voter][AR_WIDTH-1 -: ID_WIDTH];
  assign ar_second_id = copy_ar[second_voter][AR_WIDTH-1 -: ID_WIDTH];

  always_comb begin
    if (triple)
      aw_report_id = aw_beat.id;
    else if (channel_valid[CH_AW][first_voter])
      aw_report_id = aw_first_id;
    else
      aw_report_id = aw_second_id;
  end

  always_comb begin
    if (triple)
      ar_report_id = ar_beat.id;
    else if (channel_valid[CH_AR][first_voter])
      ar_report_id = ar_first_id;
    else
      ar_report_id = ar_second_id;
  end

  always_comb begin
    if (channel_flagged[CH_AW])
      first_id = aw_report_id;
    else if (channel_flagged[CH_AR])
      first_id = ar_report_id;
    else
      first_id = '0;
  end

  // The report shows in the cycle after the vote, with the voted beat in its output register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disagree <= '0;
      disagree_channel <= '0;
      disagree_id <= '0;
      credit_return <= '0;
    end else begin
      disagree <= quiesce ? '0 : any_flag;
      disagree_channel <= quiesce ? '0 : first_channel;
      disagree_id <= quiesce ? '0 : first_id;
      credit_return <= issue[GRANTED_CHANNELS-1:0];
    end
  end

  // Issue stop
  // A vote that flags two cores always quiesces, but quiesce arrives two cycles after it. In
  // the cycle between, the next beat of a channel whose vote failed would take the place of
  // the dropped beat, so the skids stop issue and start filling from that cycle.
  logic many_flagged;
  logic stop_issue;

  always_ff @(posedge clk) begin
    if (!rst_n)
      many_flagged <= 1'b0;
    else
      many_flagged <= |any_flag & ~single_flag;
  end

  assign stop_issue = quiesce | many_flagged;

  // Tracker reservation
  // The flags count alloc pulses up to the previous cycle, so the pulses of this cycle are
  // taken off them. When only one entry is left the turn decides. A channel that may have a beat
  // keeps its turn even if the vote drops the beat or its output register is busy, which keeps
  // the vote and the other channel's ready out of this decision.
  logic avail_two;
  logic avail_one;
  logic read_turn;
  logic ar_maybe;
  logic aw_maybe;
  logic ar_permit;
  logic aw_permit;
  logic ar_holding;
  logic aw_holding;
  logic ar_take;
  logic aw_take;

  assign avail_two = rw_free_four | (rw_free_three & ~(ar_alloc & aw_alloc)) | (rw_free_two & ~ar_alloc & ~aw_alloc);
  assign avail_one = rw_free_three | (rw_free_two & ~(ar_alloc & aw_alloc)) | (rw_free_one & ~ar_alloc & ~aw_alloc);
  assign ar_maybe = ar_holding | beat_maybe[CH_AR];
  assign aw_maybe = aw_holding | beat_maybe[CH_AW];
  assign ar_permit = ~quiesce & (avail_two | (avail_one & (read_turn | ~aw_maybe)));
  assign aw_permit = ~quiesce & (avail_two | (avail_one & (~read_turn | ~ar_maybe)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= 1'b1;
      ar_alloc <= 1'b0;
      aw_alloc <= 1'b0;
    end else begin
      ar_alloc <= ar_take;
      aw_alloc <= aw_take;
      if (aw_take & ~ar_take)
        read_turn <= 1'b1;
      else if (ar_take & ~aw_take)
        read_turn <= 1'b0;
    end
  end

  assign ar_alloc_id = m_ar.id;
  assign aw_alloc_id = m_aw.id;

  // Egress
  logic w_holding;
  logic cr_holding;
  logic cd_holding;
  logic w_take;
  logic cr_take;
  logic cd_take;
  logic w_open;
  logic w_head_last;
  logic cd_owed_any;
  logic cd_fill_last;
  logic cr_answer;
  w_t w_fill;
  cd_t cd_fill;
  // Of what the skids report, only the AW length and the CR data bit of a loaded beat are used.
  // verilator lint_off UNUSEDSIGNAL
  aw_t aw_take_data;
  cr_t cr_take_data;
  logic [AR_WIDTH-1:0] ar_take_data;
  logic [W_WIDTH-1:0] w_take_data;
  logic [CD_WIDTH-1:0] cd_take_data;
  logic ar_out_free;
  logic aw_out_free;
  logic w_out_free;
  logic cr_out_free;
  logic cd_out_free;
  // verilator lint_on UNUSEDSIGNAL

  hub_skid #(.WIDTH(AW_WIDTH)) u_aw_skid (
    .clk(clk),
    .rst_n(rst_n),
    .beat_maybe(beat_maybe[CH_AW]),
    .beat_valid(issue[CH_AW]),
    .beat_data(aw_beat),
    .permit(aw_permit),
    .holding(aw_holding),
    .out_free(aw_out_free),
    .take(aw_take),
    .take_data(aw_take_data),
    .stall(stall[CH_AW]),
    .drop(stop_issue),
    .fill_valid(1'b0),
    .fill_data('0),
    .m_valid(m_awvalid),
    .m_data(m_aw),
    .m_ready(m_awready)
  );

  hub_skid #(.WIDTH(AR_WIDTH)) u_ar_skid (
    .clk(clk),
    .rst_n(rst_n),
    .beat_maybe(beat_maybe[CH_AR]),
    .beat_valid(issue[CH_AR]),
    .beat_data(ar_beat),
    .permit(ar_permit),
    .holding(ar_holding),
    .out_free(ar_out_free),
    .take(ar_take),
    .take_data(ar_take_data),
    .stall(stall[CH_AR]),
    .drop(stop_issue),
    .fill_valid(1'b0),
    .fill_data('0),
    .m_valid(m_arvalid),
    .m_data(m_ar),
    .m_ready(m_arready)
  );

  assign w_fill.data = '0;
  assign w_fill.strb = '0;
  assign w_fill.last = w_head_last;

  hub_skid #(.WIDTH(W_WIDTH)) u_w_skid (
    .clk(clk),
    .rst_n(rst_n),
    .beat_maybe(beat_maybe[CH_W]),
    .beat_valid(issue[CH_W]),
    .beat_data(w_beat),
    .permit(w_open),
    .holding(w_holding),
    .out_free(w_out_free),
    .take(w_take),
    .take_data(w_take_data),
    .stall(stall[CH_W]),
    .drop(stop_issue),
    .fill_valid(w_open),
    .fill_data(w_fill),
    .m_valid(m_wvalid),
    .m_data(m_w),
    .m_ready(m_wready)
  );

  hub_skid #(.WIDTH(CR_WIDTH)) u_cr_skid (
    .clk(clk),
    .rst_n(rst_n),
    .beat_maybe(beat_maybe[CH_CR]),
    .beat_valid(issue[CH_CR]),
    .beat_data(cr_beat),
    .permit(1'b1),
    .holding(cr_holding),
    .out_free(cr_out_free),
    .take(cr_take),
    .take_data(cr_take_data),
    .stall(stall[CH_CR]),
    .drop(stop_issue),
    .fill_valid(cr_answer),
    .fill_data(CR_ERROR),
    .m_valid(m_crvalid),
    .m_data(m_cr),
    .m_ready(m_crready)
  );

  assign cd_fill.data = '0;
  assign cd_fill.last = cd_fill_last;

  hub_skid #(.WIDTH(CD_WIDTH)) u_cd_skid (
    .clk(clk),
    .rst_n(rst_n),
    .beat_maybe(beat_maybe[CH_CD]),
    .beat_valid(issue[CH_CD]),
    .beat_data(cd_beat),
    .permit(cd_owed_any),
    .holding(cd_holding),
    .out_free(cd_out_free),
    .take(cd_take),
    .take_data(cd_take_data),
    .stall(stall[CH_CD]),
    .drop(stop_issue),
    .fill_valid(cd_owed_any),
    .fill_data(cd_fill),
    .m_valid(m_cdvalid),
    .m_data(m_cd),
    .m_ready(m_cdready)
  );

  // Open W bursts
  // Each issued AW leaves its length here until the last W beat of its burst is loaded.
  logic [7:0] burst_length [TRACKER_ENTRIES];
  logic [BURST_POINTER_WIDTH-1:0] burst_write;
  logic [BURST_POINTER_WIDTH-1:0] burst_read;
  logic [BURST_COUNT_WIDTH-1:0] burst_count;
  logic [7:0] burst_beat;
  logic [7:0] head_length;
  logic burst_push;
  logic burst_pop;

  // The m_ readies come last, so the counts are prepared and the handshakes only pick one.
  logic [BURST_COUNT_WIDTH-1:0] burst_count_up;
  logic [BURST_COUNT_WIDTH-1:0] burst_count_down;

  assign burst_count_up = burst_count + 1'b1;
  assign burst_count_down = burst_count - 1'b1;
  assign burst_push = aw_take;
  assign burst_pop = w_take & w_head_last;
  assign w_open = burst_count != '0;
  assign w_head_last = burst_beat == head_length;

  // Head of the length list, 0 at unused pointer values
  always_comb begin
    head_length = '0;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      head_length = head_length | (burst_length[k] & {8{burst_read == BURST_POINTER_WIDTH'(k)}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_write <= '0;
      burst_read <= '0;
      burst_count <= '0;
      burst_beat <= '0;
    end else begin
      if (burst_push)
        burst_write <= burst_write == BURST_POINTER_WIDTH'(TRACKER_ENTRIES - 1) ? '0 : burst_write + 1'b1;
      if (burst_pop)
        burst_read <= burst_read == BURST_POINTER_WIDTH'(TRACKER_ENTRIES - 1) ? '0 : burst_read + 1'b1;
      case ({burst_push, burst_pop})
        2'b10: burst_count <= burst_count_up;
        2'b01: burst_count <= burst_count_down;
        default: burst_count <= burst_count;
      endcase
      if (w_take)
        burst_beat <= w_head_last ? '0 : burst_beat + 1'b1;
    end
  end

  // The free slot takes the length of every candidate AW, so its enable stays off the vote result.
  always_ff @(posedge clk) begin
    if (burst_count != BURST_COUNT_WIDTH'(TRACKER_ENTRIES) & (aw_holding | beat_maybe[CH_AW]))
      burst_length[burst_write] <= aw_take_data.len;
  end

  // Snoop data owed
  // A CR with DataTransfer owes one line of four CD beats.
  logic [CD_OWED_WIDTH-1:0] cd_owed;

  assign cd_owed_any = cd_owed != '0;
  assign cd_fill_last = cd_owed[1:0] == 2'b01;

  logic cd_promised;

  assign cd_promised = cr_take & cr_take_data.resp[0];

  logic [CD_OWED_WIDTH-1:0] cd_owed_line;
  logic [CD_OWED_WIDTH-1:0] cd_owed_line_less_one;
  logic [CD_OWED_WIDTH-1:0] cd_owed_less_one;

  assign cd_owed_line = cd_owed + CD_OWED_WIDTH'(4);
  assign cd_owed_line_less_one = cd_owed + CD_OWED_WIDTH'(3);
  assign cd_owed_less_one = cd_owed - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cd_owed <= '0;
    else
      case ({cd_promised, cd_take})
        2'b10: cd_owed <= cd_owed_line;
        2'b11: cd_owed <= cd_owed_line_less_one;
        2'b01: cd_owed <= cd_owed_less_one;
        default: cd_owed <= cd_owed;
      endcase
  end

  // Snoop answers in quiesce
  // The tracker counts a CR only after our issue pulse, so a new answer waits until the last
  // handshake has had three cycles to reach snoops_awaiting_cr.
  logic [1:0] cr_settle;

  assign cr_answer = snoops_awaiting_cr != '0 & cr_settle == '0 & ~m_crvalid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cr_settle <= '0;
    else if (m_crvalid & m_crready)
      cr_settle <= 2'd3;
    else if (cr_settle != '0)
      cr_settle <= cr_settle - 1'b1;
  end

  // Acknowledgements owed
  logic [ACK_OWED_WIDTH-1:0] rack_owed;
  logic [ACK_OWED_WIDTH-1:0] wack_owed;
  logic rack_fire;
  logic wack_fire;

  assign rack_fire = quiesce ? rack_owed != '0 : issue[CH_RACK];
  assign wack_fire = quiesce ? wack_owed != '0 : issue[CH_WACK];
  assign acks_settled = rack_owed == '0 & wack_owed == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rack_owed <= '0;
      wack_owed <= '0;
      m_rack <= 1'b0;
      m_wack <= 1'b0;
    end else begin
      if (rack_owed_inc & ~rack_fire)
        rack_owed <= rack_owed + 1'b1;
      else if (rack_fire & ~rack_owed_inc)
        rack_owed <= rack_owed - 1'b1;
      if (wack_owed_inc & ~wack_fire)
        wack_owed <= wack_owed + 1'b1;
      else if (wack_fire & ~wack_owed_inc)
        wack_owed <= wack_owed - 1'b1;
      m_rack <= rack_fire;
      m_wack <= wack_fire;
    end
  end

  // Issue pulses, one cycle after the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      voted <= '0;
      cr_issued <= 1'b0;
      cr_with_data <= 1'b0;
      cd_last_issued <= 1'b0;
    end else begin
      voted[CH_AW] <= m_awvalid & m_awready;
      voted[CH_AR] <= m_arvalid & m_arready;
      voted[CH_W] <= m_wvalid & m_wready;
      voted[CH_CR] <= m_crvalid & m_crready;
      voted[CH_CD] <= m_cdvalid & m_cdready;
      voted[CH_RACK] <= m_rack;
      voted[CH_WACK] <= m_wack;
      cr_issued <= m_crvalid & m_crready;
      cr_with_data <= m_crvalid & m_crready & m_cr.resp[0];
      cd_last_issued <= m_cdvalid & m_cdready & m_cd.last;
    end
  end

  // Idle and quiesce status
  assign egress_idle = ~m_awvalid & ~m_arvalid & ~m_wvalid & ~aw_holding & ~ar_holding & ~w_holding & ~w_open & ~beat_maybe[CH_AW] & ~beat_maybe[CH_AR] & ~beat_maybe[CH_W];

  // In quiesce the ingress holds m_acready at 0, so once no snoop is arriving none will, and
  // snoops_awaiting_cr counts every snoop still to be answered.
  always_ff @(posedge clk) begin
    if (!rst_n)
      quiesce_done <= 1'b0;
    else
      quiesce_done <= quiesce & ~m_awvalid & ~m_arvalid & ~m_wvalid & ~m_crvalid & ~m_cdvalid & ~aw_holding & ~ar_holding & ~w_holding & ~cr_holding & ~cd_holding & ~w_open & ~cd_owed_any & ~snoops_arriving & snoops_awaiting_cr == '0 & cr_settle == '0 & acks_settled & ~rack_owed_inc & ~wack_owed_inc & ~m_rack & ~m_wack;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(burst_push & ~burst_pop & burst_count == BURST_COUNT_WIDTH'(TRACKER_ENTRIES)));
      assert (!(cd_promised & cd_owed > CD_OWED_WIDTH'(4 * SNOOP_ENTRIES - 4)));
      assert (!(rack_fire & ~rack_owed_inc & rack_owed == '0));
      assert (!(wack_fire & ~wack_owed_inc & wack_owed == '0));
      assert (!(rack_owed_inc & ~rack_fire & &rack_owed));
      assert (!(wack_owed_inc & ~wack_fire & &wack_owed));
    end
  end

endmodule
