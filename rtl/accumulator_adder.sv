// ============================================================================
// accumulator_adder.sv : 40-bit three-input carry-lookahead adder
// ============================================================================

module accumulator_adder (
  input  logic [39:0] accumulator,
  input  logic [39:0] sum_row,
  input  logic [39:0] carry_row,
  output logic [39:0] total
);

  localparam int WIDTH  = 40;
  localparam int BLOCK  = 4;
  localparam int BLOCKS = WIDTH / BLOCK;
  localparam int LEVELS = $clog2(BLOCKS - 1);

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

  // Two-level lookahead after Computer Arithmetic, section Carry-Lookahead
  // Adder (4-bit blocks under a lookahead carry unit), with the unit built as
  // a prefix tree as in Datapath: Adders and the ALU, section Carry-lookahead:
  // compute the carries in parallel. Each 4-bit block forms its generate term
  // by ripple, a Sklansky tree over blocks 0 to 8 gives the carry into every
  // block after four levels, and the carries inside a block ripple from it.
  //
  // The block and tree terms are kept. Synthesis otherwise rebuilds the
  // lookahead as a long chain to save area, by a layout estimate that the
  // placed lane does not meet.

  logic [39:0] bit_generate;
  logic [39:0] bit_propagate;

  assign bit_generate  = first_term & second_term;
  assign bit_propagate = first_term ^ second_term;

  // Block terms
  (* keep *) logic [BLOCKS-2:0] block_generate;
  (* keep *) logic [BLOCKS-2:1] block_propagate;

  for (genvar block = 0; block < BLOCKS - 1; block++) begin : block_term
    localparam int LOW = block * BLOCK;

    logic [BLOCK-1:0] ripple_generate;

    assign ripple_generate[0] = bit_generate[LOW];

    for (genvar i = 1; i < BLOCK; i++) begin : ripple
      assign ripple_generate[i] = bit_generate[LOW+i] | (bit_propagate[LOW+i] & ripple_generate[i-1]);
    end

    assign block_generate[block] = ripple_generate[BLOCK-1];

    if (block > 0) begin : propagate
      assign block_propagate[block] = &bit_propagate[LOW+BLOCK-1:LOW];
    end
  end

  // Prefix levels over blocks
  // A group that reaches block 0 needs no propagate term, so level l holds
  // propagate terms only from block 2**l upwards.
  for (genvar level = 0; level <= LEVELS; level++) begin : prefix_level
    localparam int SPAN = (level == 0) ? 1 : 1 << (level - 1);

    logic [BLOCKS-2:0] group_generate;

    if (level < LEVELS) begin : upper
      logic [BLOCKS-2:(1 << level)] group_propagate;
    end

    for (genvar i = 0; i < BLOCKS - 1; i++) begin : node
      if (level == 0) begin : block_level
        assign group_generate[i] = block_generate[i];

        if (i > 0) begin : propagate
          assign upper.group_propagate[i] = block_propagate[i];
        end
      end else if ((i / SPAN) % 2 == 1) begin : join_lower
        localparam int LOWER = (i / SPAN) * SPAN - 1;

        (* keep *) logic joined_generate;

        assign joined_generate   = prefix_level[level-1].group_generate[i]
                                 | (prefix_level[level-1].upper.group_propagate[i] & prefix_level[level-1].group_generate[LOWER]);
        assign group_generate[i] = joined_generate;

        if (level < LEVELS && i >= (1 << level)) begin : propagate
          (* keep *) logic joined_propagate;

          assign joined_propagate         = prefix_level[level-1].upper.group_propagate[i]
                                          & prefix_level[level-1].upper.group_propagate[LOWER];
          assign upper.group_propagate[i] = joined_propagate;
        end
      end else begin : pass
        assign group_generate[i] = prefix_level[level-1].group_generate[i];

        if (level < LEVELS && i >= (1 << level)) begin : propagate
          assign upper.group_propagate[i] = prefix_level[level-1].upper.group_propagate[i];
        end
      end
    end
  end

  // Carries inside blocks
  logic [39:0] carry;

  for (genvar block = 0; block < BLOCKS; block++) begin : block_carry
    localparam int LOW = block * BLOCK;

    if (block == 0) begin : first
      assign carry[LOW] = 1'b0;
    end else begin : next
      assign carry[LOW] = prefix_level[LEVELS].group_generate[block-1];
    end

    for (genvar i = 1; i < BLOCK; i++) begin : ripple
      assign carry[LOW+i] = bit_generate[LOW+i-1] | (bit_propagate[LOW+i-1] & carry[LOW+i-1]);
    end
  end

  // ==========================================================================
  // Sum
  // ==========================================================================

  assign total = bit_propagate ^ carry;

endmodule
