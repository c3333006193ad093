// ============================================================================
// sram_2p_256x32.sv : two-port wrapper on a single-port 256x32 SRAM
// ============================================================================

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        memory_enable;
  logic        write_enable_pin;
  logic        read_enable_pin;
  logic        access;
  logic [7:0]  address_pin;
  logic [31:0] write_data_pin;
  logic [31:0] data_out;
  logic        address_clock;
  logic        write_clock;
  logic        read_done;
  logic        read_data_clock;

  // ==========================================================================
  // Request registers
  // ==========================================================================
  // The schedule writes the buffer in cycles 236 to 299 and reads it in
  // cycles 1 to 64, so the two requests never meet and the write one is
  // given the port if they did. The enables take the synchronous clear only.
  assign access = write_enable | read_enable;

  always_ff @(posedge clk) begin
    if (clear) begin
      memory_enable    <= 1'b0;
      write_enable_pin <= 1'b0;
      read_enable_pin  <= 1'b0;
    end else begin
      memory_enable    <= access;
      write_enable_pin <= write_enable;
      read_enable_pin  <= read_enable & ~write_enable;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address_pin <= write_enable ? write_address : read_address;
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data_pin <= write_data;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================
  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable_pin),
    .A_REN       (read_enable_pin),
    .A_ADDR      (address_pin),
    .A_DIN       (write_data_pin),
    .A_DLY       (1'b1),
    .A_DOUT      (data_out),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================
  // The register loads in the cycle after each read only, as the two-port
  // buffer's does, since a write leaves data_out to the macro. A clear sets
  // the flag because a read can still take place on the first edge of a
  // clear.
  always_ff @(posedge clk) begin
    if (clear) begin
      read_done <= 1'b1;
    end else begin
      read_done <= read_enable_pin;
    end
  end

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data <= data_out;
  end

endmodule
