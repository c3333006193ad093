// ============================================================================
// transform_register.sv : sixteen-word transform register, gated by word
// ============================================================================

module transform_register #(
  parameter bit READ_GATE = 1'b1
) (
  input  logic        clk,
  input  logic        reset_n,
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
  // read_data loads only when the word it would take can differ from the
  // one it holds: read_word has moved, the word read last was written at
  // the last edge, or the register has not loaded since reset. Where
  // read_word moves in almost every cycle the gate and its tracking
  // registers cost more than they save, and READ_GATE leaves them out.
  if (READ_GATE) begin : g_read_gate
    logic [3:0] last_read_word;
    logic       read_word_written;
    logic       read_stale;
    logic       read_load;
    logic       read_clock;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        last_read_word    <= 4'd0;
        read_word_written <= 1'b1;
        read_stale        <= 1'b1;
      end else begin
        last_read_word    <= read_word;
        read_word_written <= write & (write_word == read_word);
        read_stale        <= 1'b0;
      end
    end

    assign read_load = read_stale | read_word_written | (read_word != last_read_word);

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_load),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_data <= word[read_word];
    end
  end else begin : g_read_free
    always_ff @(posedge clk) begin
      read_data <= word[read_word];
    end
  end

endmodule
