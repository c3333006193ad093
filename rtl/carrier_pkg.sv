// ============================================================================
// carrier_pkg.sv : router constants and twiddle table
// ============================================================================

package carrier_pkg;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================
  localparam int LANES          = 8;
  localparam int LANE_LATENCY   = 4;
  localparam int PERIOD_CYCLES  = 320;
  localparam int SLOT_CYCLES    = 40;
  localparam int OUTPUT_SHIFT   = 11;
  localparam int CLEAR_CYCLES   = 256;

  localparam int STREAMS        = 4;
  localparam int MEMORY_LATENCY = 3;

  // ==========================================================================
  // Lane operation kinds
  // ==========================================================================
  // Bit 1 marks a twiddle product and bit 0 the synthesis side, so the kind
  // also selects the lanes' operand source.
  localparam logic [1:0] KIND_ANALYSIS_FILTER   = 2'd0;
  localparam logic [1:0] KIND_SYNTHESIS_FILTER  = 2'd1;
  localparam logic [1:0] KIND_ANALYSIS_TWIDDLE  = 2'd2;
  localparam logic [1:0] KIND_SYNTHESIS_TWIDDLE = 2'd3;

  // ==========================================================================
  // Twiddle products
  // ==========================================================================
  // The eight products of a 16-point transform, in issue order. Each holds
  // b[n1][k1] in transform word 4 k1 + n1 and multiplies it by W^(n1 k1).
  // Groups n1 = 1 and 2 come first, because group 3 completes last.
  function automatic logic [3:0] product_word(input logic [2:0] product);
    case (product)
      3'd0:    product_word = 4'd5;
      3'd1:    product_word = 4'd9;
      3'd2:    product_word = 4'd13;
      3'd3:    product_word = 4'd6;
      3'd4:    product_word = 4'd14;
      3'd5:    product_word = 4'd7;
      3'd6:    product_word = 4'd11;
      default: product_word = 4'd15;
    endcase
  endfunction

  function automatic logic [3:0] product_exponent(input logic [2:0] product);
    case (product)
      3'd0:    product_exponent = 4'd1;
      3'd1:    product_exponent = 4'd2;
      3'd2:    product_exponent = 4'd3;
      3'd3:    product_exponent = 4'd2;
      3'd4:    product_exponent = 4'd6;
      3'd5:    product_exponent = 4'd3;
      3'd6:    product_exponent = 4'd6;
      default: product_exponent = 4'd9;
    endcase
  endfunction

  // round(32768 cos) and round(32768 sin) of 2 pi e / 16
  function automatic logic signed [15:0] twiddle_cos(input logic [3:0] exponent);
    case (exponent)
      4'd1:    twiddle_cos = 16'sd30274;
      4'd2:    twiddle_cos = 16'sd23170;
      4'd3:    twiddle_cos = 16'sd12540;
      4'd6:    twiddle_cos = -16'sd23170;
      default: twiddle_cos = -16'sd30274;
    endcase
  endfunction

  function automatic logic signed [15:0] twiddle_sin(input logic [3:0] exponent);
    case (exponent)
      4'd1:    twiddle_sin = 16'sd12540;
      4'd2:    twiddle_sin = 16'sd23170;
      4'd3:    twiddle_sin = 16'sd30274;
      4'd6:    twiddle_sin = 16'sd23170;
      default: twiddle_sin = -16'sd12540;
    endcase
  endfunction

endpackage
