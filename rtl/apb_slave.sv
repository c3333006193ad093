// ============================================================================
// apb_slave.sv : APB3 slave and pclk side of the handshake
// ============================================================================

module apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_reset_n
);

  logic reset_n;
  logic acknowledge_synced;
  logic core_ready;
  logic access;
  logic idle;
  logic start;
  logic refuse;
  logic finish;
  logic abandon;

  // ==========================================================================
  // Reset and synchronizers
  // ==========================================================================
  reset_sync #(
    .ASYNC_ASSERT (1)
  ) u_reset_sync (
    .clk        (pclk),
    .reset_in_n (presetn),
    .test_mode  (test_mode),
    .clear      (),
    .reset_n    (reset_n)
  );

  // The acknowledge resets to 1 so that the handshake leaves reset busy and
  // the request registers stay closed until the clk domain has let go.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (pclk),
    .reset_n  (reset_n),
    .data_in  (core_reset_n),
    .data_out (core_ready)
  );

  // ==========================================================================
  // Handshake control
  // ==========================================================================
  assign access  = psel & penable & ~pready;
  assign idle    = ~request & ~acknowledge_synced;
  assign start   = access & idle & core_ready;
  assign refuse  = access & idle & ~core_ready;
  assign finish  = request & acknowledge_synced;
  assign abandon = request & ~acknowledge_synced & ~core_ready;

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      request <= start | (request & ~finish & ~abandon);
      pready  <= refuse | finish | abandon;
      pslverr <= refuse | abandon | (finish & response_error);
    end
  end

  // Response data, zero outside the completing cycle
  always_ff @(posedge pclk) begin
    prdata <= finish ? response_data : 32'd0;
  end

  // ==========================================================================
  // Request registers
  // ==========================================================================
  // No reset and loaded only at a start, so an APB reset during a transfer
  // leaves the clk domain reading the address and data it was given.
  always_ff @(posedge pclk) begin
    if (start) begin
      request_write   <= pwrite;
      request_address <= paddr[11:2];
      request_data    <= pwdata;
    end
  end

endmodule
