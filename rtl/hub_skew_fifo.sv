// Skew buffer FIFO of one outbound channel
//
// The head register is the release register, and four prefetch registers (one
// for each beat number modulo 4) hold the next four beats. A beat with fewer than
// five beats ahead of it goes straight into these flops, and later beats go to the
// SRAM two a word, the even one waiting in a pair register for its partner. The
// prefetch reads a word back as soon as one of its beats may enter the window.
module hub_skew_fifo
  import hub_pkg::*;
#(
  parameter int WIDTH = 83,
  parameter int NARROW_WIDTH = 0
) (
  input  logic gclk,
  input  logic rst_n,
  input  logic flush,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic slot_next,
  input  logic stall,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic busy
);

  localparam int WIDE_WIDTH = WIDTH - NARROW_WIDTH;
  localparam int SEQ_WIDTH = 6;
  localparam int DIST_WIDTH = 7;
  localparam int HALF_WIDTH = 128;

  function automatic logic [SEQ_WIDTH-1:0] seq_add(input logic [SEQ_WIDTH-1:0] seq, input logic [2:0] step);
    logic [SEQ_WIDTH:0] sum;
    sum = {1'b0, seq} + {{(SEQ_WIDTH-2){1'b0}}, step};
    if (sum >= (SEQ_WIDTH+1)'(FIFO_DEPTH))
      sum = sum - (SEQ_WIDTH+1)'(FIFO_DEPTH);
    return sum[SEQ_WIDTH-1:0];
  endfunction

  // Pointers and release
  logic [SEQ_WIDTH-1:0] head_seq;
  logic [SEQ_WIDTH-1:0] tail_seq;
  logic [SEQ_WIDTH-1:0] count;
  logic [SEQ_WIDTH-1:0] owed;
  logic head_held;
  logic head_ready;
  logic head_from_port;
  logic head_from_store;
  logic head_load;
  logic head_step;
  logic release_now;
  logic ram_busy;

  // A flush clears the pulse and every pointer below, so it need not block the release here
  assign release_now = ~stall & ((owed != '0) | slot_next);
  assign head_from_port = ~head_held & (count == '0) & in_valid;
  assign head_from_store = ~head_held & (count != '0) & head_ready;
  assign head_load = head_from_port | head_from_store;
  assign head_step = head_held | head_load;

  always_ff @(posedge gclk) begin
    if (!rst_n || flush) begin
      head_seq <= '0;
      tail_seq <= '0;
      count <= '0;
      owed <= '0;
      head_held <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (release_now)
        head_seq <= seq_add(head_seq, 3'd1);
      if (in_valid)
        tail_seq <= seq_add(tail_seq, 3'd1);
      if (in_valid & ~release_now)
        count <= count + 1'b1;
      else if (~in_valid & release_now)
        count <= count - 1'b1;
      if (slot_next & ~release_now)
        owed <= owed + 1'b1;
      else if (~slot_next & release_now)
        owed <= owed - 1'b1;
      head_held <= head_step & ~release_now;
      out_valid <= release_now;
    end
  end

  assign busy = (count != '0) | out_valid | ram_busy;

  // Wide part: prefetch, pair register and SRAM
  if (WIDE_WIDTH > 0) begin : g_wide
    logic [WIDE_WIDTH-1:0] in_wide;
    logic [WIDE_WIDTH-1:0] head_wide;
    logic [WIDE_WIDTH-1:0] prefetch [4];
    logic [3:0] prefetch_valid;
    logic [WIDE_WIDTH-1:0] pair_low;
    logic pair_low_valid;
    logic read_pending;
    logic signed [DIST_WIDTH-1:0] read_low_dist;
    // Each half pads its beat to 128 bits
    // verilator lint_off UNUSEDSIGNAL
    logic [255:0] read_data;
    // verilator lint_on UNUSEDSIGNAL

    assign in_wide = in_data[WIDTH-1:NARROW_WIDTH];
    assign head_ready = prefetch_valid[head_seq[1:0]];
    assign ram_busy = read_pending;

    // Distances count from head_seq, and after this edge the prefetch holds head_step to head_step + 3.
    // head_step settles late, so the plan below is formed for both of its values and picked at the end.
    logic signed [DIST_WIDTH-1:0] arrived;
    logic signed [DIST_WIDTH-1:0] pair_low_dist;
    logic signed [DIST_WIDTH-1:0] fetch_dist [2];
    logic [SEQ_WIDTH-1:0] ahead_seq [5];

    assign arrived = DIST_WIDTH'(count);
    assign pair_low_dist = arrived - DIST_WIDTH'(1);
    assign fetch_dist[0] = read_low_dist;
    assign fetch_dist[1] = read_low_dist + DIST_WIDTH'(1);

    always_comb begin
      for (int d = 0; d < 5; d++)
        ahead_seq[d] = seq_add(head_seq, 3'(d));
    end

    logic [1:0] plan_port;
    logic [1:0] plan_ram;
    logic [1:0] plan_pair_move;
    logic [1:0] plan_fetch [2];
    logic [1:0] plan_read;
    logic signed [DIST_WIDTH-1:0] plan_read_dist [2];
    logic [SEQ_WIDTH-1:0] plan_read_seq [2];
    logic [1:0] even_slot;

    for (genvar step = 0; step < 2; step++) begin : g_plan
      logic signed [DIST_WIDTH-1:0] window_low;
      logic signed [DIST_WIDTH-1:0] window_high;
      logic signed [DIST_WIDTH-1:0] window_dist [4];
      logic taking;
      logic [3:0] present;
      logic [1:0] fetch_present;
      logic [3:0] candidate;
      logic [3:0] first;

      assign window_low = DIST_WIDTH'(step);
      assign window_high = DIST_WIDTH'(step + 3);
      assign taking = (step == 1) & ~head_held;

      // Arriving beat and pair register
      assign plan_port[step] = arrived <= window_high;
      assign plan_ram[step] = arrived > window_high;
      assign plan_pair_move[step] = pair_low_valid & (pair_low_dist >= window_low) & (pair_low_dist <= window_high);

      // A beat of the window already in its prefetch register
      always_comb begin
        for (int k = 0; k < 4; k++) begin
          window_dist[k] = DIST_WIDTH'(step + k);
          present[k] = prefetch_valid[head_seq[1:0] + 2'(step + k)] & ~(taking & (k == 3));
        end
      end

      // Word read last cycle: load each half that belongs in the window and is not held elsewhere
      always_comb begin
        for (int half = 0; half < 2; half++) begin
          fetch_present[half] = prefetch_valid[even_slot + 2'(half)] & ~(taking & (fetch_dist[half] == DIST_WIDTH'(4)));
          plan_fetch[step][half] = read_pending
                                   & (fetch_dist[half] >= window_low)
                                   & (fetch_dist[half] <= window_high)
                                   & (fetch_dist[half] < arrived)
                                   & ~fetch_present[half]
                                   & ~(pair_low_valid & (fetch_dist[half] == pair_low_dist));
        end
      end

      // Next word to read: the first beat of the window that only the SRAM holds
      always_comb begin
        for (int k = 0; k < 4; k++) begin
          candidate[k] = (window_dist[k] < arrived)
                         & ~present[k]
                         & ~(pair_low_valid & (window_dist[k] == pair_low_dist))
                         & ~(read_pending & (window_dist[k] == fetch_dist[0]))
                         & ~(read_pending & (window_dist[k] == fetch_dist[1]));
        end
      end

      assign first[0] = candidate[0];
      assign first[1] = candidate[1] & ~candidate[0];
      assign first[2] = candidate[2] & ~|candidate[1:0];
      assign first[3] = candidate[3] & ~|candidate[2:0];
      assign plan_read[step] = candidate != '0;

      always_comb begin
        plan_read_dist[step] = '0;
        plan_read_seq[step] = '0;
        for (int k = 0; k < 4; k++) begin
          if (first[k]) begin
            plan_read_dist[step] = plan_read_dist[step] | window_dist[k];
            plan_read_seq[step] = plan_read_seq[step] | ahead_seq[step + k];
          end
        end
      end
    end

    // Chosen plan
    logic arriving;
    logic port_to_prefetch;
    logic ram_write;
    logic pair_low_load;
    logic pair_low_move;
    logic [1:0] fetch_load;
    logic read_issue;
    logic signed [DIST_WIDTH-1:0] read_dist;
    logic [SEQ_WIDTH-1:0] read_seq;

    assign arriving = in_valid & ~head_from_port;
    assign port_to_prefetch = arriving & plan_port[head_step];
    assign ram_write = arriving & plan_ram[head_step] & tail_seq[0];
    assign pair_low_load = arriving & plan_ram[head_step] & ~tail_seq[0];
    assign pair_low_move = plan_pair_move[head_step];
    assign fetch_load = plan_fetch[head_step];
    assign read_issue = plan_read[head_step] & ~ram_write;
    assign read_dist = plan_read_dist[head_step];
    assign read_seq = plan_read_seq[head_step];

    // SRAM, writes take precedence over reads
    logic [255:0] write_data;

    assign write_data = {{(HALF_WIDTH-WIDE_WIDTH){1'b0}}, in_wide, {(HALF_WIDTH-WIDE_WIDTH){1'b0}}, pair_low};

    sram_64x256 u_ram (
      .clk(gclk),
      .enable(ram_write | read_issue),
      .write(ram_write),
      .addr({1'b0, ram_write ? tail_seq[SEQ_WIDTH-1:1] : read_seq[SEQ_WIDTH-1:1]}),
      .wdata(write_data),
      .rdata(read_data)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n || flush)
        read_pending <= 1'b0;
      else
        read_pending <= read_issue;
    end

    always_ff @(posedge gclk) begin
      if (release_now)
        read_low_dist <= read_dist - DIST_WIDTH'(read_seq[0]) - DIST_WIDTH'(1);
      else
        read_low_dist <= read_dist - DIST_WIDTH'(read_seq[0]);
      even_slot <= {read_seq[1], 1'b0};
    end

    // Prefetch registers
    logic [3:0] load_port;
    logic [3:0] load_pair;
    logic [3:0] load_ram;

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        load_port[j] = port_to_prefetch & (tail_seq[1:0] == 2'(j));
        load_pair[j] = pair_low_move & ((tail_seq[1:0] - 2'd1) == 2'(j));
        load_ram[j] = (fetch_load[0] & (even_slot == 2'(j))) | (fetch_load[1] & ((even_slot + 2'd1) == 2'(j)));
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_prefetch
      always_ff @(posedge gclk) begin
        if (load_ram[j])
          prefetch[j] <= read_data[(j % 2) * HALF_WIDTH +: WIDE_WIDTH];
        else if (load_pair[j])
          prefetch[j] <= pair_low;
        else if (load_port[j])
          prefetch[j] <= in_wide;
      end
    end

    always_ff @(posedge gclk) begin
      if (!rst_n || flush) begin
        prefetch_valid <= '0;
        pair_low_valid <= 1'b0;
      end else begin
        for (int j = 0; j < 4; j++) begin
          if (load_ram[j] | load_pair[j] | load_port[j])
            prefetch_valid[j] <= 1'b1;
          else if (head_from_store & (head_seq[1:0] == 2'(j)))
            prefetch_valid[j] <= 1'b0;
        end
        pair_low_valid <= pair_low_load | (pair_low_valid & ~pair_low_move & ~ram_write);
      end
    end

    always_ff @(posedge gclk) begin
      if (pair_low_load)
        pair_low <= in_wide;
    end

    // Head register
    always_ff @(posedge gclk) begin
      if (head_load)
        head_wide <= head_from_port ? in_wide : prefetch[head_seq[1:0]];
    end

    assign out_data[WIDTH-1:NARROW_WIDTH] = head_wide;

    // Every prefetch register takes at most one beat an edge
    assert property (@(posedge gclk) disable iff (!rst_n || flush)
      ((load_port & load_pair) | (load_port & load_ram) | (load_pair & load_ram)) == '0);

    // A beat that must leave the FIFO is never still in the SRAM
    assert property (@(posedge gclk) disable iff (!rst_n || flush)
      !(~head_held & (count != '0) & ~head_ready & release_now));
  end else begin : g_no_wide
    assign head_ready = 1'b1;
    assign ram_busy = 1'b0;
  end

  // Narrow part: flop array on the same beat numbers
  if (NARROW_WIDTH > 0) begin : g_narrow
    logic [NARROW_WIDTH-1:0] in_narrow;
    logic [NARROW_WIDTH-1:0] head_narrow;
    logic [NARROW_WIDTH-1:0] narrow_store [FIFO_DEPTH];

    assign in_narrow = in_data[NARROW_WIDTH-1:0];

    always_ff @(posedge gclk) begin
      if (in_valid)
        narrow_store[tail_seq] <= in_narrow;
      if (head_load)
        head_narrow <= head_from_port ? in_narrow : narrow_store[head_seq];
    end

    assign out_data[NARROW_WIDTH-1:0] = head_narrow;
  end

  // Credits keep the FIFO within its capacity
  assert property (@(posedge gclk) disable iff (!rst_n || flush)
    !(in_valid & ~release_now & (count == SEQ_WIDTH'(FIFO_DEPTH))));

  // Only a beat in the head register or arriving into it is released
  assert property (@(posedge gclk) disable iff (!rst_n || flush)
    !(release_now & ~head_step));

endmodule
