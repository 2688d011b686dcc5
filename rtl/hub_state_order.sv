// Order of state beats in a resync
//
// The main pass offers beats 0 to STATE_BEATS-1. After freeze it takes its own copy of the
// re-copy map and, once the main pass is over, offers the tag beat and the 16 data beats of
// every marked set, lowest set first. The reader and the writer of the state engine each run one
// copy, so both walk the same sequence and no address travels with the staged data.
module hub_state_order
  import hub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic freeze,
  input  logic [STATE_SETS-1:0] marked,
  input  logic advance,

  output logic valid,
  output logic [STATE_ADDR_WIDTH-1:0] addr,
  output logic main_done,
  output logic done
);

  localparam logic [STATE_ADDR_WIDTH-1:0] LAST_BEAT = STATE_ADDR_WIDTH'(STATE_BEATS - 1);

  logic main_active;
  logic frozen;
  logic in_set;
  logic on_tag;
  logic [3:0] data_beat;
  logic [SET_WIDTH-1:0] current_set;
  logic [STATE_SETS-1:0] pending;
  logic pending_changed;
  logic next_any;
  logic [SET_WIDTH-1:0] next_set;
  logic take_set;

  // Lowest pending set, as a balanced tree of seven levels
  for (genvar level = 0; level < SET_WIDTH; level++) begin : g_search
    localparam int NODES = STATE_SETS >> (level + 1);

    logic [NODES-1:0] any;
    logic [level:0] index [NODES];

    for (genvar n = 0; n < NODES; n++) begin : g_node
      logic low_any;
      logic high_any;
      logic [level:0] low_index;
      logic [level:0] high_index;

      if (level == 0) begin : g_leaf
        assign low_any = pending[2*n];
        assign high_any = pending[2*n+1];
        assign low_index = 1'b0;
        assign high_index = 1'b1;
      end else begin : g_branch
        assign low_any = g_search[level-1].any[2*n];
        assign high_any = g_search[level-1].any[2*n+1];
        assign low_index = {1'b0, g_search[level-1].index[2*n]};
        assign high_index = {1'b1, g_search[level-1].index[2*n+1]};
      end

      assign any[n] = low_any || high_any;
      assign index[n] = low_any ? low_index : high_index;
    end
  end

  logic first_any;
  logic [SET_WIDTH-1:0] first_set;

  assign first_any = g_search[SET_WIDTH-1].any[0];
  assign first_set = g_search[SET_WIDTH-1].index[0];

  // The search result is one cycle behind the pending map, so a set is taken only when the
  // map did not change in the previous cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_any <= 1'b0;
    end else begin
      next_any <= first_any;
    end
  end

  always_ff @(posedge clk) begin
    next_set <= first_set;
  end

  assign take_set = frozen && !main_active && !in_set && !pending_changed && next_any;

  // Pass state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_active <= 1'b0;
      frozen <= 1'b0;
      in_set <= 1'b0;
      pending_changed <= 1'b0;
      pending <= '0;
    end else if (start) begin
      main_active <= 1'b1;
      frozen <= 1'b0;
      in_set <= 1'b0;
      pending_changed <= 1'b0;
      pending <= '0;
    end else begin
      pending_changed <= freeze || take_set;

      if (freeze) begin
        frozen <= 1'b1;
        pending <= marked;
      end else if (take_set) begin
        pending[next_set] <= 1'b0;
      end

      if (main_active && advance && addr == LAST_BEAT) begin
        main_active <= 1'b0;
      end

      if (take_set) begin
        in_set <= 1'b1;
      end else if (in_set && advance && !on_tag && data_beat == 4'd15) begin
        in_set <= 1'b0;
      end
    end
  end

  // Address
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      addr <= '0;
      current_set <= '0;
      on_tag <= 1'b0;
      data_beat <= '0;
    end else if (take_set) begin
      addr <= STATE_ADDR_WIDTH'(STATE_TAG_BASE) + STATE_ADDR_WIDTH'(next_set);
      current_set <= next_set;
      on_tag <= 1'b1;
      data_beat <= '0;
    end else if (advance && main_active) begin
      addr <= addr + 1'b1;
    end else if (advance && on_tag) begin
      addr <= STATE_ADDR_WIDTH'(STATE_DATA_BASE) + {current_set, 4'b0000};
      on_tag <= 1'b0;
    end else if (advance) begin
      addr <= addr + 1'b1;
      data_beat <= data_beat + 1'b1;
    end
  end

  assign valid = main_active || in_set;
  assign main_done = !main_active;
  assign done = frozen && !main_active && !in_set && !pending_changed && !next_any;

endmodule
