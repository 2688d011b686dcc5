// Release schedule of one outbound channel
//
// A beat in the port register is entered at position wait of a shift register
// that moves one place a cycle towards position 0, so it reaches position 0, its
// slot, wait cycles after entering. The payload lives in the skew FIFO, and the
// schedule carries only the slot timing.
module hub_release_schedule
  import hub_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  input  logic flush,
  input  logic in_valid,
  input  logic [MAX_OFFSET:0] wait_onehot,
  output logic slot,
  output logic slot_next,
  output logic busy
);

  logic [MAX_OFFSET:0] pending;

  always_ff @(posedge gclk) begin
    if (!rst_n || flush) begin
      pending <= '0;
    end else begin
      for (int k = 0; k < MAX_OFFSET; k++)
        pending[k] <= pending[k+1] | (in_valid & wait_onehot[k]);
      pending[MAX_OFFSET] <= in_valid & wait_onehot[MAX_OFFSET];
    end
  end

  assign slot = pending[0];
  assign slot_next = pending[1] | (in_valid & wait_onehot[0]);
  assign busy = |pending;

endmodule
