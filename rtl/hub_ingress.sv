module hub_ingress
  import hub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // interconnect, inbound channels
  input  logic m_rvalid,
  input  r_t m_r,
  output logic m_rready,
  input  logic m_bvalid,
  input  b_t m_b,
  output logic m_bready,
  input  logic m_acvalid,
  input  ac_t m_ac,
  output logic m_acready,
  input  logic [IRQ_WIDTH-1:0] sys_irq,

  // bundle to the delay lines
  output bundle_t bundle,
  output logic bundle_event,
  output logic wake,

  // credits
  input  logic [GRANTED_CHANNELS-1:0] slot_beat [CORES],
  input  logic [CORES-1:0] vote_mask,
  input  logic [GRANTED_CHANNELS-1:0] credit_return,
  input  logic [OFFSET_WIDTH-1:0] latest_offset,

  // control
  input  logic halt,
  input  logic ac_hold,
  input  logic quiesce,
  input  logic snoop_full,
  input  logic rw_full,

  // events
  output logic r_last_event,
  output logic [ID_WIDTH-1:0] r_last_id,
  output logic b_event,
  output logic [ID_WIDTH-1:0] b_id,
  output logic ac_event,
  output logic [ADDR_WIDTH-1:0] ac_event_addr,
  output logic rack_owed_inc,
  output logic wack_owed_inc
);

endmodule
