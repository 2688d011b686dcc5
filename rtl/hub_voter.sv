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
  input  mode_t mode,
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
  input  logic [$clog2(SNOOP_ENTRIES+1)-1:0] snoops_awaiting_cr,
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

endmodule
