module hub_csr
  import hub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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

endmodule
