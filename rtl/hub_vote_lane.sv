// Bitwise 2-of-3 vote of one outbound channel with a disagreement flag per core
module hub_vote_lane
  import hub_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic triple,
  input  logic [CORES-1:0] vote_mask,
  input  logic [CORES-1:0] copy_valid,
  input  logic [WIDTH-1:0] copy_data [CORES],
  output logic beat_valid,
  output logic [WIDTH-1:0] beat_data,
  output logic [CORES-1:0] flag
);

  logic [CORES-1:0] differs;
  logic majority_valid;
  logic [CORES-1:0] triple_flag;
  logic pair_any;
  logic pair_both;
  logic pair_differs;
  logic pair_mismatch;

  // Majority
  assign beat_data = (copy_data[0] & copy_data[1]) | (copy_data[0] & copy_data[2]) | (copy_data[1] & copy_data[2]);
  assign majority_valid = (copy_valid[0] & copy_valid[1]) | (copy_valid[0] & copy_valid[2]) | (copy_valid[1] & copy_valid[2]);

  for (genvar i = 0; i < CORES; i++) begin : g_copy
    assign differs[i] = |(copy_data[i] ^ beat_data);
  end

  // Triple mode
  assign triple_flag = (copy_valid ^ {CORES{majority_valid}}) | (copy_valid & differs);

  // Dual mode
  // Where the two voting copies differ in a bit, exactly one of them differs from the majority,
  // so the dropped copy never changes the outcome and the per-core trees serve both modes.
  assign pair_any = |(copy_valid & vote_mask);
  assign pair_both = &(copy_valid | ~vote_mask);
  assign pair_differs = |(differs & vote_mask);
  assign pair_mismatch = (pair_any & ~pair_both) | (pair_both & pair_differs);

  assign beat_valid = triple ? majority_valid : pair_both & ~pair_differs;
  assign flag = triple ? triple_flag : vote_mask & {CORES{pair_mismatch}};

endmodule
