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
  input  logic [ADDR_WIDTH-1:0] ac_event_addr,
  input  logic cr_issued,
  input  logic cr_with_data,
  input  logic cd_last_issued,

  input  logic [TIMEOUT_WIDTH-1:0] timeout_window,

  // status
  output logic rw_free_one,
  output logic rw_free_two,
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

endmodule
