module hub_state_engine
  import hub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // start and conditions
  input  logic resync_start,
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

endmodule
