// APB slave in the pclk domain and its crossing to the registers block
//
// Each APB access becomes one request over a four-phase handshake. The pclk
// side holds the request fields and raises request_level, the clk side
// performs one access on the register interface, holds the response and
// raises acknowledge_level, and both levels return to 0 before the next
// request. Held fields are read only while the synchronized level says they
// are stable, so no multi-bit value is synchronized.
module hub_apb (
  input  logic pclk,
  input  logic presetn,
  input  logic clk,
  input  logic rst_n,

  // APB slave
  input  logic psel,
  // Every access starts at psel, so penable is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0] pstrb,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // register access in the clk domain
  output logic req_valid,
  output logic req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic rsp_error
);

  // Handshake levels and held fields
  logic request_level;
  logic request_sync;
  logic acknowledge_level;
  logic acknowledge_sync;
  logic clk_running;

  logic held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic held_error;

  sync_2ff u_request_sync (
    .clk(clk),
    .d(request_level),
    .q(request_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk(pclk),
    .d(acknowledge_level),
    .q(acknowledge_sync)
  );

  sync_2ff u_clk_reset_sync (
    .clk(pclk),
    .d(rst_n),
    .q(clk_running)
  );

  // pclk side
  logic waiting;
  logic [1:0] settled;
  logic idle;
  logic start;
  logic refuse;
  logic may_raise;

  assign idle = !waiting && !request_level && !pready;
  assign start = psel && idle;
  assign refuse = !clk_running || (pwrite && pstrb != 4'hF);

  // A request dropped by a presetn reset can still be acknowledged, and the
  // acknowledge falls at most four clk cycles after the request. We wait two
  // pclk cycles after the reset before trusting a low acknowledge, so that
  // such a pulse is never taken as the answer to the next request.
  assign may_raise = settled[1] && !acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      settled <= 2'b00;
    end else begin
      settled <= {settled[0], 1'b1};
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      held_write <= pwrite;
      held_addr <= paddr;
      held_wdata <= pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request_level <= 1'b0;
      waiting <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;

      // New access
      if (start) begin
        if (refuse) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
        end else if (may_raise) begin
          request_level <= 1'b1;
        end else begin
          waiting <= 1'b1;
        end
      end

      // Previous handshake still closing
      if (waiting) begin
        if (!clk_running) begin
          waiting <= 1'b0;
          pready <= 1'b1;
          pslverr <= 1'b1;
        end else if (may_raise) begin
          waiting <= 1'b0;
          request_level <= 1'b1;
        end
      end

      // Request raised
      if (request_level) begin
        if (!clk_running) begin
          request_level <= 1'b0;
          pready <= 1'b1;
          pslverr <= 1'b1;
        end else if (acknowledge_sync) begin
          request_level <= 1'b0;
          pready <= 1'b1;
          pslverr <= held_error;
          prdata <= held_rdata;
        end
      end
    end
  end

  // clk side
  logic armed;
  logic busy;
  logic [6:0] stale_count;
  logic stale;

  // After a clk reset a request is taken only once it has been seen low. A
  // request still high 128 cycles after the reset belongs to a pclk side that
  // missed a short reset, so we answer it with an error instead of
  // performing it.
  assign stale = !armed && request_sync && stale_count == '1;

  assign req_write = held_write;
  assign req_addr = held_addr;
  assign req_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_count <= '0;
    end else if (!armed && request_sync && !stale) begin
      stale_count <= stale_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge_level <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_valid <= 1'b0;

      if (!request_sync) begin
        armed <= 1'b1;
      end

      // Take
      if (!busy && !acknowledge_level && armed && request_sync) begin
        req_valid <= 1'b1;
        busy <= 1'b1;
      end

      if (stale && !acknowledge_level) begin
        acknowledge_level <= 1'b1;
      end

      // Response; a request dropped by presetn meanwhile is closed as usual
      if (busy && rsp_valid) begin
        busy <= 1'b0;
        acknowledge_level <= 1'b1;
      end

      // Closing
      if (acknowledge_level && !request_sync) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && rsp_valid) begin
      held_rdata <= rsp_rdata;
      held_error <= rsp_error;
    end else if (stale && !acknowledge_level) begin
      held_rdata <= '0;
      held_error <= 1'b1;
    end
  end

endmodule
