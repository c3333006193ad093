// ============================================================================
// transform_register.sv : sixteen-word transform register, gated by word
// ============================================================================

module transform_register (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [3:0]  write_word,
  input  logic [31:0] write_data,
  input  logic [3:0]  read_word,
  output logic [31:0] read_data
);

  logic [31:0] word [16];

  // ==========================================================================
  // Words
  // ==========================================================================
  for (genvar i = 0; i < 16; i++) begin : g_word
    logic        word_clk;
    logic [31:0] stored;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (write & (write_word == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= write_data;
    end

    assign word[i] = stored;
  end

  // ==========================================================================
  // Read port
  // ==========================================================================
  always_ff @(posedge clk) begin
    read_data <= word[read_word];
  end

endmodule
