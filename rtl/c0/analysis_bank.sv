// ============================================================================
// analysis_bank.sv : analysis delay lines and forward transforms
// ============================================================================

module analysis_bank
  import carrier_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     clear,
  input  logic                     scan_en,

  // Delay lines
  input  logic                     line_enable,
  input  logic                     line_write,
  input  logic                     line_zero,
  input  logic [7:0]               line_address,
  input  logic [STREAMS-1:0][31:0] sample,
  output logic [STREAMS-1:0][31:0] line_data,

  // Transforms
  input  logic                     input_valid,
  input  logic [1:0]               input_index,
  input  logic [1:0]               input_group,
  input  logic                     input_final,
  input  logic                     result_write,
  input  logic [3:0]               result_word,
  input  logic [STREAMS-1:0][31:0] result,
  input  logic [3:0]               read_word,
  output logic [STREAMS-1:0][31:0] word,

  // Routing buffer writes
  input  logic [1:0]               export_stream,
  output logic [31:0]              export_data
);

  logic [STREAMS-1:0][31:0] line_write_data;

  // ==========================================================================
  // Delay lines
  // ==========================================================================
  for (genvar s = 0; s < STREAMS; s++) begin : g_write_data
    assign line_write_data[s] = line_zero ? 32'd0 : sample[s];
  end

  // Streams 0 and 1 share one pair and streams 2 and 3 the other, the
  // lower stream in the lower half of each word. Every write writes both
  // halves, a missing sample as zero.
  sram_1p_256x64 u_analysis_pair0 (
    .clk        (clk),
    .clear      (clear),
    .scan_en    (scan_en),
    .enable     (line_enable),
    .write      (line_write),
    .address    (line_address),
    .write_data ({line_write_data[1], line_write_data[0]}),
    .read_data  ({line_data[1], line_data[0]})
  );

  sram_1p_256x64 u_analysis_pair1 (
    .clk        (clk),
    .clear      (clear),
    .scan_en    (scan_en),
    .enable     (line_enable),
    .write      (line_write),
    .address    (line_address),
    .write_data ({line_write_data[3], line_write_data[2]}),
    .read_data  ({line_data[3], line_data[2]})
  );

  // ==========================================================================
  // Transforms
  // ==========================================================================
  // The first stage takes the branch sums u[p] from the lanes. The second
  // stage and the twiddles work in place on the transform register.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    transform_unit #(
      .INVERSE           (1'b0),
      .FINAL_TO_REGISTER (1'b1),
      .READ_GATE         (1'b0)
    ) u_transform (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .input_valid  (input_valid),
      .input_index  (input_index),
      .input_group  (input_group),
      .input_final  (input_final),
      .input_data   (result[s]),
      .result_write (result_write),
      .result_word  (result_word),
      .result_data  (result[s]),
      .read_word    (read_word),
      .read_data    (word[s]),
      .output_valid (),
      .output_data  ()
    );
  end

  // ==========================================================================
  // Routing buffer writes
  // ==========================================================================
  assign export_data = word[export_stream];

endmodule
