// ============================================================================
// radix4_butterfly.sv : serial radix-4 butterfly with rounding
// ============================================================================

module radix4_butterfly #(
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        input_valid,
  input  logic [1:0]  input_index,
  input  logic [31:0] input_data,

  input  logic        output_rotate,
  output logic        output_valid,
  output logic [1:0]  output_index,
  output logic [31:0] output_data
);

  // Output 0 adds its four inputs and every other output negates two of
  // them, so an exact sum lies within -131072 to 131070. The sums start from
  // the rounding constant 2, which moves them to -131070 to 131072. In 18
  // bits only 131072 wraps, to the code of -131072.
  localparam int SUM_BITS = 18;

  // ==========================================================================
  // Input hold
  // ==========================================================================
  // Input a_n is held for the four cycles in which it enters y_0 to y_3, so
  // inputs may follow each other four cycles apart.
  logic               hold_clk;
  logic [1:0]         held_index;
  logic signed [15:0] held_re;
  logic signed [15:0] held_im;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_index <= input_index;
    held_re    <= input_data[15:0];
    held_im    <= input_data[31:16];
  end

  // ==========================================================================
  // Update sequence
  // ==========================================================================
  // turn is n k mod 4 for the next update (-n k in the inverse butterfly).
  // It is counted up by n, so no product sits in front of the adders.
  logic       update;
  logic [1:0] update_index;
  logic [1:0] turn;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      update       <= 1'b0;
      update_index <= 2'd0;
      turn         <= 2'd0;
    end else if (input_valid) begin
      update       <= 1'b1;
      update_index <= 2'd0;
      turn         <= 2'd0;
    end else if (update) begin
      update       <= update_index != 2'd3;
      update_index <= update_index + 2'd1;
      turn         <= INVERSE ? turn - held_index : turn + held_index;
    end
  end

  // Output y_k of a group leaves in the cycle after its last update
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      output_index <= 2'd0;
    end else begin
      output_valid <= update & (held_index == 2'd3);
      output_index <= update_index;
    end
  end

  // ==========================================================================
  // Sums
  // ==========================================================================
  // a_n enters y_k multiplied by (-j)^(n k), or by (+j)^(n k) in the inverse
  // butterfly. The first input loads the sum, plus the rounding constant.
  logic signed [SUM_BITS-1:0] sum_re [4];
  logic signed [SUM_BITS-1:0] sum_im [4];
  logic signed [SUM_BITS-1:0] load_re [4];
  logic signed [SUM_BITS-1:0] load_im [4];
  logic signed [15:0]         term_re;
  logic signed [15:0]         term_im;
  logic                       negate_re;
  logic                       negate_im;
  logic signed [SUM_BITS-1:0] base_re;
  logic signed [SUM_BITS-1:0] base_im;
  logic signed [SUM_BITS-1:0] next_re;
  logic signed [SUM_BITS-1:0] next_im;
  logic                       sum_clk;

  assign term_re   = turn[0] ? held_im : held_re;
  assign term_im   = turn[0] ? held_re : held_im;
  assign negate_re = turn[1];
  assign negate_im = turn[1] ^ turn[0];

  assign base_re = (held_index == 2'd0) ? SUM_BITS'(2) : sum_re[0];
  assign base_im = (held_index == 2'd0) ? SUM_BITS'(2) : sum_im[0];

  assign next_re = base_re + (SUM_BITS'(term_re) ^ {SUM_BITS{negate_re}}) + SUM_BITS'(negate_re);
  assign next_im = base_im + (SUM_BITS'(term_im) ^ {SUM_BITS{negate_im}}) + SUM_BITS'(negate_im);

  // Sum rotation
  // The four sums move down one place at every update, so the sum being
  // updated is always read from place 0 and written to place 3, and no read
  // multiplexer sits ahead of the adders. Place k holds y_k again once an
  // input has had its four updates, which inputs at least four cycles apart
  // always get. A reset in the middle of the updates leaves the places
  // turned, and the next group's first input, which reads no sum, lines them
  // up again. One gate clocks all four places to keep the skew between them,
  // and so their hold repair, small.
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  assign load_re[0] = sum_re[1];
  assign load_re[1] = sum_re[2];
  assign load_re[2] = sum_re[3];
  assign load_re[3] = next_re;

  assign load_im[0] = sum_im[1];
  assign load_im[1] = sum_im[2];
  assign load_im[2] = sum_im[3];
  assign load_im[3] = next_im;

  for (genvar k = 0; k < 4; k++) begin : g_sum
    logic signed [SUM_BITS-1:0] stored_re;
    logic signed [SUM_BITS-1:0] stored_im;

    always_ff @(posedge sum_clk) begin
      stored_re <= load_re[k];
      stored_im <= load_im[k];
    end

    assign sum_re[k] = stored_re;
    assign sum_im[k] = stored_im;
  end

  // ==========================================================================
  // Output rounding
  // ==========================================================================
  // The last update of each sum also loads the output register, which is
  // rounded as it leaves.
  logic                       output_clk;
  logic signed [SUM_BITS-1:0] final_re;
  logic signed [SUM_BITS-1:0] final_im;
  logic signed [15:0]         rounded_re;
  logic signed [15:0]         rounded_im;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (update & (held_index == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    final_re <= next_re;
    final_im <= next_im;
  end

  assign rounded_re = round_quarter(final_re);
  assign rounded_im = round_quarter(final_im);

  // The W^4 twiddle of first-stage group 2, output 2 is taken here, -j
  // forward and +j inverse. Output 2 negates two of its inputs, so it never
  // reaches -32768 and its negation cannot saturate.
  always_comb begin
    if (!output_rotate) begin
      output_data = {rounded_im, rounded_re};
    end else if (INVERSE) begin
      output_data = {rounded_re, -rounded_im};
    end else begin
      output_data = {-rounded_re, rounded_im};
    end
  end

  // ==========================================================================
  // Arithmetic
  // ==========================================================================
  // sat(rnd(sum, 2)) of a sum that holds its rounding constant already. The
  // wrapped 131072 is the one value that saturates.
  function automatic logic signed [15:0] round_quarter(input logic signed [SUM_BITS-1:0] sum);
    if (sum == {1'b1, {(SUM_BITS-1){1'b0}}}) begin
      round_quarter = 16'sd32767;
    end else begin
      round_quarter = sum[SUM_BITS-1:2];
    end
  endfunction

endmodule
