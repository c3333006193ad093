// ============================================================================
// sram_1p_256x64.sv : single-port 256x64 SRAM pair with registered ports
// ============================================================================

module sram_1p_256x64 (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  address_pin;
  logic [63:0] write_data_pin;
  logic [63:0] data_out;
  logic        address_clock;
  logic        write_data_clock;
  logic        access_done;
  logic        read_data_clock;

  // ==========================================================================
  // Request registers
  // ==========================================================================
  // The enables take the synchronous clear only, so a reset asserting near an
  // edge cannot leave a write half done.
  always_ff @(posedge clk) begin
    if (clear) begin
      memory_enable <= 1'b0;
      write_enable  <= 1'b0;
      read_enable   <= 1'b0;
    end else begin
      memory_enable <= enable;
      write_enable  <= enable & write;
      read_enable   <= enable & ~write;
    end
  end

  // The macro samples address and data only with its enable pin high, so
  // these registers load only in the cycle that sets that pin.
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address_pin <= address;
  end

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (enable & write),
    .test_enable (scan_en),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data_pin <= write_data;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================
  // Both halves are written in every write, so the mask stays all ones.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address_pin),
    .A_DIN       (write_data_pin),
    .A_DLY       (1'b1),
    .A_DOUT      (data_out),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================
  // The macro changes data_out only on an edge with its enable pin high, so
  // the register loads in the cycle after each access. A clear sets the flag
  // because an access can still take place on the first edge of a clear.
  always_ff @(posedge clk) begin
    if (clear) begin
      access_done <= 1'b1;
    end else begin
      access_done <= memory_enable;
    end
  end

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data <= data_out;
  end

endmodule
