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

  // Rounding adds the bit below the shift to the 16-bit window that the gain
  // selects. The sum saturates unless the sign (bit 39), the accumulator bits
  // from the top of the window to bit 38 and the carry out of the window's
  // bit 14 all agree, so the overflow tests need no wider sum.

  logic        result_clk;
  logic [15:0] window;
  logic        round_bit;
  logic        upper_any;
  logic        upper_all;
  logic [15:0] increment;
  logic        overflow_carry;
  logic [15:0] rounded;
  logic        positive_overflow;
  logic        negative_overflow;
  logic [15:0] saturated;

  // Gain select
  assign window    = accumulator_high_gain ? accumulator[26:11] : accumulator[30:15];
  assign round_bit = accumulator_high_gain ? accumulator[10] : accumulator[14];
  assign upper_any = accumulator_high_gain ? (|accumulator[38:26]) : (|accumulator[38:30]);
  assign upper_all = accumulator_high_gain ? (&accumulator[38:27]) : (&accumulator[38:31]);

  // Round increment
  // The group terms are kept. Synthesis otherwise chains the increment to
  // save area, by a layout estimate that the placed lane does not meet.
  (* keep *) logic [3:0] group_ones;
  (* keep *) logic [3:0] group_carry;

  for (genvar group = 0; group < 4; group++) begin : g_group
    localparam int LOW  = 4 * group;
    localparam int HIGH = (group == 3) ? 14 : LOW + 3;

    assign group_ones[group] = &window[HIGH:LOW];
  end

  assign group_carry[0] = round_bit;
  assign group_carry[1] = round_bit & group_ones[0];
  assign group_carry[2] = round_bit & (group_ones[0] & group_ones[1]);
  assign group_carry[3] = group_carry[2] & group_ones[2];

  for (genvar i = 0; i < 16; i++) begin : g_increment
    if (i % 4 == 0) begin : g_group_start
      assign increment[i] = group_carry[i / 4];
    end else begin : g_group_next
      assign increment[i] = increment[i-1] & window[i-1];
    end
  end

  assign overflow_carry = group_carry[3] & group_ones[3];
  assign rounded        = window ^ increment;

  // Saturation
  assign positive_overflow = ~accumulator[39] & (upper_any | overflow_carry);
  assign negative_overflow = accumulator[39] & ~(upper_all & (window[15] | overflow_carry));

  always_comb begin
    if (positive_overflow) begin
      saturated = 16'h7fff;
    end else if (negative_overflow) begin
      saturated = 16'h8000;
    end else begin
      saturated = rounded;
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
