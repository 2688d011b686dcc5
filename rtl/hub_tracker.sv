// Read and write transaction table, snoop pool and timeouts
//
// Read and write entries are taken at the voted AR and AW issue and released when the
// last R beat or the B enters the inbound bundle, matched by kind and ID to the oldest
// open entry of that ID. Snoops have a pool of their own, held in arrival order from
// acceptance until the CR without data or the last CD beat. A shared prescaler ticks
// every eighth of the timeout window, and an entry that has seen nine ticks is timed
// out once, and then held until its own response, CR or last CD beat frees it.
module hub_tracker
  import hub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // allocation at the voted issue
  input  logic ar_alloc,
  input  logic [ID_WIDTH-1:0] ar_alloc_id,
  input  logic aw_alloc,
  input  logic [ID_WIDTH-1:0] aw_alloc_id,

  // completion from the inbound side
  input  logic r_last_event,
  input  logic [ID_WIDTH-1:0] r_last_id,
  input  logic b_event,
  input  logic [ID_WIDTH-1:0] b_id,

  // snoops
  input  logic ac_event,
  // Only the set bits of the snoop address are kept
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ADDR_WIDTH-1:0] ac_event_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic cr_issued,
  input  logic cr_with_data,
  input  logic cd_last_issued,

  input  logic [TIMEOUT_WIDTH-1:0] timeout_window,

  // status
  output logic rw_free_one,
  output logic rw_free_two,
  output logic rw_free_three,
  output logic rw_free_four,
  output logic rw_full,
  output logic rw_empty,
  output logic snoop_full,
  output logic snoop_empty,
  output logic [$clog2(SNOOP_ENTRIES+1)-1:0] snoops_awaiting_cr,
  output logic [SNOOP_ENTRIES-1:0] snoop_open,
  output logic [SET_WIDTH-1:0] snoop_set [SNOOP_ENTRIES],
  output logic timeout,
  output logic [1:0] timeout_kind,
  output logic [ID_WIDTH-1:0] timeout_id,
  output logic clock_request
);

  localparam int RW_ENTRIES = TRACKER_ENTRIES;
  localparam int ALL_ENTRIES = RW_ENTRIES + SNOOP_ENTRIES;
  localparam int SNOOP_COUNT_WIDTH = $clog2(SNOOP_ENTRIES + 1);
  localparam int PRESCALE_WIDTH = TIMEOUT_WIDTH - 3;
  localparam int AGE_WIDTH = 4;
  localparam logic [AGE_WIDTH-1:0] AGE_EXPIRED = AGE_WIDTH'(9);
  localparam logic [AGE_WIDTH-1:0] AGE_TIMED_OUT = AGE_WIDTH'(10);
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_SNOOP = 2'd2;

  // The ingress registers m_acready from snoop_full, and a snoop it accepts reaches this
  // pool three cycles later. snoop_full is therefore raised while fewer than the three
  // snoops that can still be in flight, plus the one being accepted, would fit.
  localparam int SNOOP_IN_FLIGHT = 3;
  localparam int SNOOP_FULL_LEVEL = SNOOP_ENTRIES - SNOOP_IN_FLIGHT;

  // Lowest set bit, with a log-depth prefix OR
  function automatic logic [ALL_ENTRIES-1:0] lowest_one(logic [ALL_ENTRIES-1:0] bits);
    logic [ALL_ENTRIES-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < ALL_ENTRIES; shift *= 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  // Highest set bit
  function automatic logic [ALL_ENTRIES-1:0] highest_one(logic [ALL_ENTRIES-1:0] bits);
    logic [ALL_ENTRIES-1:0] above;
    above = bits >> 1;
    for (int shift = 1; shift < ALL_ENTRIES; shift *= 2) begin
      above = above | (above >> shift);
    end
    return bits & ~above;
  endfunction

  // At least two bits set, as a tree
  function automatic logic at_least_two(logic [ALL_ENTRIES-1:0] bits);
    logic [2*ALL_ENTRIES-1:0] one;
    logic [2*ALL_ENTRIES-1:0] two;
    one = {{ALL_ENTRIES{1'b0}}, bits};
    two = '0;
    for (int width = ALL_ENTRIES; width > 1; width = (width + 1) / 2) begin
      for (int k = 0; k < (width + 1) / 2; k++) begin
        two[k] = two[2*k] || two[2*k+1] || (one[2*k] && one[2*k+1]);
        one[k] = one[2*k] || one[2*k+1];
      end
      for (int k = (width + 1) / 2; k < width; k++) begin
        one[k] = 1'b0;
        two[k] = 1'b0;
      end
    end
    return two[0];
  endfunction

  // Number of set bits up to 7, as a tree
  function automatic logic [2:0] count_to_seven(logic [RW_ENTRIES-1:0] bits);
    logic [2:0] sum [2*RW_ENTRIES];
    logic [3:0] pair;
    for (int k = 0; k < 2 * RW_ENTRIES; k++) begin
      sum[k] = k < RW_ENTRIES ? 3'(bits[k]) : 3'd0;
    end
    for (int width = RW_ENTRIES; width > 1; width = (width + 1) / 2) begin
      for (int k = 0; k < (width + 1) / 2; k++) begin
        pair = 4'(sum[2*k]) + 4'(sum[2*k+1]);
        sum[k] = pair > 4'd7 ? 3'd7 : pair[2:0];
      end
      for (int k = (width + 1) / 2; k < width; k++) begin
        sum[k] = 3'd0;
      end
    end
    return sum[0];
  endfunction

  function automatic logic [SNOOP_COUNT_WIDTH-1:0] snoop_count(logic [SNOOP_ENTRIES-1:0] bits);
    logic [SNOOP_COUNT_WIDTH-1:0] sum;
    sum = '0;
    for (int i = 0; i < SNOOP_ENTRIES; i++) begin
      sum = sum + SNOOP_COUNT_WIDTH'(bits[i]);
    end
    return sum;
  endfunction

  // Timeout prescaler. A tick comes every eighth of the window, rounded up, so nine
  // ticks always span more than the window. A count above the reload value is left from
  // a longer window, and it is cut to the new one at once.
  logic [PRESCALE_WIDTH-1:0] prescale;
  logic [PRESCALE_WIDTH-1:0] eighth;
  logic [PRESCALE_WIDTH-1:0] prescale_reload;
  logic tick;

  assign eighth = timeout_window[TIMEOUT_WIDTH-1:3];
  assign prescale_reload = (timeout_window[2:0] != '0 || eighth == '0) ? eighth : eighth - 1'b1;
  assign tick = prescale == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
    end else if (tick || prescale > prescale_reload) begin
      prescale <= prescale_reload;
    end else begin
      prescale <= prescale - 1'b1;
    end
  end

  // Read and write entries
  logic [RW_ENTRIES-1:0] rw_valid;
  logic [RW_ENTRIES-1:0] rw_write;
  logic [ID_WIDTH-1:0] rw_id [RW_ENTRIES];
  logic [AGE_WIDTH-1:0] rw_age [RW_ENTRIES];

  logic [RW_ENTRIES-1:0] ar_slot;
  logic [RW_ENTRIES-1:0] aw_slot;
  logic [RW_ENTRIES-1:0] ar_take;
  logic [RW_ENTRIES-1:0] aw_take;
  logic [RW_ENTRIES-1:0] rw_take;
  logic [RW_ENTRIES-1:0] read_match;
  logic [RW_ENTRIES-1:0] write_match;
  logic [RW_ENTRIES-1:0] rw_candidates [2];
  logic [RW_ENTRIES-1:0] rw_oldest [2];
  logic [RW_ENTRIES-1:0] rw_done;
  logic [RW_ENTRIES-1:0] rw_expired;
  logic [RW_ENTRIES-1:0] rw_timed_out;
  logic [RW_ENTRIES-1:0] rw_valid_next;

  // Snoop entries
  logic [SNOOP_ENTRIES-1:0] snoop_valid;
  logic [SNOOP_ENTRIES-1:0] snoop_wait_cr;
  logic [AGE_WIDTH-1:0] snoop_age [SNOOP_ENTRIES];

  logic [SNOOP_ENTRIES-1:0] snoop_slot;
  logic [SNOOP_ENTRIES-1:0] snoop_take;
  logic [SNOOP_ENTRIES-1:0] snoop_candidates [2];
  logic [SNOOP_ENTRIES-1:0] snoop_oldest [2];
  logic [SNOOP_ENTRIES-1:0] snoop_to_cd;
  logic [SNOOP_ENTRIES-1:0] snoop_done;
  logic [SNOOP_ENTRIES-1:0] snoop_expired;
  logic [SNOOP_ENTRIES-1:0] snoop_timed_out;
  logic [SNOOP_ENTRIES-1:0] snoop_valid_next;
  logic [SNOOP_ENTRIES-1:0] snoop_wait_cr_next;

  // Free slots for the next allocations, AR from the bottom and AW from the top
  logic [ALL_ENTRIES-1:0] rw_idle;
  logic [ALL_ENTRIES-1:0] snoop_idle;

  assign rw_idle = {{SNOOP_ENTRIES{1'b0}}, ~rw_valid};
  assign snoop_idle = {{RW_ENTRIES{1'b0}}, ~snoop_valid};
  assign ar_slot = RW_ENTRIES'(lowest_one(rw_idle));
  assign aw_slot = RW_ENTRIES'(highest_one(rw_idle));
  assign snoop_slot = SNOOP_ENTRIES'(lowest_one(snoop_idle));

  assign ar_take = ar_alloc ? ar_slot : '0;
  assign aw_take = aw_alloc ? aw_slot & ~ar_take : '0;
  assign rw_take = ar_take | aw_take;
  assign snoop_take = ac_event ? snoop_slot : '0;

  // Completion matches
  for (genvar i = 0; i < RW_ENTRIES; i++) begin : g_rw_match
    assign read_match[i] = rw_valid[i] && !rw_write[i] && rw_id[i] == r_last_id;
    assign write_match[i] = rw_valid[i] && rw_write[i] && rw_id[i] == b_id;
  end

  assign rw_candidates[0] = read_match;
  assign rw_candidates[1] = write_match;

  hub_age_order #(
    .ENTRIES(RW_ENTRIES),
    .SELECTS(2)
  ) u_rw_order (
    .clk(clk),
    .allocate(rw_take),
    .candidates(rw_candidates),
    .oldest(rw_oldest)
  );

  assign rw_done = (r_last_event ? rw_oldest[0] : '0) | (b_event ? rw_oldest[1] : '0);

  // Snoop responses. CR and CD are issued on separate channels, so the last CD beat of a
  // snoop can leave before its CR. Such a CD is counted in cd_ahead and settles the next
  // CR with data, which then releases its entry at once.
  logic cd_waiting;
  logic cr_data;
  logic cd_early;
  logic cd_settled;
  logic cr_closes;
  logic [SNOOP_COUNT_WIDTH-1:0] cd_ahead;

  assign snoop_candidates[0] = snoop_valid & snoop_wait_cr;
  assign snoop_candidates[1] = snoop_valid & ~snoop_wait_cr;

  hub_age_order #(
    .ENTRIES(SNOOP_ENTRIES),
    .SELECTS(2)
  ) u_snoop_order (
    .clk(clk),
    .allocate(snoop_take),
    .candidates(snoop_candidates),
    .oldest(snoop_oldest)
  );

  assign cd_waiting = |snoop_candidates[1];
  assign cr_data = cr_issued && cr_with_data;
  assign cd_early = cd_last_issued && !cd_waiting;
  assign cd_settled = cr_data && (cd_ahead != '0 || cd_early);
  assign cr_closes = cr_issued && (!cr_with_data || cd_settled);

  assign snoop_to_cd = (cr_issued && !cr_closes) ? snoop_oldest[0] : '0;
  assign snoop_done = (cr_closes ? snoop_oldest[0] : '0)
                    | ((cd_last_issued && cd_waiting) ? snoop_oldest[1] : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cd_ahead <= '0;
    end else if (cd_early && !cd_settled) begin
      cd_ahead <= cd_ahead + 1'b1;
    end else if (cd_settled && !cd_early) begin
      cd_ahead <= cd_ahead - 1'b1;
    end
  end

  // Timeouts, one a cycle, read and write entries first
  logic [ALL_ENTRIES-1:0] expired_pick;
  logic timeout_next;
  logic [1:0] timeout_kind_next;
  logic [ID_WIDTH-1:0] timeout_id_next;

  for (genvar i = 0; i < RW_ENTRIES; i++) begin : g_rw_expired
    assign rw_expired[i] = rw_valid[i] && rw_age[i] == AGE_EXPIRED;
  end

  for (genvar i = 0; i < SNOOP_ENTRIES; i++) begin : g_snoop_expired
    assign snoop_expired[i] = snoop_valid[i] && snoop_age[i] == AGE_EXPIRED;
  end

  assign expired_pick = lowest_one({snoop_expired, rw_expired});
  assign rw_timed_out = expired_pick[RW_ENTRIES-1:0];
  assign snoop_timed_out = expired_pick[ALL_ENTRIES-1:RW_ENTRIES];
  assign timeout_next = |expired_pick;

  always_comb begin
    timeout_id_next = '0;
    for (int i = 0; i < RW_ENTRIES; i++) begin
      timeout_id_next = timeout_id_next | (rw_timed_out[i] ? rw_id[i] : '0);
    end
  end

  always_comb begin
    if (|snoop_timed_out) begin
      timeout_kind_next = KIND_SNOOP;
    end else if (|(rw_timed_out & rw_write)) begin
      timeout_kind_next = KIND_WRITE;
    end else begin
      timeout_kind_next = KIND_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout <= 1'b0;
    end else begin
      timeout <= timeout_next;
    end
  end

  always_ff @(posedge clk) begin
    if (timeout_next) begin
      timeout_kind <= timeout_kind_next;
      timeout_id <= timeout_id_next;
    end
  end

  // Entry state. A timed-out entry stays valid, because AXI and ACE still owe its
  // response, and the late response must free this entry and no newer one.
  assign rw_valid_next = (rw_valid & ~rw_done) | rw_take;
  assign snoop_valid_next = (snoop_valid & ~snoop_done) | snoop_take;
  assign snoop_wait_cr_next = (snoop_wait_cr & ~snoop_to_cd) | snoop_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rw_valid <= '0;
      snoop_valid <= '0;
    end else begin
      rw_valid <= rw_valid_next;
      snoop_valid <= snoop_valid_next;
    end
  end

  for (genvar i = 0; i < RW_ENTRIES; i++) begin : g_rw_entry
    always_ff @(posedge clk) begin
      if (rw_take[i]) begin
        rw_write[i] <= !ar_take[i];
        rw_id[i] <= ar_take[i] ? ar_alloc_id : aw_alloc_id;
      end
    end

    always_ff @(posedge clk) begin
      if (rw_take[i]) begin
        rw_age[i] <= '0;
      end else if (rw_timed_out[i]) begin
        rw_age[i] <= AGE_TIMED_OUT;
      end else if (tick && rw_valid[i] && rw_age[i] < AGE_EXPIRED) begin
        rw_age[i] <= rw_age[i] + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < SNOOP_ENTRIES; i++) begin : g_snoop_entry
    always_ff @(posedge clk) begin
      snoop_wait_cr[i] <= snoop_wait_cr_next[i];
      if (snoop_take[i]) begin
        snoop_set[i] <= ac_event_addr[LINE_OFFSET_WIDTH+SET_WIDTH-1:LINE_OFFSET_WIDTH];
      end
    end

    always_ff @(posedge clk) begin
      if (snoop_take[i]) begin
        snoop_age[i] <= '0;
      end else if (snoop_timed_out[i]) begin
        snoop_age[i] <= AGE_TIMED_OUT;
      end else if (tick && snoop_valid[i] && snoop_age[i] < AGE_EXPIRED) begin
        snoop_age[i] <= snoop_age[i] + 1'b1;
      end
    end
  end

  assign snoop_open = snoop_valid;

  // Status, registered from the next state
  logic [SNOOP_COUNT_WIDTH-1:0] snoop_used_next;

  assign snoop_used_next = snoop_count(snoop_valid_next);

  // Three and four free entries, for AR and AW in one cycle. The count starts from the
  // registered table less this cycle's allocations, and the R and B releases of this cycle are
  // added at the end from the ID matches, ahead of the age order.
  logic [2:0] free_now;
  logic [2:0] alloc_count;
  logic [4:1] free_after_alloc;
  logic read_released;
  logic write_released;

  assign free_now = count_to_seven(~rw_valid);
  assign alloc_count = {2'b00, ar_alloc} + {2'b00, aw_alloc};

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      free_after_alloc[k] = 4'(free_now) >= 4'(k) + 4'(alloc_count);
    end
  end

  assign read_released = r_last_event & |read_match;
  assign write_released = b_event & |write_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rw_free_one <= 1'b1;
      rw_free_two <= 1'b1;
      rw_free_three <= 1'b1;
      rw_free_four <= 1'b1;
      rw_empty <= 1'b1;
      snoop_full <= 1'b0;
      snoop_empty <= 1'b1;
      snoops_awaiting_cr <= '0;
    end else begin
      rw_free_one <= !(&rw_valid_next);
      rw_free_two <= at_least_two({{SNOOP_ENTRIES{1'b0}}, ~rw_valid_next});
      rw_free_three <= free_after_alloc[3] | (free_after_alloc[2] & (read_released | write_released))
                     | (free_after_alloc[1] & read_released & write_released);
      rw_free_four <= free_after_alloc[4] | (free_after_alloc[3] & (read_released | write_released))
                    | (free_after_alloc[2] & read_released & write_released);
      rw_empty <= !(|rw_valid_next);
      snoop_full <= snoop_used_next >= SNOOP_COUNT_WIDTH'(SNOOP_FULL_LEVEL);
      snoop_empty <= !(|snoop_valid_next);
      snoops_awaiting_cr <= snoop_count(snoop_valid_next & snoop_wait_cr_next);
    end
  end

  assign rw_full = !rw_free_one;

  // Keep the clock while any entry is open, for every event and to clear the timeout
  // pulse
  assign clock_request = !rst_n
                      || !rw_empty
                      || !snoop_empty
                      || timeout
                      || ar_alloc
                      || aw_alloc
                      || r_last_event
                      || b_event
                      || ac_event
                      || cr_issued
                      || cd_last_issued;

  // Checks
  rw_alloc_not_full : assert property (@(posedge clk) disable iff (!rst_n)
    (ar_alloc || aw_alloc) |-> rw_free_one);

  rw_alloc_two_free : assert property (@(posedge clk) disable iff (!rst_n)
    (ar_alloc && aw_alloc) |-> rw_free_two);

  snoop_alloc_not_full : assert property (@(posedge clk) disable iff (!rst_n)
    ac_event |-> !(&snoop_valid));

  read_free_matches : assert property (@(posedge clk) disable iff (!rst_n)
    r_last_event |-> |read_match);

  write_free_matches : assert property (@(posedge clk) disable iff (!rst_n)
    b_event |-> |write_match);

  cr_free_matches : assert property (@(posedge clk) disable iff (!rst_n)
    cr_issued |-> |snoop_candidates[0]);

  cd_free_matches : assert property (@(posedge clk) disable iff (!rst_n)
    cd_early |-> cd_ahead < snoops_awaiting_cr);

endmodule
