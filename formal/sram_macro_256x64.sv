// ============================================================================
// sram_macro_256x64.sv : 256x64 macro pins over the proof's port model
// ============================================================================

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  (* anyseq *) logic [63:0] free_word;

  sram_port #(
    .WIDTH (64)
  ) u_port (
    .clk           (A_CLK),
    .memory_enable (A_MEN),
    .write_enable  (A_WEN),
    .read_enable   (A_REN),
    .write_data    (A_DIN),
    .bit_mask      (A_BM),
    .free_word     (free_word),
    .read_data     (A_DOUT)
  );

endmodule
