// ============================================================================
// mac_array.sv : lanes, operand selection and coefficient broadcast
// ============================================================================

module mac_array
  import carrier_pkg::STREAMS, carrier_pkg::twiddle_cos, carrier_pkg::twiddle_sin;
  import carrier_pkg::KIND_ANALYSIS_FILTER, carrier_pkg::KIND_SYNTHESIS_FILTER, carrier_pkg::KIND_ANALYSIS_TWIDDLE;
#(
  parameter int LANES = carrier_pkg::LANES
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // Operand sources, one word per stream
  input  logic [STREAMS-1:0][31:0] analysis_line_data,
  input  logic [STREAMS-1:0][31:0] synthesis_line_data,
  input  logic [STREAMS-1:0][31:0] analysis_word,
  input  logic [STREAMS-1:0][31:0] synthesis_word,
  input  logic [15:0]              coefficient_data,

  // Selection, in the cycle before the lanes take the operands, and the
  // operand kind one cycle earlier
  input  logic [1:0]               operand_kind_next,
  input  logic                     operand_swap,
  input  logic                     operand_pass,
  input  logic                     broadcast_twiddle,
  input  logic [3:0]               twiddle_exponent,
  input  logic                     twiddle_imaginary,
  input  logic                     twiddle_inverse,

  // Lane controls
  input  logic                     lane_valid,
  input  logic                     lane_first,
  input  logic                     lane_last,
  input  logic                     lane_subtract,
  input  logic                     lane_high_gain,
  input  logic                     lane_pass,

  // Sums, {Q, I} per stream
  output logic [STREAMS-1:0][31:0] result
);

  localparam int LANES_PER_STREAM = LANES / STREAMS;

  // ==========================================================================
  // Broadcast
  // ==========================================================================
  // One register per slice takes the coefficient or twiddle across the
  // strip, so the long wire ends in a flop before the multipliers.
  logic signed [15:0] twiddle_value;
  logic signed [15:0] broadcast_value;

  always_comb begin
    if (!twiddle_imaginary) begin
      twiddle_value = twiddle_cos(twiddle_exponent);
    end else if (twiddle_inverse) begin
      twiddle_value = twiddle_sin(twiddle_exponent);
    end else begin
      twiddle_value = -twiddle_sin(twiddle_exponent);
    end
  end

  assign broadcast_value = broadcast_twiddle ? twiddle_value : coefficient_data;

  // ==========================================================================
  // Slices
  // ==========================================================================
  for (genvar s = 0; s < STREAMS; s++) begin : g_slice
    logic signed [15:0]                coefficient;
    logic [1:0]                        operand_kind;
    logic [31:0]                       source_word;
    logic [LANES_PER_STREAM-1:0][15:0] lane_result;
    logic [LANES_PER_STREAM-1:0]       lane_result_valid;

    always_ff @(posedge clk) begin
      coefficient <= broadcast_value;
    end

    // Operand kind of the slice, equal to the sequencer's operand stage
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        operand_kind <= 2'd0;
      end else begin
        operand_kind <= operand_kind_next;
      end
    end

    always_comb begin
      case (operand_kind)
        KIND_ANALYSIS_FILTER:  source_word = analysis_line_data[s];
        KIND_SYNTHESIS_FILTER: source_word = synthesis_line_data[s];
        KIND_ANALYSIS_TWIDDLE: source_word = analysis_word[s];
        default:               source_word = synthesis_word[s];
      endcase
    end

    // Lane 2s + c takes component c. At four lanes the one lane of the slice
    // takes the component of the pass. Only the I component subtracts.
    for (genvar c = 0; c < LANES_PER_STREAM; c++) begin : g_lane
      logic               component;
      logic               lane_component;
      logic               half;
      logic signed [15:0] operand;

      assign component      = (LANES_PER_STREAM == 2) ? 1'(c) : operand_pass;
      assign lane_component = (LANES_PER_STREAM == 2) ? 1'(c) : lane_pass;

      // The second twiddle half crosses the components: I takes a.im, Q a.re
      assign half = component ^ operand_swap;

      always_ff @(posedge clk) begin
        operand <= half ? source_word[31:16] : source_word[15:0];
      end

      mac_lane u_lane (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .valid        (lane_valid),
        .first        (lane_first),
        .subtract     (lane_subtract & ~lane_component),
        .last         (lane_last),
        .high_gain    (lane_high_gain),
        .operand      (operand),
        .coefficient  (coefficient),
        .result       (lane_result[c]),
        .result_valid (lane_result_valid[c])
      );
    end

    if (LANES_PER_STREAM == 2) begin : g_pair
      assign result[s] = {lane_result[1], lane_result[0]};
    end else begin : g_single
      // The I sum is held while the Q pass runs
      logic [15:0] held_result;

      always_ff @(posedge clk) begin
        if (lane_result_valid[0]) begin
          held_result <= lane_result[0];
        end
      end

      assign result[s] = {lane_result[0], held_result};
    end
  end

endmodule
