// ============================================================================
// sram_2p_256x32.sv : two-port 256x32 SRAM with registered ports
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

  logic        write_enable_pin;
  logic        read_enable_pin;
  logic [7:0]  write_address_pin;
  logic [31:0] write_data_pin;
  logic [7:0]  read_address_pin;
  logic [31:0] data_out;
  logic        write_clock;
  logic        read_address_clock;
  logic        read_done;
  logic        read_data_clock;

  // ==========================================================================
  // Request registers
  // ==========================================================================
  // The enables take the synchronous clear only, so a reset asserting near an
  // edge cannot leave a write half done.
  always_ff @(posedge clk) begin
    if (clear) begin
      write_enable_pin <= 1'b0;
      read_enable_pin  <= 1'b0;
    end else begin
      write_enable_pin <= write_enable;
      read_enable_pin  <= read_enable;
    end
  end

  // The macro samples address and data only with its enable pin high, so
  // these registers load only in the cycle that sets that pin.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address_pin <= write_address;
    write_data_pin    <= write_data;
  end

  clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_address_clock)
  );

  always_ff @(posedge read_address_clock) begin
    read_address_pin <= read_address;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================
  // Port A only writes and port B only reads.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (write_enable_pin),
    .A_WEN       (write_enable_pin),
    .A_REN       (1'b0),
    .A_ADDR      (write_address_pin),
    .A_DIN       (write_data_pin),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable_pin),
    .B_WEN       (1'b0),
    .B_REN       (read_enable_pin),
    .B_ADDR      (read_address_pin),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (data_out),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================
  // The macro changes data_out only on an edge with its enable pin high, so
  // the register loads in the cycle after each read. A clear sets the flag
  // because an access can still take place on the first edge of a clear.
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
