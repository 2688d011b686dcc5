// Allocation order of a pool of entries, and the oldest entry of each candidate set
//
// One bit per pair of entries records which of the two was allocated first. An entry
// is the oldest of a set when no other entry of the set is older, which is one level
// of AND terms and an OR over the pool, so no chain of comparisons is needed. Entries
// that are allocated together count the lower index as older.
module hub_age_order #(
  parameter int ENTRIES = 8,
  parameter int SELECTS = 2
) (
  input  logic clk,
  input  logic [ENTRIES-1:0] allocate,
  input  logic [ENTRIES-1:0] candidates [SELECTS],
  output logic [ENTRIES-1:0] oldest [SELECTS]
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * (2 * ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  // Order bits, set when the lower entry of the pair is the older one. An entry's bits
  // are only read while it is valid, and every one of them has been written by then, so
  // they need no reset.
  logic [PAIRS-1:0] lower_first;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_column
      always_ff @(posedge clk) begin
        if (allocate[j]) begin
          lower_first[pair_index(i, j)] <= 1'b1;
        end else if (allocate[i]) begin
          lower_first[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Oldest of each set
  for (genvar s = 0; s < SELECTS; s++) begin : g_select
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      logic [ENTRIES-1:0] older;

      for (genvar j = 0; j < ENTRIES; j++) begin : g_other
        if (j < i) begin : g_lower
          assign older[j] = candidates[s][j] && lower_first[pair_index(j, i)];
        end else if (j > i) begin : g_upper
          assign older[j] = candidates[s][j] && !lower_first[pair_index(i, j)];
        end else begin : g_self
          assign older[j] = 1'b0;
        end
      end

      assign oldest[s][i] = candidates[s][i] && !(|older);
    end
  end

endmodule
