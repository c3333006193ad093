// ============================================================================
// reset_state_tb.sv : four-state control outputs after both resets
// ============================================================================

`timescale 1ns / 1ps

module reset_state_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int  STREAMS      = 4;
    localparam real CLK_PERIOD   = 7.2727;
    localparam real PCLK_PERIOD  = 20.0;
    localparam real RESET_START  = 1.0;
    localparam int  CHECK_CYCLES = 400;
    localparam int  PRINT_LIMIT  = 20;
    localparam int  WATCHDOG_NS  = 20000;

    // Minimum lengths: rst_n the longer of 8 clk and 4 pclk cycles, presetn
    // 4 pclk cycles
    localparam real CORE_RESET_LENGTH = (8.0 * CLK_PERIOD > 4.0 * PCLK_PERIOD) ? 8.0 * CLK_PERIOD
                                                                              : 4.0 * PCLK_PERIOD;
    localparam real APB_RESET_LENGTH  = 4.0 * PCLK_PERIOD;

    // The staged clear and then the asynchronous reset have acted four clk
    // edges after rst_n falls.
    localparam int CORE_RESET_EDGES = 4;

    // Accesses whose setup phase starts within this many pclk cycles of the
    // rst_n release may still end with PSLVERR.
    localparam int REFUSAL_CYCLES = 4;

    localparam logic [11:0] STATUS     = 12'h004;
    localparam logic [11:0] FLAGS      = 12'h008;
    localparam logic [11:0] FRAME      = 12'h00C;
    localparam logic [11:0] ID         = 12'h010;
    localparam logic [11:0] MAP_SHADOW = 12'h100;
    localparam logic [11:0] MAP_ACTIVE = 12'h200;
    localparam logic [31:0] ID_VALUE   = 32'h4348_5203;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    // Both resets are unknown until RESET_START, as at power-up
    logic clk     = 1'b0;
    logic pclk    = 1'b0;
    logic rst_n   = 1'bx;
    logic presetn = 1'bx;
    real  pclk_phase = 3.0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        void'($value$plusargs("pclk_phase_ns=%f", pclk_phase));
        #(pclk_phase);
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD / 2.0);
        end
    end

    initial begin
        #(RESET_START);
        rst_n   = 1'b0;
        presetn = 1'b0;
        fork
            #(CORE_RESET_LENGTH) rst_n = 1'b1;
            #(APB_RESET_LENGTH) presetn = 1'b1;
        join
    end

    // ========================================================================
    // Design
    // ========================================================================

    logic [STREAMS-1:0][31:0] in_tdata;
    logic [STREAMS-1:0]       in_tvalid;
    logic [STREAMS-1:0]       in_tready;
    logic [STREAMS-1:0][31:0] out_tdata;
    logic [STREAMS-1:0]       out_tvalid;
    logic [STREAMS-1:0]       out_tready;

    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [11:0] paddr;
    logic [31:0] pwdata;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic [7:0]  scan_out;

    // Sources offer samples on two streams, and two sinks hold tready low,
    // so a control register that reset leaves unknown stays unknown.
    assign in_tvalid  = 4'b0101;
    assign out_tready = 4'b1100;

    always @(posedge clk) begin
        for (int s = 0; s < STREAMS; s++)
            in_tdata[s] <= $urandom;
    end

    carrier_router dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .in0_tdata   (in_tdata[0]),
        .in0_tvalid  (in_tvalid[0]),
        .in0_tready  (in_tready[0]),
        .in1_tdata   (in_tdata[1]),
        .in1_tvalid  (in_tvalid[1]),
        .in1_tready  (in_tready[1]),
        .in2_tdata   (in_tdata[2]),
        .in2_tvalid  (in_tvalid[2]),
        .in2_tready  (in_tready[2]),
        .in3_tdata   (in_tdata[3]),
        .in3_tvalid  (in_tvalid[3]),
        .in3_tready  (in_tready[3]),
        .out0_tdata  (out_tdata[0]),
        .out0_tvalid (out_tvalid[0]),
        .out0_tready (out_tready[0]),
        .out1_tdata  (out_tdata[1]),
        .out1_tvalid (out_tvalid[1]),
        .out1_tready (out_tready[1]),
        .out2_tdata  (out_tdata[2]),
        .out2_tvalid (out_tvalid[2]),
        .out2_tready (out_tready[2]),
        .out3_tdata  (out_tdata[3]),
        .out3_tvalid (out_tvalid[3]),
        .out3_tready (out_tready[3]),
        .pclk        (pclk),
        .presetn     (presetn),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .paddr       (paddr),
        .pwdata      (pwdata),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    apb_master apb (
        .pclk    (pclk),
        .presetn (presetn),
        .psel    (psel),
        .penable (penable),
        .pwrite  (pwrite),
        .paddr   (paddr),
        .pwdata  (pwdata),
        .prdata  (prdata),
        .pready  (pready),
        .pslverr (pslverr)
    );

    // ========================================================================
    // Failures
    // ========================================================================

    int failures = 0;

    function automatic void fail(input string message);
        failures++;
        if (failures <= PRINT_LIMIT)
            $display("reset state: %.1f ns: %s", $realtime, message);
    endfunction

    // ========================================================================
    // clk domain controls
    // ========================================================================

    // The sequencer never starts in this run, so every in*_tready and
    // out*_tvalid must be low as well as known. out*_tdata has a value only
    // while its tvalid is high.
    int  core_edges     = 0;
    bit  core_reset     = 0;
    int  clk_samples    = 0;
    int  release_cycles = 0;

    always @(negedge rst_n) begin
        core_edges = 0;
        core_reset = 1;
    end

    always @(posedge clk) begin
        if (core_reset)
            core_edges++;
    end

    always @(negedge clk) begin
        if (core_reset && core_edges >= CORE_RESET_EDGES) begin
            clk_samples++;
            if (rst_n === 1'b1)
                release_cycles++;
            for (int s = 0; s < STREAMS; s++) begin
                if ($isunknown(in_tready[s]))
                    fail($sformatf("in%0d_tready is %b", s, in_tready[s]));
                else if (in_tready[s])
                    fail($sformatf("in%0d_tready is high while the sequencer is stopped", s));
                if ($isunknown(out_tvalid[s]))
                    fail($sformatf("out%0d_tvalid is %b", s, out_tvalid[s]));
                else if (out_tvalid[s])
                    fail($sformatf("out%0d_tvalid is high with no sample produced", s));
                if (out_tvalid[s] === 1'b1 && $isunknown(out_tdata[s]))
                    fail($sformatf("out%0d_tdata is %h while presented", s, out_tdata[s]));
            end
        end
    end

    // ========================================================================
    // pclk domain controls
    // ========================================================================

    bit apb_reset    = 0;
    int pclk_samples = 0;

    always @(negedge presetn) begin
        apb_reset = 1;
    end

    always @(negedge pclk) begin
        if (apb_reset) begin
            pclk_samples++;
            if ($isunknown(pready))
                fail($sformatf("pready is %b", pready));
            else if (presetn !== 1'b1 && pready)
                fail("pready is high while presetn is asserted");
            if ($isunknown(pslverr))
                fail($sformatf("pslverr is %b", pslverr));
        end
    end

    // ========================================================================
    // Register reads
    // ========================================================================

    int reads = 0;

    task automatic read_register(input string name, input logic [11:0] address, input logic [31:0] expected,
                                 input bit may_refuse);
        apb.transfer(1'b0, address, 32'd0, 1'b0);
        reads++;
        $display("reset state: %.1f ns: read %s %h%s", $realtime, name, apb.read_data,
                 apb.error ? " with PSLVERR" : "");
        if (!apb.completed) begin
            fail($sformatf("read of %s at %h did not complete", name, address));
        end else if ($isunknown(apb.read_data)) begin
            fail($sformatf("read of %s returned %h", name, apb.read_data));
        end else if (apb.error && !may_refuse) begin
            fail($sformatf("read of %s ended with PSLVERR", name));
        end else if (apb.error && apb.read_data !== 32'd0) begin
            fail($sformatf("refused read of %s returned %h, not zero", name, apb.read_data));
        end else if (!apb.error && apb.read_data !== expected) begin
            fail($sformatf("read of %s returned %h, expected %h", name, apb.read_data, expected));
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int cycles;

        // First access in the first pclk cycle after both resets end
        wait (rst_n === 1'b1 && presetn === 1'b1);
        @(posedge pclk);
        read_register("ID", ID, ID_VALUE, 1'b1);

        repeat (REFUSAL_CYCLES + 1) @(posedge pclk);
        read_register("ID", ID, ID_VALUE, 1'b0);
        @(posedge pclk);
        read_register("STATUS", STATUS, 32'd0, 1'b0);
        @(posedge pclk);
        read_register("FLAGS", FLAGS, 32'd0, 1'b0);
        @(posedge pclk);
        read_register("FRAME", FRAME, 32'd0, 1'b0);
        @(posedge pclk);
        read_register("MAP_ACTIVE 37", MAP_ACTIVE + 12'd148, 32'd37, 1'b0);
        @(posedge pclk);
        read_register("MAP_SHADOW 9", MAP_SHADOW + 12'd36, 32'd9, 1'b0);
        @(posedge pclk);
        read_register("STATUS", STATUS, 32'd0, 1'b0);

        cycles = CHECK_CYCLES;
        void'($value$plusargs("cycles=%d", cycles));
        wait (release_cycles >= cycles);
        @(negedge pclk);

        $display("reset state: %0d clk samples, %0d pclk samples, %0d register reads, pclk phase %.2f ns",
                 clk_samples, pclk_samples, reads, pclk_phase);
        if (failures != 0 || clk_samples == 0 || pclk_samples == 0) begin
            $error("reset state: %0d failures", failures);
            $display("RESET STATE FAIL");
        end else begin
            $display("RESET STATE PASS");
        end
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $error("reset state: watchdog at %0d ns", WATCHDOG_NS);
        $display("RESET STATE FAIL");
        $finish;
    end

endmodule
