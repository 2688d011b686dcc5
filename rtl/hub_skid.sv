// Three-entry skid and m_ output register of one granted channel
//
// A voted beat goes straight into the output register when that register is free, the skid is
// empty and the caller permits the load. Otherwise it waits in the skid, which hands out its
// beats in order. The stall register holds the core groups' release while the skid could not
// take every beat already on its way. While `drop` is 1 the skid is emptied and the output
// register takes only the caller's fill beats.
module hub_skid
  import hub_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,

  // voted beat
  input  logic beat_maybe,
  input  logic beat_valid,
  input  logic [WIDTH-1:0] beat_data,
  input  logic permit,
  output logic holding,
  output logic out_free,
  output logic take,
  output logic [WIDTH-1:0] take_data,
  output logic stall,

  // generated beats
  input  logic drop,
  input  logic fill_valid,
  input  logic [WIDTH-1:0] fill_data,

  // output register
  output logic m_valid,
  output logic [WIDTH-1:0] m_data,
  input  logic m_ready
);

  logic [WIDTH-1:0] entry [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] write_slot;
  logic [SKID_DEPTH-1:0] read_slot;
  logic [1:0] count;
  logic [1:0] count_next;
  logic full;
  logic [WIDTH-1:0] head;
  logic push;
  logic pop;
  logic go;
  logic [1:0] count_beat;
  logic [1:0] count_none;
  logic stall_before;
  logic [1:0] in_flight;
  logic [1:0] need;
  logic stall_if_same;
  logic stall_if_less;
  logic stall_if_more;

  assign holding = count != 2'd0;
  assign full = count == 2'(SKID_DEPTH);
  assign out_free = ~m_valid | m_ready;
  assign go = out_free & permit;

  // Skid head
  always_comb begin
    head = '0;
    for (int k = 0; k < SKID_DEPTH; k++) begin
      head = head | (entry[k] & {WIDTH{read_slot[k]}});
    end
  end

  // Output register load
  // The ready comes last, so it only gates a load that is already decided.
  logic take_when_free;

  assign take_when_free = drop ? fill_valid : permit & (holding | beat_valid);
  assign take = out_free & take_when_free;
  assign take_data = drop ? fill_data : (holding ? head : beat_data);

  // Skid moves
  assign push = ~drop & beat_valid & (holding | ~go);
  assign pop = ~drop & holding & go;

  // The vote result arrives last, so it selects between two prepared counts.
  always_comb begin
    count_none = count;
    count_beat = count;
    if (drop) begin
      count_none = '0;
      count_beat = '0;
    end else if (pop) begin
      count_none = count - 2'd1;
    end else if (holding | ~go) begin
      count_beat = count + 2'd1;
    end
  end

  assign count_next = beat_valid ? count_beat : count_none;

  // A release reaches the vote two cycles later, so the beats released in the last two cycles
  // arrive whatever the stall says next. The stall rises only when those beats and one more
  // could overrun the skid, so a W beat that waits a cycle for its AW does not hold the cores.
  // The ready and the vote come last, so they only pick among comparisons of the registered
  // count: the skid keeps its count, loses the beat it hands out, or gains the voted beat.
  assign in_flight = {1'b0, ~stall} + {1'b0, ~stall_before};
  assign need = 2'(SKID_DEPTH) - in_flight;
  assign stall_if_same = count >= need;
  assign stall_if_less = holding & (count - 2'd1 >= need);
  assign stall_if_more = 3'(count) + 3'd1 >= 3'(need);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_slot <= SKID_DEPTH'(1);
      read_slot <= SKID_DEPTH'(1);
      stall <= 1'b0;
      stall_before <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      count <= count_next;
      stall <= ~drop & (go ? (beat_valid ? stall_if_same : stall_if_less)
                           : (beat_valid ? stall_if_more : stall_if_same));
      stall_before <= stall;
      m_valid <= take_when_free | (m_valid & ~m_ready);
      if (drop) begin
        write_slot <= SKID_DEPTH'(1);
        read_slot <= SKID_DEPTH'(1);
      end else begin
        if (push)
          write_slot <= {write_slot[SKID_DEPTH-2:0], write_slot[SKID_DEPTH-1]};
        if (pop)
          read_slot <= {read_slot[SKID_DEPTH-2:0], read_slot[SKID_DEPTH-1]};
      end
    end
  end

  // Payload
  // The free slot takes every candidate beat, so its enable stays off the vote result.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SKID_DEPTH; k++) begin
      if (write_slot[k] & ~full & ~drop & beat_maybe)
        entry[k] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & (drop ? fill_valid : holding | beat_maybe))
      m_data <= take_data;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push & full));
    end
  end

endmodule
