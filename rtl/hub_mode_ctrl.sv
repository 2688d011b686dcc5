// Mode control
//
// The mode register moves between triple, dual, resync and quiesce on the flags of the voting
// cores (disagree or ready_fault), timeouts, state mismatches and the end of a resync. On a drop
// it records the dropped core, the new vote mask and lead, flushes the dropped group until the
// resync is done, and starts a resync one cycle after entering dual mode when it is enabled. It
// also forms the effective offsets, the core resets and every root clock-gate enable.
module hub_mode_ctrl
  import hub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // faults
  input  logic [CORES-1:0] disagree,
  input  logic [CORES-1:0] ready_fault,
  input  logic timeout,
  input  logic state_mismatch,

  // settings
  input  logic resync_enable,
  input  logic cores_run,
  input  logic [OFFSET_WIDTH-1:0] offset_config [CORES],

  // sequencing
  input  logic resync_done,
  input  logic quiesce_done,
  input  logic equalize_offsets,
  input  logic dropped_core_reset,

  // mode
  output mode_t mode,
  output logic [CORES-1:0] vote_mask,
  output logic [1:0] lead,
  output logic [1:0] dropped,
  output logic resync_start,
  output logic quiesce,
  output logic sys_reset_req,
  output logic sys_error,

  // core groups
  output logic [OFFSET_WIDTH-1:0] offset [CORES],
  output logic [OFFSET_WIDTH-1:0] latest_offset,
  output logic [CORES-1:0] group_flush,
  output logic [CORES-1:0] core_reset_n,

  // root clock gates
  input  logic [CORES-1:0] group_clock_request,
  input  logic inbound_wake,
  input  logic tracker_clock_request,
  input  logic state_clock_request,
  output logic [4:0] gate_enable
);

  localparam int GATE_TRACKER = 3;
  localparam int GATE_STATE = 4;

  // Flags of the voting cores
  logic [CORES-1:0] flag;
  logic one_flag;
  logic many_flags;
  logic any_fault;
  logic [1:0] flagged_core;

  assign flag = (disagree | ready_fault) & vote_mask;
  assign one_flag = (flag == 3'b001) || (flag == 3'b010) || (flag == 3'b100);
  assign many_flags = (flag == 3'b011) || (flag == 3'b101) || (flag == 3'b110) || (flag == 3'b111);
  assign any_fault = (flag != '0) || timeout || state_mismatch;
  assign flagged_core = flag[0] ? 2'd0 : (flag[1] ? 2'd1 : 2'd2);

  // Lead for each vote mask, smallest configured offset and lowest index first
  logic first_le_second;
  logic first_le_third;
  logic second_le_third;
  logic [1:0] lead_of_all;
  logic [1:0] lead_without [CORES];

  assign first_le_second = offset_config[0] <= offset_config[1];
  assign first_le_third = offset_config[0] <= offset_config[2];
  assign second_le_third = offset_config[1] <= offset_config[2];

  assign lead_of_all = (first_le_second && first_le_third) ? 2'd0 : (second_le_third ? 2'd1 : 2'd2);
  assign lead_without[0] = second_le_third ? 2'd1 : 2'd2;
  assign lead_without[1] = first_le_third ? 2'd0 : 2'd2;
  assign lead_without[2] = first_le_second ? 2'd0 : 2'd1;

  // Next mode
  mode_t mode_next;
  logic [CORES-1:0] vote_mask_next;
  logic [1:0] dropped_next;
  logic [CORES-1:0] flush_next;
  logic start_next;
  logic error_next;
  logic [CORES-1:0] flush_held;

  always_comb begin
    mode_next = mode;
    vote_mask_next = vote_mask;
    dropped_next = dropped;
    flush_next = flush_held;
    start_next = 1'b0;
    error_next = sys_error;

    case (mode)
      MODE_TRIPLE: begin
        if (timeout) begin
          error_next = 1'b1;
        end
        if (many_flags || state_mismatch) begin
          mode_next = MODE_QUIESCE;
          flush_next = '1;
        end else if (one_flag) begin
          mode_next = MODE_DUAL;
          vote_mask_next = ~flag;
          dropped_next = flagged_core;
          flush_next = flag;
        end
      end

      MODE_DUAL: begin
        if (any_fault) begin
          mode_next = MODE_QUIESCE;
          flush_next = '1;
        end else if (resync_enable) begin
          mode_next = MODE_RESYNC;
          start_next = 1'b1;
        end
      end

      MODE_RESYNC: begin
        if (any_fault) begin
          mode_next = MODE_QUIESCE;
          flush_next = '1;
        end else if (resync_done) begin
          mode_next = MODE_TRIPLE;
          vote_mask_next = '1;
          flush_next = '0;
        end
      end

      default: begin
        flush_next = '1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_TRIPLE;
      vote_mask <= '1;
      dropped <= '0;
      flush_held <= '0;
      resync_start <= 1'b0;
      quiesce <= 1'b0;
      sys_error <= 1'b0;
      sys_reset_req <= 1'b0;
    end else begin
      mode <= mode_next;
      vote_mask <= vote_mask_next;
      dropped <= dropped_next;
      flush_held <= flush_next;
      resync_start <= start_next;
      quiesce <= mode_next == MODE_QUIESCE;
      sys_error <= error_next;
      sys_reset_req <= sys_reset_req || (quiesce && quiesce_done);
    end
  end

  // Lead follows the vote mask and the configured offsets, in reset too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= lead_of_all;
    end else begin
      case (vote_mask_next)
        3'b110: lead <= lead_without[0];
        3'b101: lead <= lead_without[1];
        3'b011: lead <= lead_without[2];
        default: lead <= lead_of_all;
      endcase
    end
  end

  // The flush of the dropped group ends in the cycle resync_done is seen. A fault in the same
  // cycle turns it on again one cycle later, and the quiescing voter ignores that group anyway.
  assign group_flush = flush_held & ~{CORES{resync_done && mode == MODE_RESYNC}};

  // Core resets
  for (genvar i = 0; i < CORES; i++) begin : g_core_reset
    assign core_reset_n[i] = rst_n && cores_run && !(dropped_core_reset && dropped == 2'(i));
  end

  // Offsets
  // Configuration changes only while the cores are held in reset, so the one-cycle lag of these
  // registers behind offset_config is never seen by a running core.
  logic [OFFSET_WIDTH-1:0] pair_low;
  logic [OFFSET_WIDTH-1:0] pair_high;
  logic [OFFSET_WIDTH-1:0] pair_larger;
  logic [OFFSET_WIDTH-1:0] largest_first_two;

  assign pair_low = (dropped == 2'd0) ? offset_config[1] : offset_config[0];
  assign pair_high = (dropped == 2'd2) ? offset_config[1] : offset_config[2];
  assign largest_first_two = first_le_second ? offset_config[1] : offset_config[0];

  always_ff @(posedge clk) begin
    pair_larger <= (pair_low < pair_high) ? pair_high : pair_low;
    latest_offset <= (largest_first_two < offset_config[2]) ? offset_config[2] : largest_first_two;
  end

  for (genvar i = 0; i < CORES; i++) begin : g_offset
    assign offset[i] = (equalize_offsets && vote_mask[i]) ? pair_larger : offset_config[i];
  end

  // Root clock-gate enables
  // The state engine sleeps until resync_start, so its gate opens on that pulse too.
  for (genvar i = 0; i < CORES; i++) begin : g_group_gate
    assign gate_enable[i] = inbound_wake || group_clock_request[i] || !rst_n;
  end

  assign gate_enable[GATE_TRACKER] = tracker_clock_request || !rst_n;
  assign gate_enable[GATE_STATE] = state_clock_request || resync_start || !rst_n;

endmodule
