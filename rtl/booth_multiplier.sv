// ============================================================================
// booth_multiplier.sv : radix-4 Booth multiplier to carry-save rows
// ============================================================================

module booth_multiplier (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic        negate,
  output logic [31:0] sum_row,
  output logic [31:0] carry_row
);

  // ==========================================================================
  // Booth recoding
  // ==========================================================================

  // Radix-4 form of the Booth recoding in Computer Arithmetic, section
  // Multiplication and Multipliers. Negate inverts the sign of every digit,
  // so a subtracted product costs the accumulator nothing.

  logic [16:0] multiplier_padded;
  logic [17:0] multiplicand_padded;
  logic [7:0]  digit_single;
  logic [7:0]  digit_double;
  logic [7:0]  digit_negative;

  assign multiplier_padded   = {multiplier, 1'b0};
  assign multiplicand_padded = {multiplicand[15], multiplicand, 1'b0};

  // ==========================================================================
  // Partial product rows
  // ==========================================================================

  // Each row is the selected multiple in ones' complement, with the +1 of a
  // negative digit placed in the free columns of the next row. The sign is
  // inverted and constant ones stand for the sign extension, so the nine
  // rows add to the product plus 2**32.

  logic [31:0] tree_row [23];

  for (genvar i = 0; i < 8; i++) begin : digit
    logic        high;
    logic        middle;
    logic        low;
    logic [16:0] selected;
    logic        sign;

    // Digit recoding
    assign high   = multiplier_padded[2*i+2];
    assign middle = multiplier_padded[2*i+1];
    assign low    = multiplier_padded[2*i];

    assign digit_single[i]   = middle ^ low;
    assign digit_double[i]   = (high & ~middle & ~low) | (~high & middle & low);
    assign digit_negative[i] = high ^ negate;

    // Multiple selection
    for (genvar j = 0; j < 17; j++) begin : select
      assign selected[j] = ((digit_single[i] & multiplicand_padded[j+1]) | (digit_double[i] & multiplicand_padded[j])) ^ digit_negative[i];
    end

    // Row placement
    assign sign = selected[16];

    if (i == 0) begin : lowest_row
      assign tree_row[0] = {13'b0, ~sign, sign, sign, selected[15:0]};
    end else begin : upper_row
      assign tree_row[i] = (32'({1'b1, ~sign, selected[15:0]}) << (2 * i)) | (32'(digit_negative[i-1]) << (2 * i - 2));
    end
  end

  assign tree_row[8] = 32'(digit_negative[7]) << 14;

  // ==========================================================================
  // Compressor tree
  // ==========================================================================

  // Rows of 3:2 counters, the full adder of Computer Arithmetic, section
  // Addition and Adders, used as the carry-save adder of section Circuit
  // Area and Time Evaluation. Counter n takes the three oldest rows and
  // appends its sum and carry rows, so seven counters take nine rows to two
  // in four full-adder levels (9, 6, 4, 3, 2).

  for (genvar n = 0; n < 7; n++) begin : counter
    logic [31:0] sum;
    logic [31:0] carry;

    for (genvar j = 0; j < 32; j++) begin : full_adder
      logic a;
      logic b;
      logic c;

      assign a = tree_row[3*n][j];
      assign b = tree_row[3*n+1][j];
      assign c = tree_row[3*n+2][j];

      assign sum[j] = a ^ b ^ c;

      if (j < 31) begin : carry_bit
        assign carry[j+1] = (a & b) | (c & (a ^ b));
      end
    end

    assign carry[0] = 1'b0;

    assign tree_row[9+2*n]  = sum;
    assign tree_row[10+2*n] = carry;
  end

  // ==========================================================================
  // Carry-save product
  // ==========================================================================

  // Until the last counter, column 31 holds only the constant one of the
  // top row and one carry, so the last sum bit there is the inverse of the
  // carry that leaves the tree. The sum row taken with sign extension and
  // the carry row without it therefore add to the product modulo 2**40.

  assign sum_row   = tree_row[21];
  assign carry_row = tree_row[22];

endmodule
