module hub_core_group
  import hub_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic clk,
  input  logic gclk,
  input  logic rst_n,

  // core port
  input  core_out_t core_out,
  output core_in_t core_in,

  // inbound bundle and offsets
  input  bundle_t bundle,
  input  logic bundle_event,
  input  logic [OFFSET_WIDTH-1:0] offset,
  input  logic [OFFSET_WIDTH-1:0] latest_offset,
  input  logic flush,
  input  logic core_reset_n,

  // state port, engine side
  input  state_req_t state_req,
  output logic state_req_ready,
  output logic state_rsp_valid,
  output logic [DATA_WIDTH-1:0] state_rsp_rdata,
  output logic halted,

  // outbound, voter side
  output release_t released,
  input  logic [GRANTED_CHANNELS-1:0] stall,
  output logic [GRANTED_CHANNELS-1:0] slot_beat,

  // status
  output logic ready_fault,
  output logic clock_request,
  output logic empty
);

endmodule
