// ============================================================================
// read_gate_miter.sv : SRAM pair wrapper against a copy with altered gate
// ============================================================================

module read_gate_miter (
  input  logic        clk,
  input  logic        clear,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data
);

  logic [63:0] gated_data;
  logic [63:0] altered_data;

  sram_1p_256x64 u_gated (
    .clk        (clk),
    .clear      (clear),
    .scan_en    (1'b0),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (gated_data)
  );

  // The proof script joins this copy's macro output to u_gated's, because
  // both drive the same macro pins and the chip has one macro.
  sram_1p_256x64_altered u_altered (
    .clk        (clk),
    .clear      (clear),
    .scan_en    (1'b0),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (altered_data)
  );

  // ==========================================================================
  // Read data equal from the second edge of a clear on
  // ==========================================================================
  logic cleared = 1'b0;
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    cleared <= cleared | clear;
    checked <= cleared;
  end

  always_ff @(posedge clk) begin
    if (checked) begin
      assert (altered_data == gated_data);
    end
  end

endmodule
