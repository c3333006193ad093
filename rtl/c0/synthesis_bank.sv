// ============================================================================
// synthesis_bank.sv : inverse transforms and synthesis delay lines
// ============================================================================

module synthesis_bank
  import carrier_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     clear,
  input  logic                     scan_en,

  // Routed slots, first stage
  input  logic [31:0]              routed_word,
  input  logic [STREAMS-1:0]       routed_valid,
  input  logic [1:0]               routed_index,
  input  logic [1:0]               routed_group,

  // Second stage and twiddles
  input  logic                     input_valid,
  input  logic [1:0]               input_index,
  input  logic [1:0]               input_group,
  input  logic                     result_write,
  input  logic [3:0]               result_word,
  input  logic [STREAMS-1:0][31:0] result,
  input  logic [3:0]               read_word,
  output logic [STREAMS-1:0][31:0] word,

  // Delay lines
  input  logic                     line_enable,
  input  logic                     line_write,
  input  logic                     line_zero,
  input  logic [7:0]               line_address,
  output logic [STREAMS-1:0][31:0] line_data
);

  logic [STREAMS-1:0]       transform_valid;
  logic [STREAMS-1:0][31:0] transform_data;
  logic [STREAMS-1:0][31:0] line_write_data;
  logic [1:0]               unit_index;
  logic [1:0]               unit_group;

  // ==========================================================================
  // Transforms
  // ==========================================================================
  // Routed slots reach one stream per cycle, so each stream runs its first
  // stage in its own cycles. The second stage runs on all four together and
  // drains v[p] straight into the delay line.
  assign unit_index = input_valid ? input_index : routed_index;
  assign unit_group = input_valid ? input_group : routed_group;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    transform_unit #(
      .INVERSE           (1'b1),
      .FINAL_TO_REGISTER (1'b0),
      .READ_GATE         (1'b1)
    ) u_transform (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .input_valid  (input_valid | routed_valid[s]),
      .input_index  (unit_index),
      .input_group  (unit_group),
      .input_final  (input_valid),
      .input_data   (routed_word),
      .result_write (result_write),
      .result_word  (result_word),
      .result_data  (result[s]),
      .read_word    (read_word),
      .read_data    (word[s]),
      .output_valid (transform_valid[s]),
      .output_data  (transform_data[s])
    );

    assign line_write_data[s] = line_zero ? 32'd0 : transform_data[s];
  end

  // ==========================================================================
  // Delay lines
  // ==========================================================================
  // Streams 0 and 1 share one pair and streams 2 and 3 the other, the
  // lower stream in the lower half of each word. Every write writes both
  // halves, a missing sample as zero.
  sram_1p_256x64 u_synthesis_pair0 (
    .clk        (clk),
    .clear      (clear),
    .scan_en    (scan_en),
    .enable     (line_enable),
    .write      (line_write),
    .address    (line_address),
    .write_data ({line_write_data[1], line_write_data[0]}),
    .read_data  ({line_data[1], line_data[0]})
  );

  sram_1p_256x64 u_synthesis_pair1 (
    .clk        (clk),
    .clear      (clear),
    .scan_en    (scan_en),
    .enable     (line_enable),
    .write      (line_write),
    .address    (line_address),
    .write_data ({line_write_data[3], line_write_data[2]}),
    .read_data  ({line_data[3], line_data[2]})
  );

endmodule
