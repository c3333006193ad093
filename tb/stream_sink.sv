// ============================================================================
// stream_sink.sv : output stream ready driver and protocol checks
// ============================================================================

`timescale 1ns / 1ps

module stream_sink #(
    parameter int STREAM = 0
) (
    input  logic        clk,
    input  int          cycle,
    input  bit          judge,
    input  bit          hold,
    input  int          ready_percent,
    output logic        tready,
    input  logic        tvalid,
    input  logic [31:0] tdata,
    output int          errors
);

    logic        last_valid = 1'b0;
    logic        last_ready = 1'b0;
    logic [31:0] last_data  = '0;

    initial begin
        tready = 1'b0;
        errors = 0;
    end

    // ------------------------------------------------------------------------
    // Ready for the next cycle
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (hold)
            tready <= 1'b0;
        else if (ready_percent >= 100)
            tready <= 1'b1;
        else
            tready <= ($urandom_range(99) < ready_percent);
    end

    // ------------------------------------------------------------------------
    // AXI4-Stream rules on the output
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (judge) begin
            if ($isunknown(tvalid)) begin
                errors <= errors + 1;
                $display("BENCH FAIL: out%0d_tvalid unknown in cycle %0d", STREAM, cycle);
            end else if (last_valid && !last_ready) begin
                if (!tvalid) begin
                    errors <= errors + 1;
                    $display("BENCH FAIL: out%0d_tvalid fell in cycle %0d without a transfer", STREAM, cycle);
                end else if (tdata !== last_data) begin
                    errors <= errors + 1;
                    $display("BENCH FAIL: out%0d_tdata changed from %08h to %08h in cycle %0d while waiting for tready",
                             STREAM, last_data, tdata, cycle);
                end
            end
        end
        last_valid <= judge && tvalid === 1'b1;
        last_ready <= tready;
        last_data  <= tdata;
    end

endmodule
