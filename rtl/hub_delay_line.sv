// Inbound delay line of one core group
//
// Even bundles go to one SRAM and odd bundles to the other, at the same word,
// and the two SRAMs take turns: one is written while the other is read. Each
// SRAM therefore sees one write and one read every two cycles, and a bundle can
// be read back the cycle after it was written. The read point trails the write
// point by the offset rounded down to even, and the output picks the even or the
// odd read register, so that bundle t is offered to the core's port register in
// cycle t + LINE_LATENCY - 1 + offset.
module hub_delay_line
  import hub_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  input  bundle_t bundle,
  input  logic bundle_event,
  input  logic [OFFSET_WIDTH-1:0] offset,
  output bundle_t line_out,
  output logic busy
);

  localparam int TIME_WIDTH = 7;
  localparam int FILL_WIDTH = 6;
  localparam int COUNT_WIDTH = 6;
  localparam int PAD_WIDTH = 256 - BUNDLE_WIDTH;

  // Line time, bundle n is written in cycle n
  logic [TIME_WIDTH-1:0] line_time;
  logic [FILL_WIDTH-1:0] fill;
  logic fill_done;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      line_time <= '0;
      fill <= '0;
    end else begin
      line_time <= line_time + 1'b1;
      if (!fill_done)
        fill <= fill + 1'b1;
    end
  end

  assign fill_done = &fill;

  // Read point for the next cycle: bundle n - 3 - 2 * floor(offset / 2)
  logic [TIME_WIDTH-1:0] offset_even;
  logic [5:0] read_addr;
  logic select_odd;

  assign offset_even = {1'b0, offset[OFFSET_WIDTH-1:1], 1'b0};

  always_ff @(posedge gclk) begin
    read_addr <= line_time[TIME_WIDTH-1:1] - 6'd1 - {1'b0, offset[OFFSET_WIDTH-1:1]};
    select_odd <= line_time[0] ^ offset[0];
  end

  // Even and odd bundle SRAMs
  logic even_write;
  logic [255:0] write_data;
  // The pad bits of each word are never read
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] even_rdata;
  logic [255:0] odd_rdata;
  // verilator lint_on UNUSEDSIGNAL

  assign even_write = ~line_time[0];
  assign write_data = {{PAD_WIDTH{1'b0}}, bundle};

  sram_64x256 u_even_ram (
    .clk(gclk),
    .enable(rst_n),
    .write(even_write),
    .addr(even_write ? line_time[TIME_WIDTH-1:1] : read_addr),
    .wdata(write_data),
    .rdata(even_rdata)
  );

  sram_64x256 u_odd_ram (
    .clk(gclk),
    .enable(rst_n),
    .write(~even_write),
    .addr(even_write ? read_addr : line_time[TIME_WIDTH-1:1]),
    .wdata(write_data),
    .rdata(odd_rdata)
  );

  // Read registers, each loaded the cycle after its SRAM was read
  bundle_t even_bundle;
  bundle_t odd_bundle;
  logic even_ok;
  logic odd_ok;
  logic read_ok;

  // A word counts only once it was written after reset
  assign read_ok = ({1'b0, fill} >= 7'd4 + offset_even);

  always_ff @(posedge gclk) begin
    if (even_write)
      even_bundle <= even_rdata[BUNDLE_WIDTH-1:0];
    else
      odd_bundle <= odd_rdata[BUNDLE_WIDTH-1:0];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      even_ok <= 1'b0;
      odd_ok <= 1'b0;
    end else if (even_write) begin
      even_ok <= read_ok;
    end else begin
      odd_ok <= read_ok;
    end
  end

  // Output towards the core's port register
  bundle_t picked;
  logic picked_ok;

  assign picked = select_odd ? odd_bundle : even_bundle;
  assign picked_ok = select_odd ? odd_ok : even_ok;

  always_comb begin
    line_out = picked;
    if (!picked_ok) begin
      line_out.r_valid = 1'b0;
      line_out.b_valid = 1'b0;
      line_out.ac_valid = 1'b0;
      line_out.irq = '0;
      line_out.grant = '0;
      line_out.halt = 1'b0;
    end
  end

  // Keep the clock for LINE_LATENCY + MAX_OFFSET + 2 cycles after every event, whatever
  // this core's offset. Every slot that any offset can read then holds the current
  // bundle when the clock stops, so a read point moved back later (equalize_offsets, an
  // OFFSET write) never lands on a bundle from before the stop.
  logic [COUNT_WIDTH-1:0] countdown;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      countdown <= '0;
    else if (bundle_event)
      countdown <= COUNT_WIDTH'(LINE_LATENCY + 2 + MAX_OFFSET);
    else if (countdown != '0)
      countdown <= countdown - 1'b1;
  end

  assign busy = bundle_event | (countdown != '0) | ~fill_done;

endmodule
