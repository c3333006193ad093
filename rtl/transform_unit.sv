// ============================================================================
// transform_unit.sv : one stream's transform register and butterfly
// ============================================================================

module transform_unit #(
  parameter bit INVERSE           = 1'b0,
  parameter bit FINAL_TO_REGISTER = 1'b1,
  parameter bit READ_GATE         = 1'b1
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        input_valid,
  input  logic [1:0]  input_index,
  input  logic [1:0]  input_group,
  input  logic        input_final,
  input  logic [31:0] input_data,

  input  logic        result_write,
  input  logic [3:0]  result_word,
  input  logic [31:0] result_data,

  input  logic [3:0]  read_word,
  output logic [31:0] read_data,

  output logic        output_valid,
  output logic [31:0] output_data
);

  logic [31:0] butterfly_data;
  logic        drain;
  logic [1:0]  drain_index;
  logic [1:0]  drain_group;
  logic        drain_final;
  logic        drain_rotate;
  logic        drain_write;
  logic [3:0]  drain_word;
  logic        write;
  logic [3:0]  write_word;
  logic [31:0] write_data;

  // ==========================================================================
  // Butterfly
  // ==========================================================================
  // The first stage takes its inputs from outside (lane results or routed
  // slots), the second from the register's read port.
  assign butterfly_data = input_final ? read_data : input_data;

  radix4_butterfly #(
    .INVERSE (INVERSE)
  ) u_butterfly (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .input_valid   (input_valid),
    .input_index   (input_index),
    .input_data    (butterfly_data),
    .output_rotate (drain_rotate),
    .output_valid  (drain),
    .output_index  (drain_index),
    .output_data   (output_data)
  );

  // ==========================================================================
  // Drain
  // ==========================================================================
  // The group is taken with the last input; its outputs leave two to five
  // cycles later, well before the next group's last input.
  always_ff @(posedge clk) begin
    if (input_valid & (input_index == 2'd3)) begin
      drain_group <= input_group;
      drain_final <= input_final;
    end
  end

  // First-stage output k of group n1 goes to word 4 k + n1, second-stage
  // output k2 of group k1 to word 4 k1 + k2.
  assign drain_rotate = ~drain_final & (drain_group == 2'd2) & (drain_index == 2'd2);
  assign drain_word   = drain_final ? {drain_group, drain_index} : {drain_index, drain_group};
  assign drain_write  = drain & (~drain_final | FINAL_TO_REGISTER);
  assign output_valid = drain;

  // ==========================================================================
  // Transform register
  // ==========================================================================
  assign write      = drain_write | result_write;
  assign write_word = drain_write ? drain_word : result_word;
  assign write_data = drain_write ? output_data : result_data;

  transform_register #(
    .READ_GATE (READ_GATE)
  ) u_register (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write),
    .write_word (write_word),
    .write_data (write_data),
    .read_word  (read_word),
    .read_data  (read_data)
  );

endmodule
