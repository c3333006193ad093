// ============================================================================
// reset_sync.sv : reset synchronizer with staged clear
// ============================================================================

module reset_sync #(
  parameter bit ASYNC_ASSERT = 0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic clear,
  output logic reset_n
);

  logic clear_staged;
  logic reset_staged_n;

  if (ASYNC_ASSERT) begin : g_async_assert

    // ------------------------------------------------------------------------
    // Asserted at once, released after two edges
    // ------------------------------------------------------------------------
    logic release_stage;
    logic release_done;

    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        release_stage <= 1'b0;
        release_done  <= 1'b0;
      end else begin
        release_stage <= 1'b1;
        release_done  <= release_stage;
      end
    end

    assign reset_staged_n = release_done;
    assign clear_staged   = ~release_done;

  end else begin : g_sync_assert

    // ------------------------------------------------------------------------
    // Both edges synchronized, clear two edges ahead of reset
    // ------------------------------------------------------------------------
    // The chain has no reset of its own, because an asynchronous reset here
    // would cut SRAM enables and stream handshakes in the middle of a cycle.
    logic input_stage_n;
    logic clear_stage;
    logic reset_stage_n;
    logic reset_done_n;

    always_ff @(posedge clk) begin
      input_stage_n <= reset_in_n;
      clear_stage   <= ~input_stage_n;
      reset_stage_n <= ~clear_stage;
      reset_done_n  <= reset_stage_n;
    end

    assign clear_staged   = clear_stage;
    assign reset_staged_n = reset_done_n;

  end

  // Test bypass
  assign clear   = test_mode ? ~reset_in_n : clear_staged;
  assign reset_n = test_mode ?  reset_in_n : reset_staged_n;

endmodule
