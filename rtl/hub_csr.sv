// Settings, counters and mismatch log of the hub
//
// A request from the APB slave is decoded in its valid cycle and answered one
// cycle later, or three cycles later for a log word, which needs the SRAM.
// Events are registered at the inputs, counted, and queued in four one-entry
// slots, one for each log kind. The oldest pending slot is written into the
// log FIFO each cycle, in two sram_256x32 side by side, unless a log read
// holds the port.
module hub_csr
  import hub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // register access from the APB slave
  input  logic req_valid,
  input  logic req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic rsp_error,

  // settings
  output logic [OFFSET_WIDTH-1:0] offset_config [CORES],
  output logic resync_enable,
  output logic cores_run,
  output logic [TIMEOUT_WIDTH-1:0] timeout_window,

  // status
  input  mode_t mode,
  input  logic [CORES-1:0] vote_mask,
  input  logic [1:0] lead,
  input  logic sys_reset_req,
  input  logic sys_error,

  // events
  input  logic [OUT_CHANNELS-1:0] voted,
  input  logic [CORES-1:0] disagree,
  input  logic [2:0] disagree_channel,
  input  logic [ID_WIDTH-1:0] disagree_id,
  input  logic [CORES-1:0] ready_fault,
  input  logic timeout,
  input  logic [1:0] timeout_kind,
  input  logic [ID_WIDTH-1:0] timeout_id,
  input  logic state_mismatch,
  input  logic resync_done
);

  localparam logic [31:0] HUB_ID = 32'h544D_4831;
  localparam int FLAG_CHANNELS = 8;
  localparam int FLAG_READY = 7;
  localparam int SLOTS = 4;
  localparam int SLOT_VOTE = 0;
  localparam int SLOT_READY = 1;
  localparam int SLOT_TIMEOUT = 2;
  localparam int SLOT_STATE = 3;
  localparam logic [3:0] SLOT_KIND [SLOTS] = '{LOG_KIND_VOTE, LOG_KIND_READY, LOG_KIND_TIMEOUT, LOG_KIND_STATE};

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_OFFSET = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_RESYNCS = 12'h014;
  localparam logic [11:0] ADDR_VOTES = 12'h018;
  localparam logic [11:0] ADDR_TIMEOUTS = 12'h080;
  localparam logic [11:0] ADDR_LOGSTAT = 12'h100;
  localparam logic [11:0] ADDR_LOGLO = 12'h104;
  localparam logic [11:0] ADDR_LOGHI = 12'h108;

  // Input registers
  logic [OUT_CHANNELS-1:0] voted_q;
  logic [CORES-1:0] disagree_q;
  logic [CORES-1:0] ready_fault_q;
  logic timeout_q;
  logic state_mismatch_q;
  logic resync_done_q;
  logic [2:0] disagree_channel_q;
  logic [ID_WIDTH-1:0] disagree_id_q;
  logic [1:0] timeout_kind_q;
  logic [ID_WIDTH-1:0] timeout_id_q;
  logic [1:0] mode_q;
  logic [CORES-1:0] vote_mask_q;
  logic [1:0] lead_q;
  logic sys_reset_req_q;
  logic sys_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      voted_q <= '0;
      disagree_q <= '0;
      ready_fault_q <= '0;
      timeout_q <= 1'b0;
      state_mismatch_q <= 1'b0;
      resync_done_q <= 1'b0;
    end else begin
      voted_q <= voted;
      disagree_q <= disagree;
      ready_fault_q <= ready_fault;
      timeout_q <= timeout;
      state_mismatch_q <= state_mismatch;
      resync_done_q <= resync_done;
    end
  end

  always_ff @(posedge clk) begin
    disagree_channel_q <= disagree_channel;
    disagree_id_q <= disagree_id;
    timeout_kind_q <= timeout_kind;
    timeout_id_q <= timeout_id;
    mode_q <= mode;
    vote_mask_q <= vote_mask;
    lead_q <= lead;
    sys_reset_req_q <= sys_reset_req;
    sys_error_q <= sys_error;
  end

  // Free-running cycle count
  logic [31:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  // Event clock
  // Counters, log slots, log pointers and settings change only on an event, a
  // pending slot, a log read or a request, so they are clocked only then. A slot
  // that is not pending keeps a stale age, which is never read.
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] proposed;
  logic log_read_issue;
  logic event_enable;
  logic event_clk;

  assign event_enable = !rst_n
                        || req_valid
                        || log_read_issue
                        || |voted_q
                        || |disagree_q
                        || |ready_fault_q
                        || timeout_q
                        || resync_done_q
                        || state_mismatch_q
                        || |pending
                        || |proposed;

  clock_gate u_event_gate (
    .clk(clk),
    .enable(event_enable),
    .test_enable(test_mode),
    .gclk(event_clk)
  );

  // Resyncs and timeouts
  logic [15:0] resync_count;
  logic [15:0] timeout_count;

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      resync_count <= '0;
    end else if (resync_done_q && resync_count != '1) begin
      resync_count <= resync_count + 1'b1;
    end
  end

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      timeout_count <= '0;
    end else if (timeout_q && timeout_count != '1) begin
      timeout_count <= timeout_count + 1'b1;
    end
  end

  // Voted beats
  logic [2:0] vote_beats;
  logic [32:0] vote_sum;
  logic [31:0] vote_count;

  always_comb begin
    vote_beats = '0;
    for (int ch = 0; ch < OUT_CHANNELS; ch++) begin
      vote_beats = vote_beats + {2'b00, voted_q[ch]};
    end
  end

  assign vote_sum = {1'b0, vote_count} + {30'b0, vote_beats};

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      vote_count <= '0;
    end else if (vote_sum[32]) begin
      vote_count <= '1;
    end else begin
      vote_count <= vote_sum[31:0];
    end
  end

  // Flags per core and channel
  logic [CORES*FLAG_CHANNELS-1:0][15:0] flag_count;

  for (genvar core = 0; core < CORES; core++) begin : g_flag_core
    for (genvar ch = 0; ch < FLAG_CHANNELS; ch++) begin : g_flag_channel
      logic hit;

      if (ch == FLAG_READY) begin : g_ready
        assign hit = ready_fault_q[core];
      end else begin : g_vote
        assign hit = disagree_q[core] && disagree_channel_q == 3'(ch);
      end

      always_ff @(posedge event_clk) begin
        if (!rst_n) begin
          flag_count[core*FLAG_CHANNELS+ch] <= '0;
        end else if (hit && flag_count[core*FLAG_CHANNELS+ch] != '1) begin
          flag_count[core*FLAG_CHANNELS+ch] <= flag_count[core*FLAG_CHANNELS+ch] + 1'b1;
        end
      end
    end
  end

  // Log events, one slot per kind
  typedef struct packed {
    logic [2:0] channel;
    logic [CORES-1:0] cores;
    logic [1:0] mode;
    logic [ID_WIDTH-1:0] id;
  } slot_t;

  logic [SLOTS-1:0] arrival;
  slot_t arrival_entry [SLOTS];
  logic [2:0] timeout_channel;
  logic [CORES-1:0] ready_flag;

  // Only a voting core's ready fault is a flag, so a dropped core that keeps
  // failing does not fill the log
  assign ready_flag = ready_fault_q & vote_mask_q;

  always_comb begin
    case (timeout_kind_q)
      2'd0: timeout_channel = 3'(CH_AR);
      2'd1: timeout_channel = 3'(CH_AW);
      default: timeout_channel = 3'(CH_CR);
    endcase
  end

  assign arrival[SLOT_VOTE] = |disagree_q;
  assign arrival[SLOT_READY] = |ready_flag;
  assign arrival[SLOT_TIMEOUT] = timeout_q;
  assign arrival[SLOT_STATE] = state_mismatch_q;

  assign arrival_entry[SLOT_VOTE] = '{disagree_channel_q, disagree_q, mode_q, disagree_id_q};
  assign arrival_entry[SLOT_READY] = '{3'(FLAG_READY), ready_flag, mode_q, '0};
  assign arrival_entry[SLOT_TIMEOUT] = '{timeout_channel, '0, mode_q, timeout_id_q};
  assign arrival_entry[SLOT_STATE] = '{3'd0, '0, mode_q, '0};

  // Slots
  logic [2:0] age [SLOTS];
  slot_t slot [SLOTS];
  logic [SLOTS-1:0] consumed;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] choice;
  logic [SLOTS-1:0] load;
  logic [SLOTS-1:0] collide;

  // The slot to write is chosen a cycle ahead, to keep the comparisons off the
  // path into the SRAM. A log read in the write cycle postpones the write.
  assign consumed = log_read_issue ? '0 : proposed;
  assign candidate = pending & ~consumed;

  // Oldest first, the lower kind first among equals, so no slot waits for more
  // than the other three, one log read and the cycle of choice
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      choice[k] = candidate[k];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != k && candidate[j]) begin
          if (age[j] > age[k] || (age[j] == age[k] && j < k)) begin
            choice[k] = 1'b0;
          end
        end
      end
    end
  end

  assign load = arrival & (~pending | consumed);
  assign collide = arrival & pending & ~consumed;

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      pending <= '0;
      proposed <= '0;
    end else begin
      pending <= load | candidate;
      proposed <= choice;
    end
  end

  always_ff @(posedge event_clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (load[k]) begin
        age[k] <= '0;
        slot[k] <= arrival_entry[k];
      end else begin
        age[k] <= age[k] + 1'b1;
      end
    end
  end

  // Entry of the slot written
  slot_t chosen;
  logic [3:0] chosen_kind;
  logic [2:0] chosen_age;
  logic [31:0] chosen_cycle;
  log_entry_t entry;

  always_comb begin
    chosen = '0;
    chosen_kind = '0;
    chosen_age = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (proposed[k]) begin
        chosen = chosen | slot[k];
        chosen_kind = chosen_kind | SLOT_KIND[k];
        chosen_age = chosen_age | age[k];
      end
    end
  end

  // An event presented in cycle n is in its slot with age 0 in cycle n+2
  assign chosen_cycle = cycle_count - 32'(chosen_age) - 32'd2;

  assign entry.cycle = chosen_cycle;
  assign entry.channel = chosen.channel;
  assign entry.cores = chosen.cores;
  assign entry.mode = chosen.mode;
  assign entry.id = chosen.id;
  assign entry.kind = chosen_kind;
  assign entry.reserved = '0;

  // Log FIFO
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] log_count;
  logic log_full;
  logic log_empty;
  logic take;
  logic log_write;
  logic log_drop;
  logic log_read_high;
  logic log_read_done;
  logic log_pop;
  logic [15:0] drop_count;
  logic [2:0] drop_events;
  logic [16:0] drop_sum;

  assign log_full = log_count[8];
  assign log_empty = log_count == '0;
  assign take = |consumed;
  assign log_write = take && !log_full;
  assign log_drop = take && log_full;
  assign log_pop = log_read_issue && log_read_high;

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      log_count <= '0;
    end else begin
      if (log_write) begin
        write_pointer <= write_pointer + 1'b1;
        log_count <= log_count + 1'b1;
      end
      if (log_pop) begin
        read_pointer <= read_pointer + 1'b1;
        log_count <= log_count - 1'b1;
      end
    end
  end

  always_comb begin
    drop_events = {2'b00, log_drop};
    for (int k = 0; k < SLOTS; k++) begin
      drop_events = drop_events + {2'b00, collide[k]};
    end
  end

  assign drop_sum = {1'b0, drop_count} + {14'b0, drop_events};

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_sum[16]) begin
      drop_count <= '1;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

  // Log memories, low word and high word
  logic [31:0] log_low;
  logic [31:0] log_high;
  logic [7:0] log_address;

  assign log_address = log_write ? write_pointer : read_pointer;

  sram_256x32 u_log_low (
    .clk(clk),
    .enable(log_write || (log_read_issue && !log_read_high)),
    .write(log_write),
    .addr(log_address),
    .wdata(entry[31:0]),
    .rdata(log_low)
  );

  sram_256x32 u_log_high (
    .clk(clk),
    .enable(log_write || log_pop),
    .write(log_write),
    .addr(log_address),
    .wdata(entry[63:32]),
    .rdata(log_high)
  );

  // Request decode
  logic [1:0] flag_row;
  logic flag_hit;
  logic [4:0] flag_index;
  logic offset_too_large;
  logic known;
  logic writable;
  logic refused;
  logic log_read_start;
  logic [31:0] read_data;

  logic [15:0] flag_value;

  assign flag_row = req_addr[6:5];
  assign flag_hit = req_addr[11:7] == '0 && flag_row != 2'd0 && req_addr[1:0] == 2'b00;
  assign flag_index = {flag_row - 2'd1, req_addr[4:2]};

  always_comb begin
    flag_value = '0;
    for (int i = 0; i < CORES * FLAG_CHANNELS; i++) begin
      if (flag_index == 5'(i)) begin
        flag_value = flag_count[i];
      end
    end
  end

  always_comb begin
    offset_too_large = 1'b0;
    for (int core = 0; core < CORES; core++) begin
      if (req_wdata[8*core +: OFFSET_WIDTH] > 6'(MAX_OFFSET)) begin
        offset_too_large = 1'b1;
      end
    end
  end

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    read_data = '0;
    case (req_addr)
      ADDR_ID: begin
        read_data = HUB_ID;
      end
      ADDR_CTRL: begin
        writable = 1'b1;
        read_data = {30'b0, resync_enable, cores_run};
      end
      ADDR_OFFSET: begin
        writable = !cores_run && !offset_too_large;
        read_data = {10'b0, offset_config[2], 2'b0, offset_config[1], 2'b0, offset_config[0]};
      end
      ADDR_TIMEOUT: begin
        writable = 1'b1;
        read_data = {16'b0, timeout_window};
      end
      ADDR_STATUS: begin
        read_data = {18'b0, sys_error_q, sys_reset_req_q, 2'b0, lead_q, 1'b0, vote_mask_q, 2'b0, mode_q};
      end
      ADDR_RESYNCS: begin
        read_data = {16'b0, resync_count};
      end
      ADDR_VOTES: begin
        read_data = vote_count;
      end
      ADDR_TIMEOUTS: begin
        read_data = {16'b0, timeout_count};
      end
      ADDR_LOGSTAT: begin
        read_data = {drop_count, 7'b0, log_count};
      end
      ADDR_LOGLO, ADDR_LOGHI: begin
        read_data = '0;
      end
      default: begin
        known = flag_hit;
        read_data = {16'b0, flag_value};
      end
    endcase
  end

  assign refused = !known || (req_write && !writable);
  assign log_read_start = !req_write && !log_empty && (req_addr == ADDR_LOGLO || req_addr == ADDR_LOGHI);

  // Settings
  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      cores_run <= 1'b0;
      resync_enable <= 1'b1;
      offset_config[0] <= 6'd0;
      offset_config[1] <= 6'd16;
      offset_config[2] <= 6'd32;
      timeout_window <= 16'd4096;
    end else if (req_valid && req_write && !refused) begin
      if (req_addr == ADDR_CTRL) begin
        cores_run <= req_wdata[0];
        resync_enable <= req_wdata[1];
      end
      if (req_addr == ADDR_OFFSET) begin
        for (int core = 0; core < CORES; core++) begin
          offset_config[core] <= req_wdata[8*core +: OFFSET_WIDTH];
        end
      end
      if (req_addr == ADDR_TIMEOUT) begin
        timeout_window <= req_wdata[TIMEOUT_WIDTH-1:0];
      end
    end
  end

  // Log read, one cycle for the port and one for the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_read_issue <= 1'b0;
      log_read_done <= 1'b0;
    end else begin
      log_read_issue <= req_valid && log_read_start;
      log_read_done <= log_read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && log_read_start) begin
      log_read_high <= req_addr == ADDR_LOGHI;
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= (req_valid && !log_read_start) || log_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (log_read_done) begin
      rsp_rdata <= log_read_high ? log_high : log_low;
      rsp_error <= 1'b0;
    end else if (req_valid) begin
      rsp_rdata <= refused || req_write ? '0 : read_data;
      rsp_error <= refused;
    end
  end

endmodule
