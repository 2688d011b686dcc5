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

endmodule
