// ============================================================================
// accumulator_adder.sv : 40-bit three-input carry-lookahead adder
// ============================================================================

module accumulator_adder (
  input  logic [39:0] accumulator,
  input  logic [39:0] sum_row,
  input  logic [39:0] carry_row,
  output logic [39:0] total
);

  // ==========================================================================
  // Carry-save row
  // ==========================================================================

  logic [39:0] first_term;
  logic [39:0] second_term;

  for (genvar j = 0; j < 40; j++) begin : full_adder
    assign first_term[j] = accumulator[j] ^ sum_row[j] ^ carry_row[j];

    if (j < 39) begin : carry_bit
      assign second_term[j+1] = (sum_row[j] & carry_row[j]) | (accumulator[j] & (sum_row[j] | carry_row[j]));
    end
  end

  assign second_term[0] = 1'b0;

  // ==========================================================================
  // Carry lookahead
  // ==========================================================================

  // Generate and propagate terms combined in a tree, after Datapath: Adders
  // and the ALU, section Carry-lookahead: compute the carries in parallel,
  // and Computer Arithmetic, section Speeding Up Operations. The tree has
  // the Sklansky form. Level l joins the upper half of each block of 2**l
  // bits to the top bit of the lower half, so every carry is ready after
  // six levels of two-input cells.

  logic [39:0] group_generate  [7];
  logic [39:0] group_propagate [7];

  assign group_generate[0]  = first_term & second_term;
  assign group_propagate[0] = first_term ^ second_term;

  // Prefix levels
  for (genvar level = 1; level < 7; level++) begin : prefix_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < 40; i++) begin : node
      if ((i / SPAN) % 2 == 1) begin : join_lower
        localparam int LOWER = (i / SPAN) * SPAN - 1;

        assign group_generate[level][i]  = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][LOWER]);
        assign group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][LOWER];
      end else begin : pass
        assign group_generate[level][i]  = group_generate[level-1][i];
        assign group_propagate[level][i] = group_propagate[level-1][i];
      end
    end
  end

  // ==========================================================================
  // Sum
  // ==========================================================================

  assign total = group_propagate[0] ^ {group_generate[6][38:0], 1'b0};

endmodule
