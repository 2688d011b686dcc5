// One core's edge of the hub
//
// Port registers on the free-running clock face the core. Behind them, on the
// group's gated clock, the delay line replays the inbound bundles at the core's
// offset, and one skew FIFO per channel holds the core's beats until their slot,
// so that the copies of a beat from all three cores are released together.
module hub_core_group
  import hub_pkg::*;
#(
  // The index tells the three instances apart and changes no logic
  // verilator lint_off UNUSEDPARAM
  parameter int CORE = 0
  // verilator lint_on UNUSEDPARAM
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

  // Port registers, core outputs
  logic [OUT_CHANNELS-1:0] take;
  logic [OUT_CHANNELS-1:0] taken;
  aw_t aw_beat;
  ar_t ar_beat;
  w_t w_beat;
  cr_t cr_beat;
  cd_t cd_beat;

  assign take[CH_AW] = core_out.aw_valid & core_in.aw_ready;
  assign take[CH_AR] = core_out.ar_valid & core_in.ar_ready;
  assign take[CH_W] = core_out.w_valid & core_in.w_ready;
  assign take[CH_CR] = core_out.cr_valid & core_in.cr_ready;
  assign take[CH_CD] = core_out.cd_valid & core_in.cd_ready;
  assign take[CH_RACK] = core_out.rack & core_in.core_rst_n;
  assign take[CH_WACK] = core_out.wack & core_in.core_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      taken <= '0;
    else
      taken <= take;
  end

  // Payload is loaded only with its handshake, so that synthesis gates these registers' clock while the
  // core is idle. The skew FIFOs read a beat only in the cycle after its handshake.
  always_ff @(posedge clk) begin
    if (take[CH_AW])
      aw_beat <= core_out.aw;
    if (take[CH_AR])
      ar_beat <= core_out.ar;
    if (take[CH_W])
      w_beat <= core_out.w;
    if (take[CH_CR])
      cr_beat <= core_out.cr;
    if (take[CH_CD])
      cd_beat <= core_out.cd;
  end

  // Inbound-ready check on the beats presented last cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_fault <= 1'b0;
    else
      ready_fault <= core_in.core_rst_n
                     & ((core_in.r_valid & ~core_out.r_ready)
                        | (core_in.b_valid & ~core_out.b_ready)
                        | (core_in.ac_valid & ~core_out.ac_ready));
  end

  // State port, core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halted <= 1'b0;
      state_req_ready <= 1'b0;
      state_rsp_valid <= 1'b0;
    end else begin
      halted <= core_out.halted;
      state_req_ready <= core_out.st_req_ready;
      state_rsp_valid <= core_out.st_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (core_out.st_rsp_valid)
      state_rsp_rdata <= core_out.st_rsp_rdata;
  end

  // Delay line
  bundle_t line_out;
  logic line_busy;

  hub_delay_line u_line (
    .gclk(gclk),
    .rst_n(rst_n),
    .bundle(bundle),
    .bundle_event(bundle_event),
    .offset(offset),
    .line_out(line_out),
    .busy(line_busy)
  );

  // Port registers, core inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in.aw_ready <= 1'b0;
      core_in.ar_ready <= 1'b0;
      core_in.w_ready <= 1'b0;
      core_in.cr_ready <= 1'b0;
      core_in.cd_ready <= 1'b0;
      core_in.r_valid <= 1'b0;
      core_in.b_valid <= 1'b0;
      core_in.ac_valid <= 1'b0;
      core_in.irq <= '0;
      core_in.halt_req <= 1'b0;
      core_in.core_rst_n <= 1'b0;
      core_in.st_req_valid <= 1'b0;
    end else begin
      core_in.aw_ready <= line_out.grant[CH_AW] & core_reset_n;
      core_in.ar_ready <= line_out.grant[CH_AR] & core_reset_n;
      core_in.w_ready <= line_out.grant[CH_W] & core_reset_n;
      core_in.cr_ready <= line_out.grant[CH_CR] & core_reset_n;
      core_in.cd_ready <= line_out.grant[CH_CD] & core_reset_n;
      core_in.r_valid <= line_out.r_valid & core_reset_n;
      core_in.b_valid <= line_out.b_valid & core_reset_n;
      core_in.ac_valid <= line_out.ac_valid & core_reset_n;
      core_in.irq <= line_out.irq;
      core_in.halt_req <= line_out.halt;
      core_in.core_rst_n <= core_reset_n;
      core_in.st_req_valid <= state_req.valid & core_reset_n;
    end
  end

  // Payload towards the core follows its valid, for the same reason
  always_ff @(posedge clk) begin
    if (line_out.r_valid)
      core_in.r <= line_out.r;
    if (line_out.b_valid)
      core_in.b <= line_out.b;
    if (line_out.ac_valid)
      core_in.ac <= line_out.ac;
    if (state_req.valid) begin
      core_in.st_req_write <= state_req.write;
      core_in.st_req_addr <= state_req.addr;
      core_in.st_req_wdata <= state_req.wdata;
    end
  end

  // Wait from the port register to the slot, decoded on the free-running clock
  logic [OFFSET_WIDTH-1:0] wait_cycles;
  logic [MAX_OFFSET:0] wait_onehot;

  assign wait_cycles = latest_offset - offset;

  always_ff @(posedge clk) begin
    for (int k = 0; k <= MAX_OFFSET; k++)
      wait_onehot[k] <= (wait_cycles == OFFSET_WIDTH'(k));
  end

  // Release schedules
  logic [OUT_CHANNELS-1:0] beat_in;
  logic [OUT_CHANNELS-1:0] slot;
  // RACK and WACK release on their slot and never look one cycle ahead
  // verilator lint_off UNUSEDSIGNAL
  logic [OUT_CHANNELS-1:0] slot_next;
  // verilator lint_on UNUSEDSIGNAL
  logic [OUT_CHANNELS-1:0] schedule_busy;

  assign beat_in = taken & {OUT_CHANNELS{~flush}};

  for (genvar ch = 0; ch < OUT_CHANNELS; ch++) begin : g_schedule
    hub_release_schedule u_schedule (
      .gclk(gclk),
      .rst_n(rst_n),
      .flush(flush),
      .in_valid(beat_in[ch]),
      .wait_onehot(wait_onehot),
      .slot(slot[ch]),
      .slot_next(slot_next[ch]),
      .busy(schedule_busy[ch])
    );
  end

  // Skew FIFOs
  logic [GRANTED_CHANNELS-1:0] fifo_busy;

  hub_skew_fifo #(
    .WIDTH($bits(aw_t)),
    .NARROW_WIDTH(0)
  ) u_aw_fifo (
    .gclk(gclk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(beat_in[CH_AW]),
    .in_data(aw_beat),
    .slot_next(slot_next[CH_AW]),
    .stall(stall[CH_AW]),
    .out_valid(released.valid[CH_AW]),
    .out_data(released.aw),
    .busy(fifo_busy[CH_AW])
  );

  hub_skew_fifo #(
    .WIDTH($bits(ar_t)),
    .NARROW_WIDTH(0)
  ) u_ar_fifo (
    .gclk(gclk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(beat_in[CH_AR]),
    .in_data(ar_beat),
    .slot_next(slot_next[CH_AR]),
    .stall(stall[CH_AR]),
    .out_valid(released.valid[CH_AR]),
    .out_data(released.ar),
    .busy(fifo_busy[CH_AR])
  );

  hub_skew_fifo #(
    .WIDTH($bits(w_t)),
    .NARROW_WIDTH(STRB_WIDTH + 1)
  ) u_w_fifo (
    .gclk(gclk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(beat_in[CH_W]),
    .in_data(w_beat),
    .slot_next(slot_next[CH_W]),
    .stall(stall[CH_W]),
    .out_valid(released.valid[CH_W]),
    .out_data(released.w),
    .busy(fifo_busy[CH_W])
  );

  hub_skew_fifo #(
    .WIDTH($bits(cr_t)),
    .NARROW_WIDTH($bits(cr_t))
  ) u_cr_fifo (
    .gclk(gclk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(beat_in[CH_CR]),
    .in_data(cr_beat),
    .slot_next(slot_next[CH_CR]),
    .stall(stall[CH_CR]),
    .out_valid(released.valid[CH_CR]),
    .out_data(released.cr),
    .busy(fifo_busy[CH_CR])
  );

  hub_skew_fifo #(
    .WIDTH($bits(cd_t)),
    .NARROW_WIDTH(1)
  ) u_cd_fifo (
    .gclk(gclk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(beat_in[CH_CD]),
    .in_data(cd_beat),
    .slot_next(slot_next[CH_CD]),
    .stall(stall[CH_CD]),
    .out_valid(released.valid[CH_CD]),
    .out_data(released.cd),
    .busy(fifo_busy[CH_CD])
  );

  assign released.valid[CH_RACK] = slot[CH_RACK];
  assign released.valid[CH_WACK] = slot[CH_WACK];
  assign slot_beat = slot[GRANTED_CHANNELS-1:0];

  // Status
  logic held;

  assign held = (taken != '0) | (schedule_busy != '0) | (fifo_busy != '0);
  assign empty = ~held;
  assign clock_request = held | line_busy;

endmodule
