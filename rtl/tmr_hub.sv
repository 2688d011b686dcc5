// TMR voter and resynchronization hub, top level
//
// Three cores run one program at staggered offsets behind this block. Their
// requests are held in per-core skew buffers until all three copies of a beat
// are present, voted bitwise, and issued once on the m_ port. Everything that
// comes back is replayed to each core at its own offset through a delay line.
module tmr_hub
  import hub_pkg::*;
(
  // clocks, resets and test
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  // Read only by the scan flops that replace the plain ones after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // core A
  input  logic a_awvalid,
  output logic a_awready,
  input  logic [5:0] a_awid,
  input  logic [39:0] a_awaddr,
  input  logic [7:0] a_awlen,
  input  logic [2:0] a_awsize,
  input  logic [1:0] a_awburst,
  input  logic a_awlock,
  input  logic [3:0] a_awcache,
  input  logic [2:0] a_awprot,
  input  logic [3:0] a_awqos,
  input  logic [3:0] a_awregion,
  input  logic [2:0] a_awsnoop,
  input  logic [1:0] a_awdomain,
  input  logic [1:0] a_awbar,
  input  logic a_awunique,
  input  logic a_arvalid,
  output logic a_arready,
  input  logic [5:0] a_arid,
  input  logic [39:0] a_araddr,
  input  logic [7:0] a_arlen,
  input  logic [2:0] a_arsize,
  input  logic [1:0] a_arburst,
  input  logic a_arlock,
  input  logic [3:0] a_arcache,
  input  logic [2:0] a_arprot,
  input  logic [3:0] a_arqos,
  input  logic [3:0] a_arregion,
  input  logic [3:0] a_arsnoop,
  input  logic [1:0] a_ardomain,
  input  logic [1:0] a_arbar,
  input  logic a_wvalid,
  output logic a_wready,
  input  logic [127:0] a_wdata,
  input  logic [15:0] a_wstrb,
  input  logic a_wlast,
  output logic a_rvalid,
  input  logic a_rready,
  output logic [5:0] a_rid,
  output logic [127:0] a_rdata,
  output logic [3:0] a_rresp,
  output logic a_rlast,
  output logic a_bvalid,
  input  logic a_bready,
  output logic [5:0] a_bid,
  output logic [1:0] a_bresp,
  output logic a_acvalid,
  input  logic a_acready,
  output logic [39:0] a_acaddr,
  output logic [3:0] a_acsnoop,
  output logic [2:0] a_acprot,
  input  logic a_crvalid,
  output logic a_crready,
  input  logic [4:0] a_crresp,
  input  logic a_cdvalid,
  output logic a_cdready,
  input  logic [127:0] a_cddata,
  input  logic a_cdlast,
  input  logic a_rack,
  input  logic a_wack,
  output logic a_st_req_valid,
  input  logic a_st_req_ready,
  output logic a_st_req_write,
  output logic [11:0] a_st_req_addr,
  output logic [127:0] a_st_req_wdata,
  input  logic a_st_rsp_valid,
  input  logic [127:0] a_st_rsp_rdata,
  output logic a_halt_req,
  input  logic a_halted,
  output logic a_core_rst_n,
  output logic [7:0] a_irq,

  // core B
  input  logic b_awvalid,
  output logic b_awready,
  input  logic [5:0] b_awid,
  input  logic [39:0] b_awaddr,
  input  logic [7:0] b_awlen,
  input  logic [2:0] b_awsize,
  input  logic [1:0] b_awburst,
  input  logic b_awlock,
  input  logic [3:0] b_awcache,
  input  logic [2:0] b_awprot,
  input  logic [3:0] b_awqos,
  input  logic [3:0] b_awregion,
  input  logic [2:0] b_awsnoop,
  input  logic [1:0] b_awdomain,
  input  logic [1:0] b_awbar,
  input  logic b_awunique,
  input  logic b_arvalid,
  output logic b_arready,
  input  logic [5:0] b_arid,
  input  logic [39:0] b_araddr,
  input  logic [7:0] b_arlen,
  input  logic [2:0] b_arsize,
  input  logic [1:0] b_arburst,
  input  logic b_arlock,
  input  logic [3:0] b_arcache,
  input  logic [2:0] b_arprot,
  input  logic [3:0] b_arqos,
  input  logic [3:0] b_arregion,
  input  logic [3:0] b_arsnoop,
  input  logic [1:0] b_ardomain,
  input  logic [1:0] b_arbar,
  input  logic b_wvalid,
  output logic b_wready,
  input  logic [127:0] b_wdata,
  input  logic [15:0] b_wstrb,
  input  logic b_wlast,
  output logic b_rvalid,
  input  logic b_rready,
  output logic [5:0] b_rid,
  output logic [127:0] b_rdata,
  output logic [3:0] b_rresp,
  output logic b_rlast,
  output logic b_bvalid,
  input  logic b_bready,
  output logic [5:0] b_bid,
  output logic [1:0] b_bresp,
  output logic b_acvalid,
  input  logic b_acready,
  output logic [39:0] b_acaddr,
  output logic [3:0] b_acsnoop,
  output logic [2:0] b_acprot,
  input  logic b_crvalid,
  output logic b_crready,
  input  logic [4:0] b_crresp,
  input  logic b_cdvalid,
  output logic b_cdready,
  input  logic [127:0] b_cddata,
  input  logic b_cdlast,
  input  logic b_rack,
  input  logic b_wack,
  output logic b_st_req_valid,
  input  logic b_st_req_ready,
  output logic b_st_req_write,
  output logic [11:0] b_st_req_addr,
  output logic [127:0] b_st_req_wdata,
  input  logic b_st_rsp_valid,
  input  logic [127:0] b_st_rsp_rdata,
  output logic b_halt_req,
  input  logic b_halted,
  output logic b_core_rst_n,
  output logic [7:0] b_irq,

  // core C
  input  logic c_awvalid,
  output logic c_awready,
  input  logic [5:0] c_awid,
  input  logic [39:0] c_awaddr,
  input  logic [7:0] c_awlen,
  input  logic [2:0] c_awsize,
  input  logic [1:0] c_awburst,
  input  logic c_awlock,
  input  logic [3:0] c_awcache,
  input  logic [2:0] c_awprot,
  input  logic [3:0] c_awqos,
  input  logic [3:0] c_awregion,
  input  logic [2:0] c_awsnoop,
  input  logic [1:0] c_awdomain,
  input  logic [1:0] c_awbar,
  input  logic c_awunique,
  input  logic c_arvalid,
  output logic c_arready,
  input  logic [5:0] c_arid,
  input  logic [39:0] c_araddr,
  input  logic [7:0] c_arlen,
  input  logic [2:0] c_arsize,
  input  logic [1:0] c_arburst,
  input  logic c_arlock,
  input  logic [3:0] c_arcache,
  input  logic [2:0] c_arprot,
  input  logic [3:0] c_arqos,
  input  logic [3:0] c_arregion,
  input  logic [3:0] c_arsnoop,
  input  logic [1:0] c_ardomain,
  input  logic [1:0] c_arbar,
  input  logic c_wvalid,
  output logic c_wready,
  input  logic [127:0] c_wdata,
  input  logic [15:0] c_wstrb,
  input  logic c_wlast,
  output logic c_rvalid,
  input  logic c_rready,
  output logic [5:0] c_rid,
  output logic [127:0] c_rdata,
  output logic [3:0] c_rresp,
  output logic c_rlast,
  output logic c_bvalid,
  input  logic c_bready,
  output logic [5:0] c_bid,
  output logic [1:0] c_bresp,
  output logic c_acvalid,
  input  logic c_acready,
  output logic [39:0] c_acaddr,
  output logic [3:0] c_acsnoop,
  output logic [2:0] c_acprot,
  input  logic c_crvalid,
  output logic c_crready,
  input  logic [4:0] c_crresp,
  input  logic c_cdvalid,
  output logic c_cdready,
  input  logic [127:0] c_cddata,
  input  logic c_cdlast,
  input  logic c_rack,
  input  logic c_wack,
  output logic c_st_req_valid,
  input  logic c_st_req_ready,
  output logic c_st_req_write,
  output logic [11:0] c_st_req_addr,
  output logic [127:0] c_st_req_wdata,
  input  logic c_st_rsp_valid,
  input  logic [127:0] c_st_rsp_rdata,
  output logic c_halt_req,
  input  logic c_halted,
  output logic c_core_rst_n,
  output logic [7:0] c_irq,

  // interconnect
  output logic m_awvalid,
  input  logic m_awready,
  output logic [5:0] m_awid,
  output logic [39:0] m_awaddr,
  output logic [7:0] m_awlen,
  output logic [2:0] m_awsize,
  output logic [1:0] m_awburst,
  output logic m_awlock,
  output logic [3:0] m_awcache,
  output logic [2:0] m_awprot,
  output logic [3:0] m_awqos,
  output logic [3:0] m_awregion,
  output logic [2:0] m_awsnoop,
  output logic [1:0] m_awdomain,
  output logic [1:0] m_awbar,
  output logic m_awunique,
  output logic m_arvalid,
  input  logic m_arready,
  output logic [5:0] m_arid,
  output logic [39:0] m_araddr,
  output logic [7:0] m_arlen,
  output logic [2:0] m_arsize,
  output logic [1:0] m_arburst,
  output logic m_arlock,
  output logic [3:0] m_arcache,
  output logic [2:0] m_arprot,
  output logic [3:0] m_arqos,
  output logic [3:0] m_arregion,
  output logic [3:0] m_arsnoop,
  output logic [1:0] m_ardomain,
  output logic [1:0] m_arbar,
  output logic m_wvalid,
  input  logic m_wready,
  output logic [127:0] m_wdata,
  output logic [15:0] m_wstrb,
  output logic m_wlast,
  input  logic m_rvalid,
  output logic m_rready,
  input  logic [5:0] m_rid,
  input  logic [127:0] m_rdata,
  input  logic [3:0] m_rresp,
  input  logic m_rlast,
  input  logic m_bvalid,
  output logic m_bready,
  input  logic [5:0] m_bid,
  input  logic [1:0] m_bresp,
  input  logic m_acvalid,
  output logic m_acready,
  input  logic [39:0] m_acaddr,
  input  logic [3:0] m_acsnoop,
  input  logic [2:0] m_acprot,
  output logic m_crvalid,
  input  logic m_crready,
  output logic [4:0] m_crresp,
  output logic m_cdvalid,
  input  logic m_cdready,
  output logic [127:0] m_cddata,
  output logic m_cdlast,
  output logic m_rack,
  output logic m_wack,
  // SoC sideband
  input  logic [IRQ_WIDTH-1:0] sys_irq,
  output logic sys_reset_req,
  output logic sys_error,

  // APB slave
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  // Reset synchronizers
  logic clk_reset_sync_n;
  logic apb_reset_sync_n;
  logic hub_rst_n;
  logic apb_rst_n;

  sync_2ff u_clk_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(clk_reset_sync_n)
  );

  sync_2ff u_apb_reset_sync (
    .clk(pclk),
    .d(presetn),
    .q(apb_reset_sync_n)
  );

  // Shift must not reset the logic it shifts through
  assign hub_rst_n = clk_reset_sync_n | test_mode;
  assign apb_rst_n = apb_reset_sync_n | test_mode;

  // Scan chains are stitched after placement; until then the ports are a feedthrough
  assign scan_out = scan_in;

  // Core ports as beats
  core_out_t core_out [CORES];
  core_in_t core_in [CORES];

  // core A port map
  assign core_out[0].aw_valid = a_awvalid;
  assign core_out[0].aw = {a_awid, a_awaddr, a_awlen, a_awsize, a_awburst, a_awlock, a_awcache, a_awprot, a_awqos, a_awregion, a_awsnoop, a_awdomain, a_awbar, a_awunique};
  assign core_out[0].ar_valid = a_arvalid;
  assign core_out[0].ar = {a_arid, a_araddr, a_arlen, a_arsize, a_arburst, a_arlock, a_arcache, a_arprot, a_arqos, a_arregion, a_arsnoop, a_ardomain, a_arbar};
  assign core_out[0].w_valid = a_wvalid;
  assign core_out[0].w = {a_wdata, a_wstrb, a_wlast};
  assign core_out[0].cr_valid = a_crvalid;
  assign core_out[0].cr = a_crresp;
  assign core_out[0].cd_valid = a_cdvalid;
  assign core_out[0].cd = {a_cddata, a_cdlast};
  assign core_out[0].rack = a_rack;
  assign core_out[0].wack = a_wack;
  assign core_out[0].r_ready = a_rready;
  assign core_out[0].b_ready = a_bready;
  assign core_out[0].ac_ready = a_acready;
  assign core_out[0].halted = a_halted;
  assign core_out[0].st_req_ready = a_st_req_ready;
  assign core_out[0].st_rsp_valid = a_st_rsp_valid;
  assign core_out[0].st_rsp_rdata = a_st_rsp_rdata;

  assign a_awready = core_in[0].aw_ready;
  assign a_arready = core_in[0].ar_ready;
  assign a_wready = core_in[0].w_ready;
  assign a_crready = core_in[0].cr_ready;
  assign a_cdready = core_in[0].cd_ready;
  assign a_rvalid = core_in[0].r_valid;
  assign {a_rid, a_rdata, a_rresp, a_rlast} = core_in[0].r;
  assign a_bvalid = core_in[0].b_valid;
  assign {a_bid, a_bresp} = core_in[0].b;
  assign a_acvalid = core_in[0].ac_valid;
  assign {a_acaddr, a_acsnoop, a_acprot} = core_in[0].ac;
  assign a_irq = core_in[0].irq;
  assign a_halt_req = core_in[0].halt_req;
  assign a_core_rst_n = core_in[0].core_rst_n;
  assign a_st_req_valid = core_in[0].st_req_valid;
  assign a_st_req_write = core_in[0].st_req_write;
  assign a_st_req_addr = core_in[0].st_req_addr;
  assign a_st_req_wdata = core_in[0].st_req_wdata;

  // core B port map
  assign core_out[1].aw_valid = b_awvalid;
  assign core_out[1].aw = {b_awid, b_awaddr, b_awlen, b_awsize, b_awburst, b_awlock, b_awcache, b_awprot, b_awqos, b_awregion, b_awsnoop, b_awdomain, b_awbar, b_awunique};
  assign core_out[1].ar_valid = b_arvalid;
  assign core_out[1].ar = {b_arid, b_araddr, b_arlen, b_arsize, b_arburst, b_arlock, b_arcache, b_arprot, b_arqos, b_arregion, b_arsnoop, b_ardomain, b_arbar};
  assign core_out[1].w_valid = b_wvalid;
  assign core_out[1].w = {b_wdata, b_wstrb, b_wlast};
  assign core_out[1].cr_valid = b_crvalid;
  assign core_out[1].cr = b_crresp;
  assign core_out[1].cd_valid = b_cdvalid;
  assign core_out[1].cd = {b_cddata, b_cdlast};
  assign core_out[1].rack = b_rack;
  assign core_out[1].wack = b_wack;
  assign core_out[1].r_ready = b_rready;
  assign core_out[1].b_ready = b_bready;
  assign core_out[1].ac_ready = b_acready;
  assign core_out[1].halted = b_halted;
  assign core_out[1].st_req_ready = b_st_req_ready;
  assign core_out[1].st_rsp_valid = b_st_rsp_valid;
  assign core_out[1].st_rsp_rdata = b_st_rsp_rdata;

  assign b_awready = core_in[1].aw_ready;
  assign b_arready = core_in[1].ar_ready;
  assign b_wready = core_in[1].w_ready;
  assign b_crready = core_in[1].cr_ready;
  assign b_cdready = core_in[1].cd_ready;
  assign b_rvalid = core_in[1].r_valid;
  assign {b_rid, b_rdata, b_rresp, b_rlast} = core_in[1].r;
  assign b_bvalid = core_in[1].b_valid;
  assign {b_bid, b_bresp} = core_in[1].b;
  assign b_acvalid = core_in[1].ac_valid;
  assign {b_acaddr, b_acsnoop, b_acprot} = core_in[1].ac;
  assign b_irq = core_in[1].irq;
  assign b_halt_req = core_in[1].halt_req;
  assign b_core_rst_n = core_in[1].core_rst_n;
  assign b_st_req_valid = core_in[1].st_req_valid;
  assign b_st_req_write = core_in[1].st_req_write;
  assign b_st_req_addr = core_in[1].st_req_addr;
  assign b_st_req_wdata = core_in[1].st_req_wdata;

  // core C port map
  assign core_out[2].aw_valid = c_awvalid;
  assign core_out[2].aw = {c_awid, c_awaddr, c_awlen, c_awsize, c_awburst, c_awlock, c_awcache, c_awprot, c_awqos, c_awregion, c_awsnoop, c_awdomain, c_awbar, c_awunique};
  assign core_out[2].ar_valid = c_arvalid;
  assign core_out[2].ar = {c_arid, c_araddr, c_arlen, c_arsize, c_arburst, c_arlock, c_arcache, c_arprot, c_arqos, c_arregion, c_arsnoop, c_ardomain, c_arbar};
  assign core_out[2].w_valid = c_wvalid;
  assign core_out[2].w = {c_wdata, c_wstrb, c_wlast};
  assign core_out[2].cr_valid = c_crvalid;
  assign core_out[2].cr = c_crresp;
  assign core_out[2].cd_valid = c_cdvalid;
  assign core_out[2].cd = {c_cddata, c_cdlast};
  assign core_out[2].rack = c_rack;
  assign core_out[2].wack = c_wack;
  assign core_out[2].r_ready = c_rready;
  assign core_out[2].b_ready = c_bready;
  assign core_out[2].ac_ready = c_acready;
  assign core_out[2].halted = c_halted;
  assign core_out[2].st_req_ready = c_st_req_ready;
  assign core_out[2].st_rsp_valid = c_st_rsp_valid;
  assign core_out[2].st_rsp_rdata = c_st_rsp_rdata;

  assign c_awready = core_in[2].aw_ready;
  assign c_arready = core_in[2].ar_ready;
  assign c_wready = core_in[2].w_ready;
  assign c_crready = core_in[2].cr_ready;
  assign c_cdready = core_in[2].cd_ready;
  assign c_rvalid = core_in[2].r_valid;
  assign {c_rid, c_rdata, c_rresp, c_rlast} = core_in[2].r;
  assign c_bvalid = core_in[2].b_valid;
  assign {c_bid, c_bresp} = core_in[2].b;
  assign c_acvalid = core_in[2].ac_valid;
  assign {c_acaddr, c_acsnoop, c_acprot} = core_in[2].ac;
  assign c_irq = core_in[2].irq;
  assign c_halt_req = core_in[2].halt_req;
  assign c_core_rst_n = core_in[2].core_rst_n;
  assign c_st_req_valid = core_in[2].st_req_valid;
  assign c_st_req_write = core_in[2].st_req_write;
  assign c_st_req_addr = core_in[2].st_req_addr;
  assign c_st_req_wdata = core_in[2].st_req_wdata;

  // Root clock gates
  localparam int GATE_TRACKER = 3;
  localparam int GATE_STATE = 4;
  localparam int GATES = 5;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clk;

  for (genvar g = 0; g < GATES; g++) begin : g_root_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable[g]),
      .test_enable(test_mode),
      .gclk(gated_clk[g])
    );
  end

  // Inter-unit nets
  bundle_t bundle;
  logic bundle_event;
  logic inbound_wake;
  release_t released [CORES];
  logic [GRANTED_CHANNELS-1:0] stall;
  logic [GRANTED_CHANNELS-1:0] slot_beat [CORES];
  logic [GRANTED_CHANNELS-1:0] credit_return;
  logic [CORES-1:0] ready_fault;
  logic [CORES-1:0] group_clock_request;
  logic [CORES-1:0] group_empty;
  logic [CORES-1:0] group_flush;
  logic [CORES-1:0] core_reset_n;
  logic [OFFSET_WIDTH-1:0] offset [CORES];
  logic [OFFSET_WIDTH-1:0] latest_offset;
  logic [OFFSET_WIDTH-1:0] offset_config [CORES];

  state_req_t state_req [CORES];
  logic [CORES-1:0] state_req_ready;
  logic [CORES-1:0] state_rsp_valid;
  logic [DATA_WIDTH-1:0] state_rsp_rdata [CORES];
  logic [CORES-1:0] halted;

  logic [CORES-1:0] vote_mask;
  logic [1:0] lead;
  logic [1:0] dropped;
  mode_t mode;
  logic quiesce;
  logic quiesce_done;
  logic quiesce_complete;
  logic resync_start;
  logic resync_done;
  logic state_mismatch;
  logic halt_command;
  logic bundle_halt;
  logic ac_hold;
  logic equalize_offsets;
  logic dropped_core_reset;
  logic state_clock_request;
  logic tracker_clock_request;

  logic [CORES-1:0] disagree;
  logic [2:0] disagree_channel;
  logic [ID_WIDTH-1:0] disagree_id;
  logic [OUT_CHANNELS-1:0] voted;
  logic egress_idle;
  logic acks_settled;
  logic rack_owed_inc;
  logic wack_owed_inc;

  logic ar_alloc;
  logic [ID_WIDTH-1:0] ar_alloc_id;
  logic aw_alloc;
  logic [ID_WIDTH-1:0] aw_alloc_id;
  logic rw_free_one;
  logic rw_free_two;
  logic rw_free_three;
  logic rw_free_four;
  logic rw_full;
  logic rw_empty;
  logic snoop_full;
  logic snoop_empty;
  logic [$clog2(SNOOP_ENTRIES+1)-1:0] snoops_awaiting_cr;
  logic snoops_arriving;
  logic [SNOOP_ENTRIES-1:0] snoop_open;
  logic [SET_WIDTH-1:0] snoop_set [SNOOP_ENTRIES];
  logic cr_issued;
  logic cr_with_data;
  logic cd_last_issued;
  logic r_last_event;
  logic [ID_WIDTH-1:0] r_last_id;
  logic b_event;
  logic [ID_WIDTH-1:0] b_id;
  logic ac_event;
  logic [ADDR_WIDTH-1:0] ac_event_addr;
  logic timeout;
  logic [1:0] timeout_kind;
  logic [ID_WIDTH-1:0] timeout_id;

  logic resync_enable;
  logic cores_run;
  logic [TIMEOUT_WIDTH-1:0] timeout_window;

  logic csr_req_valid;
  logic csr_req_write;
  logic [11:0] csr_req_addr;
  logic [31:0] csr_req_wdata;
  logic csr_rsp_valid;
  logic [31:0] csr_rsp_rdata;
  logic csr_rsp_error;

  // Core groups
  for (genvar i = 0; i < CORES; i++) begin : g_core
    hub_core_group #(.CORE(i)) u_group (
      .clk(clk),
      .gclk(gated_clk[i]),
      .rst_n(hub_rst_n),
      .core_out(core_out[i]),
      .core_in(core_in[i]),
      .bundle(bundle),
      .bundle_event(bundle_event),
      .offset(offset[i]),
      .latest_offset(latest_offset),
      .flush(group_flush[i]),
      .core_reset_n(core_reset_n[i]),
      .state_req(state_req[i]),
      .state_req_ready(state_req_ready[i]),
      .state_rsp_valid(state_rsp_valid[i]),
      .state_rsp_rdata(state_rsp_rdata[i]),
      .halted(halted[i]),
      .released(released[i]),
      .stall(stall),
      .slot_beat(slot_beat[i]),
      .ready_fault(ready_fault[i]),
      .clock_request(group_clock_request[i]),
      .empty(group_empty[i])
    );
  end

  // The cores leave reset together and halted, and the fall of halt reaches each of
  // them at its own offset, so they start their program staggered
  assign bundle_halt = halt_command | ~cores_run;

  // Interconnect side, inbound
  hub_ingress u_ingress (
    .clk(clk),
    .rst_n(hub_rst_n),
    .test_mode(test_mode),
    .m_rvalid(m_rvalid),
    .m_r({m_rid, m_rdata, m_rresp, m_rlast}),
    .m_rready(m_rready),
    .m_bvalid(m_bvalid),
    .m_b({m_bid, m_bresp}),
    .m_bready(m_bready),
    .m_acvalid(m_acvalid),
    .m_ac({m_acaddr, m_acsnoop, m_acprot}),
    .m_acready(m_acready),
    .sys_irq(sys_irq),
    .bundle(bundle),
    .bundle_event(bundle_event),
    .wake(inbound_wake),
    .slot_beat(slot_beat),
    .vote_mask(vote_mask),
    .credit_return(credit_return),
    .latest_offset(latest_offset),
    .halt(bundle_halt),
    .ac_hold(ac_hold),
    .quiesce(quiesce),
    .snoop_full(snoop_full),
    .rw_full(rw_full),
    .rw_empty(rw_empty),
    .snoops_arriving(snoops_arriving),
    .r_last_event(r_last_event),
    .r_last_id(r_last_id),
    .b_event(b_event),
    .b_id(b_id),
    .ac_event(ac_event),
    .ac_event_addr(ac_event_addr),
    .rack_owed_inc(rack_owed_inc),
    .wack_owed_inc(wack_owed_inc)
  );

  // Vote and egress
  hub_voter u_voter (
    .clk(clk),
    .rst_n(hub_rst_n),
    .released(released),
    .stall(stall),
    .vote_mask(vote_mask),
    .mode(mode),
    .quiesce(quiesce),
    .quiesce_done(quiesce_done),
    .disagree(disagree),
    .disagree_channel(disagree_channel),
    .disagree_id(disagree_id),
    .credit_return(credit_return),
    .voted(voted),
    .egress_idle(egress_idle),
    .acks_settled(acks_settled),
    .rack_owed_inc(rack_owed_inc),
    .wack_owed_inc(wack_owed_inc),
    .ar_alloc(ar_alloc),
    .ar_alloc_id(ar_alloc_id),
    .aw_alloc(aw_alloc),
    .aw_alloc_id(aw_alloc_id),
    .rw_free_one(rw_free_one),
    .rw_free_two(rw_free_two),
    .rw_free_three(rw_free_three),
    .rw_free_four(rw_free_four),
    .snoops_awaiting_cr(snoops_awaiting_cr),
    .snoops_arriving(snoops_arriving),
    .cr_issued(cr_issued),
    .cr_with_data(cr_with_data),
    .cd_last_issued(cd_last_issued),
    .m_awvalid(m_awvalid),
    .m_aw({m_awid, m_awaddr, m_awlen, m_awsize, m_awburst, m_awlock, m_awcache, m_awprot, m_awqos, m_awregion, m_awsnoop, m_awdomain, m_awbar, m_awunique}),
    .m_awready(m_awready),
    .m_arvalid(m_arvalid),
    .m_ar({m_arid, m_araddr, m_arlen, m_arsize, m_arburst, m_arlock, m_arcache, m_arprot, m_arqos, m_arregion, m_arsnoop, m_ardomain, m_arbar}),
    .m_arready(m_arready),
    .m_wvalid(m_wvalid),
    .m_w({m_wdata, m_wstrb, m_wlast}),
    .m_wready(m_wready),
    .m_crvalid(m_crvalid),
    .m_cr(m_crresp),
    .m_crready(m_crready),
    .m_cdvalid(m_cdvalid),
    .m_cd({m_cddata, m_cdlast}),
    .m_cdready(m_cdready),
    .m_rack(m_rack),
    .m_wack(m_wack)
  );

  // Transaction table
  hub_tracker u_tracker (
    .clk(gated_clk[GATE_TRACKER]),
    .rst_n(hub_rst_n),
    .ar_alloc(ar_alloc),
    .ar_alloc_id(ar_alloc_id),
    .aw_alloc(aw_alloc),
    .aw_alloc_id(aw_alloc_id),
    .r_last_event(r_last_event),
    .r_last_id(r_last_id),
    .b_event(b_event),
    .b_id(b_id),
    .ac_event(ac_event),
    .ac_event_addr(ac_event_addr),
    .cr_issued(cr_issued),
    .cr_with_data(cr_with_data),
    .cd_last_issued(cd_last_issued),
    .timeout_window(timeout_window),
    .rw_free_one(rw_free_one),
    .rw_free_two(rw_free_two),
    .rw_free_three(rw_free_three),
    .rw_free_four(rw_free_four),
    .rw_full(rw_full),
    .rw_empty(rw_empty),
    .snoop_full(snoop_full),
    .snoop_empty(snoop_empty),
    .snoops_awaiting_cr(snoops_awaiting_cr),
    .snoop_open(snoop_open),
    .snoop_set(snoop_set),
    .timeout(timeout),
    .timeout_kind(timeout_kind),
    .timeout_id(timeout_id),
    .clock_request(tracker_clock_request)
  );

  // The reset request also waits for the interconnect's last R and B
  assign quiesce_complete = quiesce_done & rw_empty;

  // Modes, offsets and root gate enables
  hub_mode_ctrl u_mode_ctrl (
    .clk(clk),
    .rst_n(hub_rst_n),
    .disagree(disagree),
    .ready_fault(ready_fault),
    .timeout(timeout),
    .state_mismatch(state_mismatch),
    .resync_enable(resync_enable),
    .cores_run(cores_run),
    .offset_config(offset_config),
    .resync_done(resync_done),
    .quiesce_done(quiesce_complete),
    .equalize_offsets(equalize_offsets),
    .dropped_core_reset(dropped_core_reset),
    .mode(mode),
    .vote_mask(vote_mask),
    .lead(lead),
    .dropped(dropped),
    .resync_start(resync_start),
    .quiesce(quiesce),
    .sys_reset_req(sys_reset_req),
    .sys_error(sys_error),
    .offset(offset),
    .latest_offset(latest_offset),
    .group_flush(group_flush),
    .core_reset_n(core_reset_n),
    .group_clock_request(group_clock_request),
    .inbound_wake(inbound_wake),
    .tracker_clock_request(tracker_clock_request),
    .state_clock_request(state_clock_request),
    .gate_enable(gate_enable)
  );

  // Resynchronization
  hub_state_engine u_state_engine (
    .clk(gated_clk[GATE_STATE]),
    .rst_n(hub_rst_n),
    .resync_start(resync_start),
    .quiesce(quiesce),
    .dropped(dropped),
    .halted(halted),
    .group_empty(group_empty),
    .egress_idle(egress_idle),
    .acks_settled(acks_settled),
    .rw_empty(rw_empty),
    .snoop_empty(snoop_empty),
    .snoop_open(snoop_open),
    .snoop_set(snoop_set),
    .state_req(state_req),
    .state_req_ready(state_req_ready),
    .state_rsp_valid(state_rsp_valid),
    .state_rsp_rdata(state_rsp_rdata),
    .halt(halt_command),
    .ac_hold(ac_hold),
    .equalize_offsets(equalize_offsets),
    .dropped_core_reset(dropped_core_reset),
    .resync_done(resync_done),
    .state_mismatch(state_mismatch),
    .clock_request(state_clock_request)
  );

  // Settings, counters and mismatch log
  hub_csr u_csr (
    .clk(clk),
    .rst_n(hub_rst_n),
    .test_mode(test_mode),
    .req_valid(csr_req_valid),
    .req_write(csr_req_write),
    .req_addr(csr_req_addr),
    .req_wdata(csr_req_wdata),
    .rsp_valid(csr_rsp_valid),
    .rsp_rdata(csr_rsp_rdata),
    .rsp_error(csr_rsp_error),
    .offset_config(offset_config),
    .resync_enable(resync_enable),
    .cores_run(cores_run),
    .timeout_window(timeout_window),
    .mode(mode),
    .vote_mask(vote_mask),
    .lead(lead),
    .sys_reset_req(sys_reset_req),
    .sys_error(sys_error),
    .voted(voted),
    .disagree(disagree),
    .disagree_channel(disagree_channel),
    .disagree_id(disagree_id),
    .ready_fault(ready_fault),
    .timeout(timeout),
    .timeout_kind(timeout_kind),
    .timeout_id(timeout_id),
    .state_mismatch(state_mismatch),
    .resync_done(resync_done)
  );

  // APB slave and clock crossing
  hub_apb u_apb (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .clk(clk),
    .rst_n(hub_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .req_valid(csr_req_valid),
    .req_write(csr_req_write),
    .req_addr(csr_req_addr),
    .req_wdata(csr_req_wdata),
    .rsp_valid(csr_rsp_valid),
    .rsp_rdata(csr_rsp_rdata),
    .rsp_error(csr_rsp_error)
  );

endmodule
