// ============================================================================
// mac_lane.sv : Booth multiply-accumulate lane
// ============================================================================

module mac_lane (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               valid,
  input  logic               first,
  input  logic               subtract,
  input  logic               last,
  input  logic               high_gain,
  input  logic signed [15:0] operand,
  input  logic signed [15:0] coefficient,
  output logic signed [15:0] result,
  output logic               result_valid
);

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  logic booth_valid;
  logic booth_last;
  logic product_valid;
  logic product_last;
  logic accumulator_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      booth_valid      <= 1'b0;
      booth_last       <= 1'b0;
      product_valid    <= 1'b0;
      product_last     <= 1'b0;
      accumulator_last <= 1'b0;
      result_valid     <= 1'b0;
    end else begin
      booth_valid      <= valid;
      booth_last       <= valid & last;
      product_valid    <= booth_valid;
      product_last     <= booth_last;
      accumulator_last <= product_last;
      result_valid     <= accumulator_last;
    end
  end

  // ==========================================================================
  // Booth stage
  // ==========================================================================

  logic        booth_clk;
  logic [15:0] booth_operand;
  logic [15:0] booth_coefficient;
  logic        booth_subtract;
  logic        booth_first;
  logic        booth_high_gain;

  clock_gate u_booth_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (booth_clk)
  );

  always_ff @(posedge booth_clk) begin
    booth_operand     <= operand;
    booth_coefficient <= coefficient;
    booth_subtract    <= subtract;
    booth_first       <= first;
    booth_high_gain   <= high_gain;
  end

  // ==========================================================================
  // Product stage
  // ==========================================================================

  // Carry-row bits 5 and 3:0 are zero for every input, so they get no
  // register.

  logic        product_clk;
  logic [31:0] multiplier_sum;
  logic [31:0] multiplier_carry;
  logic [31:0] product_sum;
  logic [26:0] product_carry;
  logic        product_first;
  logic        product_high_gain;

  booth_multiplier u_multiplier (
    .multiplicand (booth_operand),
    .multiplier   (booth_coefficient),
    .negate       (booth_subtract),
    .sum_row      (multiplier_sum),
    .carry_row    (multiplier_carry)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (booth_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum       <= multiplier_sum;
    product_carry     <= {multiplier_carry[31:6], multiplier_carry[4]};
    product_first     <= booth_first;
    product_high_gain <= booth_high_gain;
  end

  // ==========================================================================
  // Accumulator stage
  // ==========================================================================

  // The clock gate holds the sum while valid is low, so the loop carries
  // no hold multiplexer. First clears the fed-back sum ahead of the add.

  logic        accumulator_clk;
  logic [39:0] accumulator;
  logic [39:0] accumulator_kept;
  logic [39:0] accumulator_next;
  logic        accumulator_high_gain;

  assign accumulator_kept = product_first ? 40'b0 : accumulator;

  accumulator_adder u_adder (
    .accumulator (accumulator_kept),
    .sum_row     ({{8{product_sum[31]}}, product_sum}),
    .carry_row   ({8'b0, product_carry[26:1], 1'b0, product_carry[0], 4'b0}),
    .total       (accumulator_next)
  );

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator           <= accumulator_next;
    accumulator_high_gain <= product_high_gain;
  end

  // ==========================================================================
  // Result stage
  // ==========================================================================

  // Rounding adds the bit below the shift to the shifted sum. The shifted
  // sum keeps one bit above the accumulator, so the increment cannot wrap.

  logic        result_clk;
  logic [29:0] scaled;
  logic        round_bit;
  logic [29:0] rounded;
  logic        positive_overflow;
  logic        negative_overflow;
  logic [15:0] saturated;

  // Shift and round
  assign scaled    = accumulator_high_gain ? {accumulator[39], accumulator[39:11]} : {{5{accumulator[39]}}, accumulator[39:15]};
  assign round_bit = accumulator_high_gain ? accumulator[10] : accumulator[14];
  assign rounded   = scaled + {29'b0, round_bit};

  // Saturation
  assign positive_overflow = ~rounded[29] & (|rounded[28:15]);
  assign negative_overflow = rounded[29] & ~(&rounded[28:15]);

  always_comb begin
    if (positive_overflow) begin
      saturated = 16'h7fff;
    end else if (negative_overflow) begin
      saturated = 16'h8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (accumulator_last),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= saturated;
  end

endmodule
