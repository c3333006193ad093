// ============================================================================
// sram_port.sv : read data of one SRAM macro port for proofs
// ============================================================================

// The array is not modelled. A read gives the free word, and a write with
// the read enable high shows the written bits over a free word, as the kit's
// behavioural model does. The read data changes on no other edge.
module sram_port #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             memory_enable,
  input  logic             write_enable,
  input  logic             read_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] bit_mask,
  input  logic [WIDTH-1:0] free_word,
  output logic [WIDTH-1:0] read_data
);

  always_ff @(posedge clk) begin
    if (memory_enable & read_enable) begin
      read_data <= write_enable ? (free_word & ~bit_mask) | (write_data & bit_mask) : free_word;
    end
  end

endmodule
