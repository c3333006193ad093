// ============================================================================
// scan_shift_tb.sv : shift test through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int  CHAINS       = 8;
    localparam real SHIFT_PERIOD = 40.0;
    localparam int  MAX_CYCLES   = 16384;
    localparam int  RUN_LENGTH   = 32;
    localparam int  PRINT_LIMIT  = 10;

    // ========================================================================
    // Design in shift mode
    // ========================================================================

    // Both clock ports take the one tester source, and the resets stay
    // released, since test_mode routes them to the flops unsynchronized.
    logic              shift_clock = 1'b0;
    logic [CHAINS-1:0] scan_in     = '0;
    logic [CHAINS-1:0] scan_out;

    carrier_router dut (
        .clk         (shift_clock),
        .rst_n       (1'b1),
        .in0_tdata   (32'd0),
        .in0_tvalid  (1'b0),
        .in0_tready  (),
        .in1_tdata   (32'd0),
        .in1_tvalid  (1'b0),
        .in1_tready  (),
        .in2_tdata   (32'd0),
        .in2_tvalid  (1'b0),
        .in2_tready  (),
        .in3_tdata   (32'd0),
        .in3_tvalid  (1'b0),
        .in3_tready  (),
        .out0_tdata  (),
        .out0_tvalid (),
        .out0_tready (1'b0),
        .out1_tdata  (),
        .out1_tvalid (),
        .out1_tready (1'b0),
        .out2_tdata  (),
        .out2_tvalid (),
        .out2_tready (1'b0),
        .out3_tdata  (),
        .out3_tvalid (),
        .out3_tready (1'b0),
        .pclk        (shift_clock),
        .presetn     (1'b1),
        .psel        (1'b0),
        .penable     (1'b0),
        .pwrite      (1'b0),
        .paddr       (12'd0),
        .pwdata      (32'd0),
        .prdata      (),
        .pready      (),
        .pslverr     (),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #(SHIFT_PERIOD / 2.0) shift_clock = ~shift_clock;

    // ========================================================================
    // Chain lengths
    // ========================================================================

    int chain_count;
    int extra_cycles = 256;
    int length [CHAINS];
    int longest;
    int total_cycles;

    task automatic read_chains();
        if (!$value$plusargs("chains=%d", chain_count))
            $fatal(1, "scan shift: no +chains given");
        if (chain_count != CHAINS)
            $fatal(1, "scan shift: the order file has %0d chains, the design %0d scan ports", chain_count, CHAINS);
        void'($value$plusargs("extra=%d", extra_cycles));
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]))
                $fatal(1, "scan shift: no length given for chain %0d", chain);
            if (length[chain] < 1)
                $fatal(1, "scan shift: chain %0d has length %0d", chain, length[chain]);
            if (length[chain] > longest)
                longest = length[chain];
        end
        total_cycles = longest + extra_cycles;
        if (total_cycles > MAX_CYCLES)
            $fatal(1, "scan shift: %0d cycles exceed the bench's %0d", total_cycles, MAX_CYCLES);
    endtask

    // ========================================================================
    // Pattern
    // ========================================================================

    // Runs of 32 bits alternate between a 16-bit LFSR, whose seed differs
    // for every chain, and 0011 repeated at a phase of the chain's own.
    bit pattern [CHAINS][MAX_CYCLES];

    task automatic make_pattern();
        logic [15:0] lfsr;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
            for (int cycle = 0; cycle < total_cycles; cycle++) begin
                lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                if ((cycle / RUN_LENGTH) % 2 == 0)
                    pattern[chain][cycle] = lfsr[0];
                else
                    pattern[chain][cycle] = ((cycle + chain) >> 1) & 1;
            end
        end
    endtask

    // ========================================================================
    // Shift and compare
    // ========================================================================

    // scan_in changes on the falling edge and the chain heads capture it on
    // the next rising edge. The falling edge after rising edge n shows the
    // bit that entered at edge n - length + 1 on scan_out.
    int compared   [CHAINS];
    int mismatches [CHAINS];
    int unknowns   [CHAINS];
    int failures;

    initial begin
        logic expected;
        logic seen;
        int   entered;

        read_chains();
        make_pattern();
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain]    = pattern[chain][0];
            compared[chain]   = 0;
            mismatches[chain] = 0;
            unknowns[chain]   = 0;
        end
        failures = 0;

        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            @(posedge shift_clock);
            @(negedge shift_clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                entered = cycle - length[chain] + 1;
                if (entered >= 0) begin
                    expected = pattern[chain][entered];
                    seen     = scan_out[chain];
                    compared[chain]++;
                    if ($isunknown(seen)) begin
                        unknowns[chain]++;
                    end
                    if (seen !== expected) begin
                        mismatches[chain]++;
                        failures++;
                        if (failures <= PRINT_LIMIT)
                            $display("scan shift: cycle %0d scan_out[%0d] is %b, expected %b (bit %0d of the pattern)",
                                     cycle, chain, seen, expected, entered);
                    end
                end
                if (cycle + 1 < total_cycles)
                    scan_in[chain] = pattern[chain][cycle + 1];
            end
        end

        // ====================================================================
        // Summary
        // ====================================================================
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d  length %5d  compared %5d  mismatches %5d  unknown %5d",
                     chain, length[chain], compared[chain], mismatches[chain], unknowns[chain]);
            if (compared[chain] < extra_cycles) begin
                $display("scan shift: chain %0d compared only %0d bits", chain, compared[chain]);
                failures++;
            end
        end
        if (failures != 0) begin
            $error("scan shift: %0d failures on scan_out", failures);
            $display("SCAN SHIFT FAIL");
        end else begin
            $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, total_cycles);
        end
        $finish;
    end

endmodule
