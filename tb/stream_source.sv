// ============================================================================
// stream_source.sv : input stream driver, paced or running ahead
// ============================================================================

`timescale 1ns / 1ps

module stream_source #(
    parameter int STREAM = 0
) (
    input  logic        clk,
    input  int          cycle,
    input  int          origin,
    input  bit          enable,
    input  int          limit,
    input  bit          random_mode,
    input  int          random_percent,
    input  bit          burst_mode,
    output int          index,
    input  logic [31:0] sample,
    input  logic [31:0] next_sample,
    input  bit          skip,
    output logic        tvalid,
    output logic [31:0] tdata,
    input  logic        tready,
    output int          errors
);

    localparam int SLOT     = 40;
    localparam int LEAD     = 6;
    localparam int DEADLINE = 4;

    // Sample n = 8P + q is written in cycle 40q + 39 of period P.
    function automatic int write_slot(input int n);
        return origin + SLOT * n + SLOT - 1;
    endfunction

    initial begin
        index  = 0;
        tvalid = 1'b0;
        tdata  = '0;
        errors = 0;
    end

    always @(posedge clk) begin
        if (!enable) begin
            tvalid <= 1'b0;
            index  <= 0;
        end else if (random_mode) begin

            // random traffic, held until taken
            if (!tvalid || tready) begin
                tvalid <= ($urandom_range(99) < random_percent);
                tdata  <= $urandom;
            end
            if (tvalid && tready)
                index <= index + 1;

        end else if (burst_mode) begin

            // samples back to back, as far ahead as tready lets them
            if (tvalid && tready) begin
                index  <= index + 1;
                tvalid <= (index + 1 < limit);
                tdata  <= next_sample;
            end else if (!tvalid && index < limit) begin
                tvalid <= 1'b1;
                tdata  <= sample;
            end
            if (tvalid && !tready && cycle == write_slot(index) - DEADLINE) begin
                errors <= errors + 1;
                $display("BENCH FAIL: in%0d sample %0d not accepted %0d cycles before its write slot (cycle %0d), in%0d_tready low",
                         STREAM, index, DEADLINE, write_slot(index), STREAM);
            end

        end else if (tvalid && tready) begin
            tvalid <= 1'b0;
            index  <= index + 1;
        end else if (tvalid) begin

            // late acceptance
            if (cycle == write_slot(index) - DEADLINE) begin
                errors <= errors + 1;
                $display("BENCH FAIL: in%0d sample %0d not accepted %0d cycles before its write slot (cycle %0d), in%0d_tready low",
                         STREAM, index, DEADLINE, write_slot(index), STREAM);
            end

        end else if (origin >= 0 && index < limit && cycle + 1 == write_slot(index) - LEAD) begin
            if (skip) begin
                index <= index + 1;
            end else begin
                tvalid <= 1'b1;
                tdata  <= sample;
            end
        end
    end

endmodule
