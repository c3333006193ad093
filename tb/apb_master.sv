// ============================================================================
// apb_master.sv : APB3 master for the router testbench
// ============================================================================

`timescale 1ns / 1ps

module apb_master (
    input  logic        pclk,
    input  logic        presetn,
    output logic        psel,
    output logic        penable,
    output logic        pwrite,
    output logic [11:0] paddr,
    output logic [31:0] pwdata,
    input  logic [31:0] prdata,
    input  logic        pready,
    input  logic        pslverr
);

    localparam int  TIMEOUT_CYCLES = 64;
    localparam real DRIVE_DELAY    = 1.0;

    // ------------------------------------------------------------------------
    // Result of the last transfer
    // ------------------------------------------------------------------------

    logic [31:0] read_data   = '0;
    bit          error       = 0;
    bit          completed   = 0;
    bit          cut         = 0;
    bit          timed_out   = 0;
    int          wait_cycles = 0;

    initial begin
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = 1'b0;
        paddr   = '0;
        pwdata  = '0;
    end

    // ------------------------------------------------------------------------
    // One transfer, setup phase from the current pclk edge
    // ------------------------------------------------------------------------

    // The caller starts this task on a pclk edge. Every drive follows its
    // edge by DRIVE_DELAY, so no edge can see a value meant for the next one.
    // With abortable set, an asserting presetn ends the transfer at once, as
    // it would for a master that shares the reset. Without it, the transfer
    // runs through the reset, which is how a setup phase is placed inside it.
    task automatic transfer(input bit          write,
                            input logic [11:0] address,
                            input logic [31:0] data,
                            input bit          abortable);
        read_data   = '0;
        error       = 0;
        completed   = 0;
        cut         = 0;
        timed_out   = 0;
        wait_cycles = 0;

        #(DRIVE_DELAY);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = write ? data : $urandom;

        // setup phase
        if (abortable)
            @(posedge pclk or negedge presetn);
        else
            @(posedge pclk);
        if (abortable && !presetn) begin
            psel    = 1'b0;
            penable = 1'b0;
            cut     = 1;
            return;
        end
        #(DRIVE_DELAY);
        penable = 1'b1;

        // access phase
        forever begin
            if (abortable)
                @(posedge pclk or negedge presetn);
            else
                @(posedge pclk);
            if (abortable && !presetn) begin
                psel    = 1'b0;
                penable = 1'b0;
                cut     = 1;
                return;
            end
            wait_cycles++;
            if (pready === 1'b1) begin
                read_data = prdata;
                error     = (pslverr === 1'b1);
                completed = 1;
                #(DRIVE_DELAY);
                psel      = 1'b0;
                penable   = 1'b0;
                return;
            end
            if (wait_cycles >= TIMEOUT_CYCLES) begin
                timed_out = 1;
                #(DRIVE_DELAY);
                psel      = 1'b0;
                penable   = 1'b0;
                return;
            end
        end
    endtask

endmodule
