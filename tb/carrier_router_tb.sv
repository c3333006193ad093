// ============================================================================
// carrier_router_tb.sv : self-checking top-level router testbench
// ============================================================================

`timescale 1ns / 1ps

module carrier_router_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int STREAMS       = 4;
    localparam int MAX_SAMPLES   = 256;
    localparam int SLOT          = 40;
    localparam int PERIOD        = 320;
    localparam int CLEAR_PASS    = 256;
    localparam int LATENCY_LIMIT = 700;
    localparam int SAMPLE_LIMIT  = 40;
    localparam int PRINT_LIMIT   = 30;
    localparam int STOP_LIMIT    = 200;

    localparam logic [11:0] CONTROL    = 12'h000;
    localparam logic [11:0] STATUS     = 12'h004;
    localparam logic [11:0] FLAGS      = 12'h008;
    localparam logic [11:0] FRAME      = 12'h00C;
    localparam logic [11:0] ID         = 12'h010;
    localparam logic [11:0] MAP_SHADOW = 12'h100;
    localparam logic [11:0] MAP_ACTIVE = 12'h200;
    localparam logic [11:0] COEF       = 12'h400;

    localparam logic [31:0] ID_VALUE = 32'h4348_5203;

    localparam logic [31:0] START  = 32'h1;
    localparam logic [31:0] STOP   = 32'h2;
    localparam logic [31:0] COMMIT = 32'h4;

    localparam logic [31:0] RUNNING        = 32'h1;
    localparam logic [31:0] CLEARING       = 32'h2;
    localparam logic [31:0] COMMIT_PENDING = 32'h4;
    localparam logic [31:0] STOP_PENDING   = 32'h8;

    localparam logic [31:0] COMMIT_APPLIED = 32'h1_0000;

    // ========================================================================
    // Run settings
    // ========================================================================

    string test_name   = "workload";
    real   clk_period  = 7.2727;
    real   pclk_period = 20.0;
    real   pclk_phase  = 0.0;
    real   pclk_extra  = 0.0;
    real   core_min_ns = 80.0;
    real   apb_min_ns  = 80.0;
    int    watchdog_cycles = 40000;

    // ========================================================================
    // Ports of the design
    // ========================================================================

    // Both resets start high and fall at time zero, so the asynchronous
    // resets see an edge from a two-state random start as well.
    logic        clk     = 1'b0;
    logic        rst_n   = 1'b1;
    logic        pclk    = 1'b0;
    logic        presetn = 1'b1;

    wire  [31:0] in_tdata  [STREAMS];
    wire  [3:0]  in_tvalid;
    wire  [3:0]  in_tready;
    wire  [31:0] out_tdata [STREAMS];
    wire  [3:0]  out_tvalid;
    wire  [3:0]  out_tready;

    wire         psel;
    wire         penable;
    wire         pwrite;
    wire  [11:0] paddr;
    wire  [31:0] pwdata;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;

    wire  [7:0]  scan_out;

    carrier_router dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .in0_tdata  (in_tdata[0]),
        .in0_tvalid (in_tvalid[0]),
        .in0_tready (in_tready[0]),
        .in1_tdata  (in_tdata[1]),
        .in1_tvalid (in_tvalid[1]),
        .in1_tready (in_tready[1]),
        .in2_tdata  (in_tdata[2]),
        .in2_tvalid (in_tvalid[2]),
        .in2_tready (in_tready[2]),
        .in3_tdata  (in_tdata[3]),
        .in3_tvalid (in_tvalid[3]),
        .in3_tready (in_tready[3]),
        .out0_tdata (out_tdata[0]),
        .out0_tvalid(out_tvalid[0]),
        .out0_tready(out_tready[0]),
        .out1_tdata (out_tdata[1]),
        .out1_tvalid(out_tvalid[1]),
        .out1_tready(out_tready[1]),
        .out2_tdata (out_tdata[2]),
        .out2_tvalid(out_tvalid[2]),
        .out2_tready(out_tready[2]),
        .out3_tdata (out_tdata[3]),
        .out3_tvalid(out_tvalid[3]),
        .out3_tready(out_tready[3]),
        .pclk       (pclk),
        .presetn    (presetn),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .paddr      (paddr),
        .pwdata     (pwdata),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (8'h00),
        .scan_out   (scan_out)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    int cycle      = -1;
    int pclk_edges = 0;
    int origin     = -1;
    bit judge      = 0;
    int errors     = 0;

    // sequencer state as the bench expects it
    bit arm_origin       = 0;
    bit expect_ready_low = 1;
    int ready_low_from   = -1;
    bit outputs_quiet    = 1;
    int core_reset_edges = 0;

    // stream drivers
    bit streams_on       = 0;
    bit source_random    = 0;
    int source_percent   = 3;
    bit source_burst     = 0;
    int source_limit     = 1 << 30;
    bit skip_enable      = 0;
    int sink_percent     = 100;
    int random_from      = -1;
    int random_to        = -1;

    int stall_count      = 0;
    int stall_stream [16];
    int stall_from   [16];
    int stall_to     [16];

    // case tables
    int          frames        = 0;
    int          compare_count = 0;
    logic [15:0] coefficients [256];
    logic [5:0]  map_first    [64];
    logic [5:0]  map_second   [64];
    logic [31:0] input_table  [STREAMS][MAX_SAMPLES];
    logic [31:0] expected     [STREAMS][MAX_SAMPLES];
    logic [31:0] expected_late[STREAMS][MAX_SAMPLES];
    bit          missing      [STREAMS][MAX_SAMPLES];

    // scoreboard
    bit          score_on      = 0;
    bit          defer_compare = 0;
    bit          gap_allowed [STREAMS];
    int          gaps        [STREAMS];
    int          dropped     [STREAMS];
    int          out_next    [STREAMS];
    int          out_cycle   [STREAMS][MAX_SAMPLES];
    logic [31:0] out_data    [STREAMS][MAX_SAMPLES];
    int          in_cycle    [STREAMS][MAX_SAMPLES];
    int          transfers   [STREAMS];

    // last APB transfer
    logic [31:0] apb_rdata = '0;
    bit          apb_error = 0;
    bit          apb_done  = 0;
    bit          apb_cut   = 0;
    int          apb_start = 0;
    int          apb_end   = 0;

    // ========================================================================
    // Reporting
    // ========================================================================

    int source_errors [STREAMS];
    int sink_errors   [STREAMS];

    function automatic void fail(input string message);
        errors++;
        if (errors <= PRINT_LIMIT)
            $display("BENCH FAIL: %s", message);
    endfunction

    function automatic int total_errors();
        int sum = errors;
        for (int s = 0; s < STREAMS; s++)
            sum += source_errors[s] + sink_errors[s];
        return sum;
    endfunction

    task automatic finish_run();
        int total = total_errors();
        $display("FIGURE cycles %0d", cycle);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in run %s", total, test_name);
        $finish;
    endtask

    always @(posedge clk)
        if (total_errors() >= STOP_LIMIT)
            finish_run();

    // ========================================================================
    // Clocks and counters
    // ========================================================================

    task automatic start_clocks();
        fork
            forever #(clk_period / 2.0) clk = ~clk;
            begin
                #(pclk_phase);
                forever begin
                    pclk = 1'b1;
                    #(pclk_period / 2.0);
                    pclk = 1'b0;
                    #(pclk_period / 2.0 + pclk_extra);
                    pclk_extra = 0.0;
                end
            end
        join_none
    endtask

    // Stretch one low phase of pclk to move its edges against clk.
    task automatic shift_pclk(input real shift_ns);
        pclk_extra = shift_ns;
        @(posedge pclk);
        @(posedge pclk);
    endtask

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge pclk)
        pclk_edges <= pclk_edges + 1;

    function automatic real cycle_time(input int at_cycle);
        return clk_period / 2.0 + clk_period * at_cycle;
    endfunction

    function automatic int boundary(input int period_number);
        return origin + PERIOD * period_number;
    endfunction

    function automatic int period_of(input int at_cycle);
        return (at_cycle - origin) / PERIOD;
    endfunction

    task automatic wait_cycle(input int target);
        while (cycle < target)
            @(negedge clk);
    endtask

    // ========================================================================
    // Stream drivers
    // ========================================================================

    int          source_index  [STREAMS];
    wire  [31:0] source_sample [STREAMS];
    wire  [31:0] source_next   [STREAMS];
    wire         source_skip   [STREAMS];
    bit          sink_hold     [STREAMS];
    int          sink_ready    [STREAMS];

    // ready low in the next cycle inside a stall window
    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            sink_hold[s] = 1'b0;
            for (int w = 0; w < 16; w++)
                if (w < stall_count && stall_stream[w] == s && cycle + 1 >= stall_from[w] && cycle + 1 < stall_to[w])
                    sink_hold[s] = 1'b1;
            sink_ready[s] = (cycle + 1 >= random_from && cycle + 1 < random_to) ? sink_percent : 100;
        end
    end

    for (genvar s = 0; s < STREAMS; s++) begin : g_stream

        assign source_sample[s] = (source_index[s] < compare_count) ? input_table[s][source_index[s]] : 32'h0;
        assign source_next[s]   = (source_index[s] + 1 < compare_count) ? input_table[s][source_index[s] + 1] : 32'h0;
        assign source_skip[s]   = skip_enable && source_index[s] < MAX_SAMPLES && missing[s][source_index[s]];

        stream_source #(.STREAM(s)) u_source (
            .clk            (clk),
            .cycle          (cycle),
            .origin         (origin),
            .enable         (streams_on && origin >= 0),
            .limit          (source_limit),
            .random_mode    (source_random),
            .random_percent (source_percent),
            .burst_mode     (source_burst),
            .index          (source_index[s]),
            .sample         (source_sample[s]),
            .next_sample    (source_next[s]),
            .skip           (source_skip[s]),
            .tvalid         (in_tvalid[s]),
            .tdata          (in_tdata[s]),
            .tready         (in_tready[s]),
            .errors         (source_errors[s])
        );

        stream_sink #(.STREAM(s)) u_sink (
            .clk           (clk),
            .cycle         (cycle),
            .judge         (judge && rst_n),
            .hold          (sink_hold[s]),
            .ready_percent (sink_ready[s]),
            .tready        (out_tready[s]),
            .tvalid        (out_tvalid[s]),
            .tdata         (out_tdata[s]),
            .errors        (sink_errors[s])
        );

    end

    task automatic add_stall(input int stream, input int from_cycle, input int slots);
        stall_stream[stall_count] = stream;
        stall_from[stall_count]   = from_cycle;
        stall_to[stall_count]     = from_cycle + SLOT * slots;
        stall_count++;
    endtask

    // ========================================================================
    // Monitors
    // ========================================================================

    // clk-domain reset: ports quiet from the fourth edge
    always @(posedge clk) begin
        if (!rst_n) begin
            if (judge && core_reset_edges >= 3) begin
                if (in_tready !== 4'h0)
                    fail($sformatf("in*_tready = %b in cycle %0d while rst_n is asserted", in_tready, cycle));
                if (out_tvalid !== 4'h0)
                    fail($sformatf("out*_tvalid = %b in cycle %0d while rst_n is asserted", out_tvalid, cycle));
            end
            core_reset_edges <= core_reset_edges + 1;
        end else begin
            core_reset_edges <= 0;
        end
    end

    // input ready while stopped, and the rise at period 0
    always @(posedge clk) begin
        if (judge && rst_n) begin
            if ($isunknown(in_tready))
                fail($sformatf("in*_tready unknown in cycle %0d", cycle));
            else if (expect_ready_low && in_tready != 4'h0)
                fail($sformatf("in*_tready = %b in cycle %0d while the sequencer is stopped", in_tready, cycle));
            else if (arm_origin && in_tready == 4'hF) begin
                origin        <= cycle;
                arm_origin    <= 0;
                outputs_quiet <= 0;
            end else if (arm_origin && in_tready != 4'h0)
                fail($sformatf("in*_tready = %b in cycle %0d: the four streams did not start together", in_tready, cycle));

            if (ready_low_from >= 0 && cycle == ready_low_from - 1 && in_tready != 4'hF && !source_burst)
                fail($sformatf("in*_tready = %b in cycle %0d, before the period boundary of the STOP", in_tready, cycle));
            if (ready_low_from >= 0 && cycle >= ready_low_from && in_tready != 4'h0)
                fail($sformatf("in*_tready = %b in cycle %0d after the STOP took effect in cycle %0d",
                               in_tready, cycle, ready_low_from));
        end
    end

    // input handshakes
    always @(posedge clk) begin
        for (int s = 0; s < STREAMS; s++)
            if (judge && rst_n && in_tvalid[s] && in_tready[s] && !source_random && source_index[s] < MAX_SAMPLES)
                in_cycle[s][source_index[s]] <= cycle;
    end

    // Samples held at the input, accepted and not yet written, while the
    // sources run ahead. The pin register and the two-entry skid buffer take
    // three, and in*_tready must be high again soon after one is left.
    int held_samples [STREAMS];
    int most_held    [STREAMS];
    int ready_low    [STREAMS];
    int room_wait    [STREAMS];

    function automatic int written_samples(input int at_cycle);
        if (origin < 0 || at_cycle < origin + SLOT - 1)
            return 0;
        return (at_cycle - origin - SLOT + 1) / SLOT + 1;
    endfunction

    task automatic reset_burst_counts();
        for (int s = 0; s < STREAMS; s++) begin
            held_samples[s] = 0;
            most_held[s]    = 0;
            ready_low[s]    = 0;
            room_wait[s]    = 0;
        end
    endtask

    always @(posedge clk) begin
        int accepted;
        int held;
        for (int s = 0; s < STREAMS; s++) begin
            if (judge && rst_n && source_burst && streams_on && origin >= 0 && ready_low_from < 0) begin
                accepted = source_index[s] + ((in_tvalid[s] && in_tready[s]) ? 1 : 0);
                held     = accepted - written_samples(cycle);
                if (held > 3)
                    fail($sformatf("in%0d holds %0d samples after cycle %0d, more than its pin register and two-entry skid buffer",
                                   s, held, cycle));
                if (held > most_held[s])
                    most_held[s] = held;
                if (in_tready[s]) begin
                    room_wait[s] = 0;
                end else begin
                    ready_low[s]++;
                    if (held_samples[s] <= 1)
                        room_wait[s]++;
                end
                if (room_wait[s] > 2)
                    fail($sformatf("in%0d_tready low in cycle %0d with %0d sample held for %0d cycles",
                                   s, cycle, held_samples[s], room_wait[s]));
                held_samples[s] = held;
            end
        end
    end

    // output scoreboard
    function automatic void score(input int s, input logic [31:0] data);
        int n = out_next[s];
        int found;

        if (n >= compare_count)
            return;

        if (defer_compare) begin
            out_data[s][n]  = data;
            out_cycle[s][n] = cycle;
            out_next[s]     = n + 1;
            return;
        end

        if (data !== expected[s][n]) begin
            found = -1;
            if (gap_allowed[s])
                for (int m = n + 1; m < compare_count && m <= n + 40; m++)
                    if (found < 0 && data === expected[s][m])
                        found = m;
            if (found >= 0) begin
                gaps[s]++;
                dropped[s] += found - n;
                $display("note: out%0d dropped z[%0d] to z[%0d] in cycle %0d", s, n, found - 1, cycle);
                n = found;
            end else begin
                fail($sformatf("out%0d z[%0d] = %08h in cycle %0d, model %08h", s, n, data, cycle, expected[s][n]));
            end
        end

        out_data[s][n]  = data;
        out_cycle[s][n] = cycle;
        out_next[s]     = n + 1;
    endfunction

    always @(posedge clk) begin
        for (int s = 0; s < STREAMS; s++) begin
            if (judge && rst_n && out_tvalid[s] && out_tready[s]) begin
                transfers[s]++;
                if (outputs_quiet)
                    fail($sformatf("out%0d transfer of %08h in cycle %0d while no output is due", s, out_tdata[s], cycle));
                else if (score_on)
                    score(s, out_tdata[s]);
            end
        end
    end

    task automatic reset_scoreboard();
        for (int s = 0; s < STREAMS; s++) begin
            out_next[s]     = 0;
            gaps[s]         = 0;
            dropped[s]      = 0;
            transfers[s]    = 0;
            for (int n = 0; n < MAX_SAMPLES; n++) begin
                out_cycle[s][n] = -1;
                in_cycle[s][n]  = -1;
                out_data[s][n]  = '0;
            end
        end
        score_on = 1;
    endtask

    task automatic wait_outputs(input int count, input int deadline);
        bit done = 0;
        while (!done && cycle < deadline) begin
            @(negedge clk);
            done = 1;
            for (int s = 0; s < STREAMS; s++)
                if (out_next[s] < count)
                    done = 0;
        end
        for (int s = 0; s < STREAMS; s++)
            if (out_next[s] < count)
                fail($sformatf("out%0d delivered %0d of %0d samples by cycle %0d", s, out_next[s], count, cycle));
    endtask

    // ========================================================================
    // Test vectors
    // ========================================================================

    function automatic int data_lines(input string path);
        int    fd;
        int    count = 0;
        string line;
        fd = $fopen(path, "r");
        if (fd == 0)
            return -1;
        while ($fgets(line, fd) != 0)
            if (line.len() > 1 && line.substr(0, 1) != "//")
                count++;
        $fclose(fd);
        return count;
    endfunction

    task automatic read_words(input string path, input int count, output logic [31:0] words [MAX_SAMPLES]);
        int lines = data_lines(path);
        for (int n = 0; n < MAX_SAMPLES; n++)
            words[n] = '0;
        if (lines != count) begin
            fail($sformatf("%s holds %0d data lines, %0d expected", path, lines, count));
            return;
        end
        $readmemh(path, words, 0, count - 1);
    endtask

    task automatic load_case(input string name);
        string       folder = {"tests/cases/", name};
        logic [31:0] words [MAX_SAMPLES];
        int          fd;
        int          stream;
        int          sample;

        frames        = (name == "impulse") ? 8 : 32;
        compare_count = 8 * frames;

        read_words({folder, "/coefficients.hex"}, 256, words);
        for (int l = 0; l < 256; l++)
            coefficients[l] = words[l][15:0];

        read_words({folder, "/map_first.hex"}, 64, words);
        for (int o = 0; o < 64; o++)
            map_first[o] = words[o][5:0];
        for (int o = 0; o < 64; o++)
            map_second[o] = map_first[o];
        if (name == "workload") begin
            read_words({folder, "/map_second.hex"}, 64, words);
            for (int o = 0; o < 64; o++)
                map_second[o] = words[o][5:0];
        end

        for (int s = 0; s < STREAMS; s++) begin
            read_words($sformatf("%s/input%0d.hex", folder, s), compare_count, words);
            for (int n = 0; n < MAX_SAMPLES; n++)
                input_table[s][n] = words[n];
            read_words($sformatf("%s/output%0d.hex", folder, s), compare_count, words);
            for (int n = 0; n < MAX_SAMPLES; n++)
                expected[s][n] = words[n];
            for (int n = 0; n < MAX_SAMPLES; n++)
                expected_late[s][n] = expected[s][n];
            if (name == "workload") begin
                read_words($sformatf("%s/output%0d_late.hex", folder, s), compare_count, words);
                for (int n = 0; n < MAX_SAMPLES; n++)
                    expected_late[s][n] = words[n];
            end
            for (int n = 0; n < MAX_SAMPLES; n++)
                missing[s][n] = 0;
        end

        if (name == "underrun") begin
            fd = $fopen({folder, "/missing.txt"}, "r");
            if (fd == 0)
                fail({folder, "/missing.txt is missing"});
            else begin
                while ($fscanf(fd, "%d %d", stream, sample) == 2)
                    if (stream >= 0 && stream < STREAMS && sample >= 0 && sample < compare_count)
                        missing[stream][sample] = 1;
                    else
                        fail($sformatf("missing.txt names stream %0d sample %0d", stream, sample));
                $fclose(fd);
            end
        end
    endtask

    // ========================================================================
    // APB access
    // ========================================================================

    apb_master u_apb (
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

    // The setup phase opens at the next pclk edge, or at the current one
    // when the caller is already on it.
    task automatic apb_access(input bit          write,
                              input logic [11:0] address,
                              input logic [31:0] data,
                              input bit          abortable = 1,
                              input bit          at_edge   = 0);
        if (abortable)
            while (presetn !== 1'b1)
                @(posedge pclk);
        if (!at_edge)
            @(posedge pclk);
        apb_start = cycle;
        u_apb.transfer(write, address, data, abortable);
        apb_end   = cycle;
        apb_rdata = u_apb.read_data;
        apb_error = u_apb.error;
        apb_done  = u_apb.completed;
        apb_cut   = u_apb.cut;
        if (u_apb.timed_out)
            fail($sformatf("APB %s of 0x%03h from cycle %0d got no PREADY in 64 pclk cycles",
                           access_name(write), address, apb_start));
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data, input string what);
        apb_access(1, address, data);
        if (apb_done && apb_error)
            fail($sformatf("write of %08h to %s (0x%03h) returned PSLVERR", data, what, address));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value, input string what);
        apb_access(0, address, '0);
        value = apb_rdata;
        if (apb_done && apb_error)
            fail($sformatf("read of %s (0x%03h) returned PSLVERR", what, address));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        read_register(address, data, what);
        if (apb_done && !apb_error && data !== value)
            fail($sformatf("%s (0x%03h) reads %08h in cycle %0d, expected %08h", what, address, data, apb_end, value));
    endtask

    task automatic expect_refused(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
        apb_access(write, address, data);
        if (apb_done && !apb_error)
            fail($sformatf("%s of %s (0x%03h) completed without PSLVERR", access_name(write), what, address));
        else if (apb_done && apb_rdata !== 32'h0)
            fail($sformatf("%s of %s (0x%03h) returned PRDATA %08h with PSLVERR", access_name(write),
                           what, address, apb_rdata));
    endtask

    function automatic string access_name(input bit write);
        return write ? "write" : "read";
    endfunction

    function automatic logic [11:0] map_address(input logic [11:0] base, input int entry);
        return base + 12'(4 * entry);
    endfunction

    function automatic logic [11:0] coef_address(input int word);
        return COEF + 12'(4 * word);
    endfunction

    function automatic logic [31:0] sign_extended(input logic [15:0] value);
        return {{16{value[15]}}, value};
    endfunction

    // ========================================================================
    // Common steps
    // ========================================================================

    // Both resets at their minimum length from time zero; the state before
    // them is arbitrary, so nothing is judged until the fourth clk edge.
    task automatic power_on_reset(input bit hold_core);
        rst_n   = 1'b0;
        presetn = 1'b0;
        fork
            #(core_min_ns);
            begin
                repeat (4) @(posedge clk);
                judge = 1;
            end
        join
        presetn = 1'b1;
        if (!hold_core) begin
            rst_n = 1'b1;
            repeat (8) @(posedge pclk);
        end
    endtask

    task automatic write_coefficients();
        for (int l = 0; l < 256; l++)
            write_register(coef_address(l), {16'($urandom), coefficients[l]}, $sformatf("COEF[%0d]", l));
    endtask

    task automatic write_map(input logic [5:0] table_values [64]);
        for (int o = 0; o < 64; o++)
            write_register(map_address(MAP_SHADOW, o), {26'($urandom), table_values[o]}, $sformatf("MAP_SHADOW[%0d]", o));
    endtask

    task automatic commit_stopped(input logic [5:0] table_values [64]);
        write_register(CONTROL, COMMIT, "CONTROL.COMMIT");
        expect_register(STATUS, 32'h0, "STATUS after COMMIT while stopped");
        for (int o = 0; o < 64; o += 21)
            expect_register(map_address(MAP_ACTIVE, o), {26'h0, table_values[o]}, $sformatf("MAP_ACTIVE[%0d]", o));
    endtask

    task automatic check_frame(input int commit_period);
        logic [31:0] value;
        int          low;
        int          high;
        read_register(FRAME, value, "FRAME");
        if (!apb_done || apb_error)
            return;
        if (origin >= 0) begin
            low  = period_of(apb_start) % 65536;
            high = period_of(apb_end) % 65536;
            if (value[15:0] < low || value[15:0] > high)
                fail($sformatf("FRAME.PERIOD = %0d in cycles %0d to %0d, expected %0d to %0d",
                               value[15:0], apb_start, apb_end, low, high));
        end
        if (commit_period >= 0 && value[31:16] != commit_period)
            fail($sformatf("FRAME.COMMIT_PERIOD = %0d, expected %0d", value[31:16], commit_period));
    endtask

    // START, then period 0 opens 256 cycles after the request is taken.
    task automatic issue_start(output int setup, output int done);
        expect_ready_low = 0;
        arm_origin       = 1;
        origin           = -1;
        write_register(CONTROL, START, "CONTROL.START");
        setup = apb_start;
        done  = apb_end;
    endtask

    task automatic wait_period_zero(input int setup, input int done);
        while (origin < 0 && cycle < done + CLEAR_PASS + 200)
            @(negedge clk);
        if (origin < 0) begin
            fail($sformatf("in*_tready did not rise within %0d cycles of START", CLEAR_PASS + 200));
            finish_run();
        end
        if (origin < setup + CLEAR_PASS || origin > done + CLEAR_PASS + 4)
            fail($sformatf("period 0 opened in cycle %0d, START was taken between cycles %0d and %0d",
                           origin, setup, done));
        streams_on = 1;
    endtask

    task automatic start_sequencer();
        int setup;
        int done;
        issue_start(setup, done);
        wait_period_zero(setup, done);
    endtask

    task automatic bring_up();
        power_on_reset(0);
        write_coefficients();
        write_map(map_first);
        commit_stopped(map_first);
        reset_scoreboard();
        start_sequencer();
    endtask

    // COMMIT in the middle of a period, so it is applied at the next boundary.
    task automatic commit_mid_period(input int period_number);
        wait_cycle(boundary(period_number) + 100);
        write_register(CONTROL, COMMIT, "CONTROL.COMMIT");
        if (apb_end >= boundary(period_number + 1))
            fail($sformatf("COMMIT of period %0d completed after its boundary", period_number));
        expect_register(STATUS, RUNNING | COMMIT_PENDING, "STATUS with a commit pending");
        wait_cycle(boundary(period_number + 1) + 100);
        expect_register(STATUS, RUNNING, "STATUS after the commit");
        check_frame(period_number + 1);
    endtask

    task automatic expect_reset_state(input string after);
        expect_register(STATUS, 32'h0, {"STATUS after ", after});
        expect_register(FLAGS, 32'h0, {"FLAGS after ", after});
        expect_register(FRAME, 32'h0, {"FRAME after ", after});
        for (int o = 0; o < 63; o += 9) begin
            expect_register(map_address(MAP_ACTIVE, o), 32'(o), $sformatf("MAP_ACTIVE[%0d] after %s", o, after));
            expect_register(map_address(MAP_SHADOW, o + 1), 32'(o + 1), $sformatf("MAP_SHADOW[%0d] after %s", o + 1, after));
        end
    endtask

    // Map, commit and START again after a core reset, then compare the
    // first frames of the new run.
    task automatic restart_and_compare(input int samples);
        source_random = 0;
        random_from   = -1;
        random_to     = -1;
        write_map(map_first);
        commit_stopped(map_first);
        reset_scoreboard();
        start_sequencer();
        wait_outputs(samples, boundary(3 + samples / 8 + 2));
    endtask

    // Bookkeeping at an asserting rst_n: the streams restart with the run.
    task automatic core_reset_begins();
        rst_n            = 1'b0;
        streams_on       = 0;
        score_on         = 0;
        arm_origin       = 0;
        origin           = -1;
        expect_ready_low = 1;
        outputs_quiet    = 1;
    endtask

    // ========================================================================
    // Figures
    // ========================================================================

    function automatic int frame_latency(input int s_out, input int k);
        int first_in = -1;
        for (int s = 0; s < STREAMS; s++)
            if (in_cycle[s][8 * k + 7] >= 0 && (first_in < 0 || in_cycle[s][8 * k + 7] < first_in))
                first_in = in_cycle[s][8 * k + 7];
        if (first_in < 0 || out_cycle[s_out][8 * k] < 0)
            return -1;
        return out_cycle[s_out][8 * k] - first_in;
    endfunction

    task automatic report_figures();
        int worst_latency = 0;
        int worst_period  = 0;
        int latency;
        int span;
        int first = compare_count - 64;
        int last  = compare_count - 1;

        for (int k = 0; k < frames; k++)
            for (int s = 0; s < STREAMS; s++) begin
                latency = frame_latency(s, k);
                if (latency < 0)
                    fail($sformatf("no latency for frame %0d on out%0d", k, s));
                else if (latency > worst_latency)
                    worst_latency = latency;
            end

        for (int s = 0; s < STREAMS; s++) begin
            span = out_cycle[s][last] - out_cycle[s][first];
            if (out_cycle[s][last] < 0 || out_cycle[s][first] < 0)
                fail($sformatf("out%0d has no steady-state samples to measure", s));
            else if ((span + (last - first) - 1) / (last - first) > worst_period)
                worst_period = (span + (last - first) - 1) / (last - first);
            for (int n = 9; n <= last; n++)
                if (out_cycle[s][n] >= 0 && out_cycle[s][n - 1] >= 0 && out_cycle[s][n] - out_cycle[s][n - 1] != SLOT)
                    fail($sformatf("out%0d z[%0d] followed z[%0d] after %0d cycles with out%0d_tready high",
                                   s, n, n - 1, out_cycle[s][n] - out_cycle[s][n - 1], s));
        end

        $display("FIGURE sample_period_cycles %0d", worst_period);
        $display("FIGURE latency_cycles %0d", worst_latency);
        if (worst_period > SAMPLE_LIMIT)
            fail($sformatf("sample period of %0d cycles exceeds %0d", worst_period, SAMPLE_LIMIT));
        if (worst_latency > LATENCY_LIMIT)
            fail($sformatf("latency of %0d cycles exceeds %0d", worst_latency, LATENCY_LIMIT));
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================

    task automatic test_workload();
        load_case("workload");
        bring_up();

        wait_cycle(boundary(2) + 10);
        write_map(map_second);
        commit_mid_period(17);

        wait_outputs(compare_count, boundary(frames + 4));
        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after the workload");
        expect_register(STATUS, RUNNING, "STATUS after the workload");
        check_frame(18);
        report_figures();

        // steady traffic, for the activity window of power analysis
        $display("FIGURE traffic_from_ns %0d", $rtoi(cycle_time(boundary(2))));
        $display("FIGURE traffic_to_ns %0d", $rtoi(cycle_time(boundary(frames + 2))));
    endtask

    // ========================================================================
    // Run: mapchange
    // ========================================================================

    // A MAP_SHADOW write, then COMMIT opening near a period boundary. The
    // commit may be taken on either side, so only the pair of periods in
    // which it can be applied is known.
    task automatic commit_near(input  int         period_number,
                               input  int         offset,
                               input  int         entry,
                               input  logic [5:0] value,
                               output int         low,
                               output int         high);
        wait_cycle(boundary(period_number) + offset - 19);
        write_register(map_address(MAP_SHADOW, entry), {26'h0, value}, $sformatf("MAP_SHADOW[%0d]", entry));
        write_register(CONTROL, COMMIT, "CONTROL.COMMIT");
        low  = period_of(apb_start) + 1;
        high = period_of(apb_end) + 1;
    endtask

    task automatic check_commit_period(input int low, input int high, output int applied);
        logic [31:0] value;
        wait_cycle(boundary(high) + 60);
        read_register(FRAME, value, "FRAME");
        applied = value[31:16];
        if (applied < low || applied > high)
            fail($sformatf("FRAME.COMMIT_PERIOD = %0d, the COMMIT could only be applied in period %0d to %0d",
                           applied, low, high));
        expect_register(STATUS, RUNNING, "STATUS after a commit near a boundary");
    endtask

    task automatic test_mapchange();
        int offsets [8] = '{-22, -17, -13, -9, -6, -3, 0, 3};
        int sweep   [8] = '{4, 6, 8, 10, 21, 23, 25, 27};
        int low;
        int high;
        int applied;
        int entry = -1;
        int switch_period;

        load_case("workload");
        defer_compare = 1;
        bring_up();

        for (int o = 0; o < 64; o++)
            if (entry < 0 && map_second[o] != map_first[o])
                entry = o;
        if (entry < 0)
            fail("map_second equals map_first");

        // commits that copy an unchanged shadow
        for (int i = 0; i < 4; i++) begin
            commit_near(sweep[i], offsets[i], 17 * i, map_first[17 * i], low, high);
            check_commit_period(low, high, applied);
            $display("note: commit opened at offset %0d of boundary %0d, applied at period %0d",
                     offsets[i], sweep[i], applied);
        end

        // second map except one entry, which lands with the commit
        wait_cycle(boundary(11) + 10);
        for (int o = 0; o < 64; o++)
            if (o != entry)
                write_register(map_address(MAP_SHADOW, o), {26'h0, map_second[o]}, $sformatf("MAP_SHADOW[%0d]", o));
        if (cycle > boundary(18) - 60)
            fail("second map was not written before period 18");
        commit_near(18, -8, entry, map_second[entry], low, high);
        check_commit_period(low, high, switch_period);
        if (switch_period != 18 && switch_period != 19)
            fail($sformatf("second map applied at period %0d, only 18 or 19 can be judged", switch_period));
        $display("note: second map applied at period %0d, from frame %0d", switch_period, switch_period - 2);

        for (int i = 4; i < 8; i++) begin
            commit_near(sweep[i], offsets[i], 17 * (i - 4) + 5, map_second[17 * (i - 4) + 5], low, high);
            check_commit_period(low, high, applied);
            $display("note: commit opened at offset %0d of boundary %0d, applied at period %0d",
                     offsets[i], sweep[i], applied);
        end

        wait_outputs(compare_count, boundary(frames + 4));

        for (int s = 0; s < STREAMS; s++)
            for (int n = 0; n < compare_count; n++) begin
                logic [31:0] model_value = (switch_period == 19) ? expected_late[s][n] : expected[s][n];
                if (out_cycle[s][n] >= 0 && out_data[s][n] !== model_value)
                    fail($sformatf("out%0d z[%0d] = %08h, model %08h with the switch at period %0d",
                                   s, n, out_data[s][n], model_value, switch_period));
            end
    endtask

    // ========================================================================
    // Run: stalls
    // ========================================================================

    function automatic bit disturbed(input int s, input int at_cycle);
        for (int w = 0; w < stall_count; w++)
            if (stall_stream[w] == s && at_cycle >= stall_from[w] && at_cycle < stall_to[w] + PERIOD)
                return 1;
        return at_cycle >= random_from && at_cycle < random_to + PERIOD;
    endfunction

    task automatic test_stalls();
        // stream, period, slot, slots
        int plan [12][4] = '{
            '{0,  4, 2, 1}, '{1,  4, 5, 2}, '{2,  5, 0, 3}, '{3,  5, 6, 3},
            '{0,  8, 7, 3}, '{1,  9, 3, 1}, '{2,  9, 6, 2}, '{3, 10, 1, 1},
            '{0, 13, 4, 2}, '{1, 13, 7, 3}, '{2, 14, 2, 1}, '{3, 14, 5, 2}
        };
        int latency;
        int baseline;
        int checked = 0;
        int worst   = 0;

        load_case("workload");
        bring_up();

        for (int i = 0; i < 12; i++)
            add_stall(plan[i][0], boundary(plan[i][1]) + SLOT * plan[i][2], plan[i][3]);
        sink_percent = 60;
        random_from  = boundary(19);
        random_to    = boundary(25);

        wait_cycle(boundary(2) + 10);
        write_map(map_second);
        commit_mid_period(17);

        wait_outputs(compare_count, boundary(frames + 5));
        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after the stalls");

        // Each missed slot is a credit, so once out*_tready is high again the
        // backlog of a stall of several slots leaves in consecutive cycles.
        for (int i = 0; i < 12; i++) begin
            int s        = plan[i][0];
            int slots    = plan[i][3];
            int released = boundary(plan[i][1]) + SLOT * (plan[i][2] + slots);
            int first    = -1;
            int run      = 0;
            for (int n = 0; n < compare_count; n++)
                if (first < 0 && out_cycle[s][n] >= released)
                    first = n;
            if (first < 0) begin
                fail($sformatf("out%0d sent nothing after its stall ended in cycle %0d", s, released));
                continue;
            end
            while (first + run < compare_count && out_cycle[s][first + run] == released + run)
                run++;
            if (run < slots)
                fail($sformatf("out%0d sent %0d samples back to back from cycle %0d after a stall of %0d slots, z[%0d] followed in cycle %0d",
                               s, run, released, slots, first + run,
                               (first + run < compare_count) ? out_cycle[s][first + run] : -1));
            $display("note: out%0d caught up %0d samples in consecutive cycles after a stall of %0d slots",
                     s, run, slots);
        end

        // Credits let a stream catch up completely, so one frame after a
        // stall its latency is back at the undisturbed value of frame 0.
        for (int s = 0; s < STREAMS; s++) begin
            baseline = frame_latency(s, 0);
            for (int k = 0; k < frames; k++) begin
                latency = frame_latency(s, k);
                if (latency < 0 || disturbed(s, out_cycle[s][8 * k]))
                    continue;
                checked++;
                if (latency > worst)
                    worst = latency;
                if (latency > LATENCY_LIMIT)
                    fail($sformatf("out%0d frame %0d latency %0d cycles, more than one frame after a stall",
                                   s, k, latency));
                else if (latency != baseline)
                    fail($sformatf("out%0d frame %0d latency %0d cycles one frame after a stall, %0d before it",
                                   s, k, latency, baseline));
            end
        end
        $display("note: worst latency %0d cycles over %0d frames outside the stalls", worst, checked);
    endtask

    // ========================================================================
    // Run: core_reset
    // ========================================================================

    task automatic core_reset_in_traffic(input real offset_ns);
        int          released_at;
        bit          first_refused;
        string       outcome;
        logic [31:0] value;

        @(posedge clk);
        #(offset_ns);
        core_reset_begins();
        #(core_min_ns);
        rst_n = 1'b1;
        released_at = pclk_edges;

        // access in the first pclk cycle after the release
        @(posedge pclk);
        apb_access(1, map_address(MAP_SHADOW, 0), 32'h2A, 1, 1);
        if (!apb_done)
            fail("APB write in the first pclk cycle after rst_n did not complete");
        first_refused = apb_error;
        outcome       = first_refused ? "refused" : "served";
        $display("note: write in the first pclk cycle after rst_n %s", outcome);

        // served normally from the fifth pclk cycle
        do
            @(posedge pclk);
        while (pclk_edges - released_at + 1 < 5);
        apb_access(0, ID, '0, 1, 1);
        if (!apb_done || apb_error || apb_rdata !== ID_VALUE)
            fail($sformatf("ID read from the fifth pclk cycle after rst_n: error %0d, data %08h",
                           apb_error, apb_rdata));

        read_register(map_address(MAP_SHADOW, 0), value, "MAP_SHADOW[0]");
        if (value !== (first_refused ? 32'h0 : 32'h2A))
            fail($sformatf("MAP_SHADOW[0] = %08h after a write that was %s", value, outcome));
        write_register(map_address(MAP_SHADOW, 0), 32'h0, "MAP_SHADOW[0]");
        expect_reset_state("rst_n");
    endtask

    // rst_n at its minimum length in each clk cycle of a MAP_SHADOW write.
    // The reset sets the map to the identity and the write is never served
    // after it, so the entry must read its own index afterwards.
    task automatic shadow_write_cut_by_core_reset();
        logic [31:0] value;
        int          target;
        logic [5:0]  new_value;
        int          released_at;
        int          length;
        int          refused = 0;
        int          points  = 0;

        write_register(map_address(MAP_SHADOW, 0), 32'h0, "MAP_SHADOW[0]");
        length = apb_end - apb_start + 3;

        for (int pass = 0; pass < 2; pass++) begin
            if (pass == 1)
                shift_pclk(6.1);
            for (int k = 0; k <= length; k++) begin
                target    = (11 * k + 3 + pass) % 64;
                new_value = 6'(target) ^ 6'h2A;

                fork
                    apb_access(1, map_address(MAP_SHADOW, target), {26'($urandom), new_value});
                    begin
                        @(posedge pclk);
                        @(posedge clk);
                        repeat (k) @(posedge clk);
                        #(clk_period * (k % 3) / 4.0 + 0.4);
                        core_reset_begins();
                        #(core_min_ns);
                        rst_n = 1'b1;
                        released_at = pclk_edges;
                    end
                join
                if (!apb_done)
                    fail($sformatf("MAP_SHADOW[%0d] write cut by rst_n in cycle %0d did not complete", target, k));
                if (apb_error)
                    refused++;

                wait (rst_n === 1'b1);
                do
                    @(posedge pclk);
                while (pclk_edges - released_at + 1 < 7);
                read_register(map_address(MAP_SHADOW, target), value, $sformatf("MAP_SHADOW[%0d]", target));
                if (value !== 32'(target))
                    fail($sformatf("MAP_SHADOW[%0d] = %08h after rst_n in cycle %0d of a write of %02h, expected its reset value %02h",
                                   target, value, k, new_value, target));
                points++;
            end
        end
        $display("note: %0d MAP_SHADOW writes cut by rst_n, %0d returned PSLVERR", points, refused);
        expect_reset_state("rst_n in MAP_SHADOW writes");
    endtask

    task automatic test_core_reset();
        load_case("workload");
        bring_up();

        wait_cycle(boundary(6) + 137);
        core_reset_in_traffic(1.3);
        restart_and_compare(48);

        shift_pclk(6.1);
        wait_cycle(boundary(4) + 201);
        core_reset_in_traffic(4.6);
        restart_and_compare(48);

        shadow_write_cut_by_core_reset();
    endtask

    // ========================================================================
    // Run: apb_reset
    // ========================================================================

    task automatic test_apb_reset();
        logic [5:0]  shadow [64];
        logic [5:0]  cut_value;
        logic [5:0]  last_value;
        logic [31:0] value;

        load_case("workload");
        bring_up();
        for (int o = 0; o < 64; o++)
            shadow[o] = map_first[o];
        cut_value  = map_first[9] + 6'd1;
        last_value = map_first[10] + 6'd1;

        // presetn cuts a write, then a setup phase in its last cycle
        wait_cycle(boundary(3) + 60);
        fork
            begin
                apb_access(1, map_address(MAP_SHADOW, 9), {26'h0, cut_value});
                if (!apb_cut)
                    @(negedge presetn);
                repeat (3) @(posedge pclk);
                apb_access(1, map_address(MAP_SHADOW, 10), {26'h0, last_value}, 0, 1);
                if (!apb_done || apb_error)
                    fail($sformatf("write with its setup phase in the last presetn cycle: done %0d, error %0d",
                                   apb_done, apb_error));
                else
                    shadow[10] = last_value;
            end
            begin
                repeat (3) @(posedge pclk);
                #3.0;
                presetn = 1'b0;
                repeat (4) @(posedge pclk);
                #3.0;
                presetn = 1'b1;
            end
        join

        // setup phase in the first cycle after presetn
        wait_cycle(boundary(5) + 90);
        @(posedge pclk);
        #3.0;
        presetn = 1'b0;
        repeat (4) @(posedge pclk);
        fork
            begin
                #3.0;
                presetn = 1'b1;
            end
            apb_access(0, ID, '0, 0, 1);
        join
        if (!apb_done || apb_error || apb_rdata !== ID_VALUE)
            fail($sformatf("ID read in the first cycle after presetn: done %0d, error %0d, data %08h",
                           apb_done, apb_error, apb_rdata));

        // map, flags and sequencer untouched
        read_register(map_address(MAP_SHADOW, 9), value, "MAP_SHADOW[9]");
        if (value[5:0] != map_first[9] && value[5:0] != cut_value)
            fail($sformatf("MAP_SHADOW[9] = %0d after a write cut by presetn, expected %0d or %0d",
                           value, map_first[9], cut_value));
        shadow[9] = value[5:0];
        for (int o = 0; o < 64; o++)
            expect_register(map_address(MAP_SHADOW, o), {26'h0, shadow[o]}, $sformatf("MAP_SHADOW[%0d] after presetn", o));
        for (int o = 0; o < 64; o += 7)
            expect_register(map_address(MAP_ACTIVE, o), {26'h0, map_first[o]}, $sformatf("MAP_ACTIVE[%0d] after presetn", o));
        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after presetn");
        expect_register(STATUS, RUNNING, "STATUS after presetn");
        check_frame(0);

        write_map(map_second);
        commit_mid_period(17);
        wait_outputs(compare_count, boundary(frames + 4));
    endtask

    // ========================================================================
    // Run: both_resets
    // ========================================================================

    bit stop_random = 0;

    task automatic random_apb_traffic(output logic [31:0] flags_seen);
        logic [5:0]  shadow [64];
        logic [31:0] data;
        int          entry;
        int          choice;

        flags_seen = '0;
        for (int o = 0; o < 64; o++)
            shadow[o] = map_first[o];

        while (!stop_random) begin
            choice = $urandom_range(9);
            entry  = $urandom_range(63);
            data   = $urandom;
            case (choice)
                0: apb_access(0, ID, '0);
                1: apb_access(0, STATUS, '0);
                2: apb_access(0, FLAGS, '0);
                3: apb_access(0, map_address(MAP_SHADOW, entry), '0);
                4: apb_access(1, map_address(MAP_SHADOW, entry), data);
                5: apb_access(1, FLAGS, data);
                6: apb_access(1, CONTROL, COMMIT);
                7: apb_access(0, coef_address(entry * 4), '0);
                8: apb_access(1, coef_address(entry * 4), data);
                default: apb_access(0, 12'h800 + 12'(entry * 4), '0);
            endcase
            if (stop_random || !apb_done)
                break;

            case (choice)
                0: if (apb_error || apb_rdata !== ID_VALUE)
                       fail($sformatf("ID read returned %08h, error %0d", apb_rdata, apb_error));
                1: if (apb_error || apb_rdata[0] !== 1'b1 || apb_rdata[31:3] !== '0 || apb_rdata[1] !== 1'b0)
                       fail($sformatf("STATUS read %08h while running, error %0d", apb_rdata, apb_error));
                2: begin
                       if (apb_error || (apb_rdata & 32'hFFFE_F0F0) !== '0)
                           fail($sformatf("FLAGS read %08h, error %0d", apb_rdata, apb_error));
                       flags_seen |= apb_rdata;
                   end
                3: if (apb_error || apb_rdata !== {26'h0, shadow[entry]})
                       fail($sformatf("MAP_SHADOW[%0d] read %08h, expected %02h", entry, apb_rdata, shadow[entry]));
                4: begin
                       if (apb_error)
                           fail($sformatf("MAP_SHADOW[%0d] write refused", entry));
                       shadow[entry] = data[5:0];
                   end
                5, 6: if (apb_error)
                          fail($sformatf("write of choice %0d refused", choice));
                default: if (!apb_error || apb_rdata !== '0)
                             fail($sformatf("access of choice %0d to an unmapped or busy location: error %0d, data %08h",
                                            choice, apb_error, apb_rdata));
            endcase
        end
    endtask

    task automatic test_both_resets();
        logic [31:0] flags_seen;

        load_case("workload");
        bring_up();

        score_on       = 0;
        source_random  = 1;
        source_percent = 3;
        sink_percent   = 50;
        random_from    = 0;
        random_to      = 1 << 30;

        fork
            random_apb_traffic(flags_seen);
            begin
                wait_cycle(boundary(5) + 173);
                @(posedge clk);
                #2.2;
                stop_random = 1;
                presetn     = 1'b0;
                core_reset_begins();
                #(core_min_ns);
                rst_n   = 1'b1;
                presetn = 1'b1;
            end
        join
        $display("note: FLAGS read %08h in the random traffic before the resets", flags_seen);

        repeat (8) @(posedge pclk);
        expect_register(ID, ID_VALUE, "ID after both resets");
        expect_reset_state("both resets");
        restart_and_compare(48);
    endtask

    // ========================================================================
    // Run: reset_in_write
    // ========================================================================

    task automatic test_reset_in_write();
        logic [5:0]  shadow [64];
        logic [31:0] value;
        int          target;
        logic [5:0]  new_value;
        real         offset_ns;
        int          length;
        int          points = 0;
        int          taken  = 0;

        power_on_reset(0);
        for (int o = 0; o < 64; o++)
            shadow[o] = 6'(o);

        // length of an undisturbed write, setup phase included
        write_register(map_address(MAP_SHADOW, 0), 32'h0, "MAP_SHADOW[0]");
        length = u_apb.wait_cycles + 1;
        $display("note: MAP_SHADOW write takes %0d pclk cycles", length);

        for (int pass = 0; pass < 2; pass++) begin
            if (pass == 1)
                shift_pclk(3.3);
            offset_ns = (pass == 0) ? 4.0 : 13.0;

            for (int k = 0; k <= length; k++) begin
                target    = 1 + 2 * k + pass;
                new_value = 6'(target + 29);
                expect_register(map_address(MAP_SHADOW, target), {26'h0, shadow[target]},
                                $sformatf("MAP_SHADOW[%0d] before its write", target));

                fork
                    apb_access(1, map_address(MAP_SHADOW, target), {26'($urandom), new_value});
                    begin
                        @(posedge pclk);
                        repeat (k) @(posedge pclk);
                        #(offset_ns);
                        presetn = 1'b0;
                        #(apb_min_ns);
                        presetn = 1'b1;
                    end
                join
                if (apb_done && !apb_error)
                    shadow[target] = new_value;

                read_register(map_address(MAP_SHADOW, target), value, $sformatf("MAP_SHADOW[%0d]", target));
                if (value !== {26'h0, shadow[target]} && value !== {26'h0, new_value})
                    fail($sformatf("MAP_SHADOW[%0d] = %08h after presetn in cycle %0d of its write, expected %02h or %02h",
                                   target, value, k, shadow[target], new_value));
                if (value[5:0] == new_value)
                    taken++;
                shadow[target] = value[5:0];
                points++;
            end
        end
        $display("note: %0d of %0d writes cut by presetn took effect", taken, points);

        for (int o = 0; o < 64; o++)
            expect_register(map_address(MAP_SHADOW, o), {26'h0, shadow[o]}, $sformatf("MAP_SHADOW[%0d]", o));
        for (int o = 0; o < 64; o++)
            expect_register(map_address(MAP_ACTIVE, o), 32'(o), $sformatf("MAP_ACTIVE[%0d]", o));
        expect_register(CONTROL, 32'h0, "CONTROL");
        expect_register(STATUS, 32'h0, "STATUS");
        expect_register(FLAGS, 32'h0, "FLAGS");
        expect_register(FRAME, 32'h0, "FRAME");
        expect_register(ID, ID_VALUE, "ID");
    endtask

    // ========================================================================
    // Run: reset_in_coef
    // ========================================================================

    task automatic test_reset_in_coef();
        logic [15:0] contents [256];
        logic [31:0] value;
        int          target;
        logic [15:0] new_value;
        int          released_at;
        int          length;
        int          points  = 0;
        int          taken   = 0;
        int          refused = 0;

        load_case("workload");
        power_on_reset(0);
        write_coefficients();
        for (int l = 0; l < 256; l++)
            contents[l] = coefficients[l];

        // length of an undisturbed write in clk cycles, setup phase included
        length = apb_end - apb_start + 3;
        $display("note: COEF write takes about %0d clk cycles", length);

        for (int k = 0; k <= length; k++) begin
            target    = (37 * k + 5) % 256;
            new_value = contents[target] ^ 16'hA5A5 ^ 16'(k);
            expect_register(coef_address(target), sign_extended(contents[target]),
                            $sformatf("COEF[%0d] before its write", target));

            fork
                apb_access(1, coef_address(target), {16'($urandom), new_value});
                begin
                    @(posedge pclk);
                    @(posedge clk);
                    repeat (k) @(posedge clk);
                    #(clk_period * (k % 3) / 4.0 + 0.4);
                    core_reset_begins();
                    #(core_min_ns);
                    rst_n = 1'b1;
                    released_at = pclk_edges;
                end
            join
            if (!apb_done)
                fail($sformatf("COEF[%0d] write cut by rst_n in cycle %0d did not complete", target, k));
            if (apb_error)
                refused++;

            wait (rst_n === 1'b1);
            do
                @(posedge pclk);
            while (pclk_edges - released_at + 1 < 7);
            read_register(coef_address(target), value, $sformatf("COEF[%0d]", target));
            if (value !== sign_extended(contents[target]) && value !== sign_extended(new_value))
                fail($sformatf("COEF[%0d] = %08h after rst_n in cycle %0d of its write, expected %04h or %04h",
                               target, value, k, contents[target], new_value));
            if (value[15:0] == new_value)
                taken++;
            contents[target] = value[15:0];
            points++;
        end
        $display("note: %0d of %0d coefficient writes cut by rst_n took effect, %0d returned PSLVERR",
                 taken, points, refused);

        for (int l = 0; l < 256; l++)
            expect_register(coef_address(l), sign_extended(contents[l]), $sformatf("COEF[%0d]", l));
    endtask

    // ========================================================================
    // Run: underrun_overrun
    // ========================================================================

    task automatic test_underrun_overrun();
        int          checkpoints [5] = '{3, 7, 14, 24, 33};
        logic [31:0] model_flags = '0;
        int          previous    = 0;
        int          period_number;

        load_case("underrun");
        skip_enable    = 1;
        gap_allowed[0] = 1;
        bring_up();
        model_flags = COMMIT_APPLIED;

        // out0 held until its FIFO overflows
        add_stall(0, boundary(4), 2 * PERIOD / SLOT);

        for (int i = 0; i < 5; i++) begin
            period_number = checkpoints[i];
            for (int s = 0; s < STREAMS; s++)
                for (int n = 8 * previous; n < 8 * period_number && n < compare_count; n++)
                    if (missing[s][n])
                        model_flags[s] = 1'b1;
            if (period_number == 7)
                model_flags[8] = 1'b1;
            previous = period_number;

            wait_cycle(boundary(period_number) + 2);
            expect_register(FLAGS, model_flags, $sformatf("FLAGS in period %0d", period_number));

            if (period_number == 7) begin
                write_register(FLAGS, 32'h100, "FLAGS.OVERRUN[0]");
                model_flags[8] = 1'b0;
                expect_register(FLAGS, model_flags, "FLAGS after clearing OVERRUN[0]");
            end
            if (period_number == 14) begin
                write_register(FLAGS, 32'h0, "FLAGS with no bit set");
                expect_register(FLAGS, model_flags, "FLAGS after a write of zero");
                write_register(FLAGS, model_flags & ~COMMIT_APPLIED, "FLAGS.UNDERRUN");
                model_flags = COMMIT_APPLIED;
                expect_register(FLAGS, model_flags, "FLAGS after clearing UNDERRUN");
            end
            if (period_number == 33) begin
                write_register(FLAGS, 32'hFFFF_FFFF, "FLAGS");
                model_flags = '0;
                expect_register(FLAGS, model_flags, "FLAGS after clearing every bit");
            end
        end

        wait_outputs(compare_count, boundary(frames + 4));
        for (int s = 1; s < STREAMS; s++)
            if (gaps[s] != 0)
                fail($sformatf("out%0d dropped samples", s));
        if (gaps[0] != 1 || dropped[0] < 1)
            fail($sformatf("out0 overrun dropped %0d samples in %0d runs, expected one run", dropped[0], gaps[0]));
        $display("note: out0 dropped %0d samples while held", dropped[0]);
    endtask

    // ========================================================================
    // Run: registers
    // ========================================================================

    // COMMIT pending, then a MAP_SHADOW write near the boundary: included in
    // the copy only when taken before the boundary cycle.
    task automatic shadow_write_near(input int period_number, input int offset, input int entry, input logic [5:0] value);
        logic [31:0] previous;
        logic [31:0] after;
        int          write_setup;
        int          write_done;

        read_register(map_address(MAP_ACTIVE, entry), previous, "MAP_ACTIVE");
        wait_cycle(boundary(period_number) - 150);
        write_register(CONTROL, COMMIT, "CONTROL.COMMIT");
        wait_cycle(boundary(period_number) + offset);
        write_register(map_address(MAP_SHADOW, entry), {26'h0, value}, $sformatf("MAP_SHADOW[%0d]", entry));
        write_setup = apb_start;
        write_done  = apb_end;
        wait_cycle(boundary(period_number) + 60);
        read_register(map_address(MAP_ACTIVE, entry), after, $sformatf("MAP_ACTIVE[%0d]", entry));
        if (write_done < boundary(period_number) && after !== {26'h0, value})
            fail($sformatf("MAP_SHADOW[%0d] write done in cycle %0d missed the copy at boundary %0d (cycle %0d)",
                           entry, write_done, period_number, boundary(period_number)));
        if (write_setup >= boundary(period_number) && after !== previous)
            fail($sformatf("MAP_SHADOW[%0d] write opened in cycle %0d entered the copy at boundary %0d (cycle %0d)",
                           entry, write_setup, period_number, boundary(period_number)));
        if (after !== previous && after !== {26'h0, value})
            fail($sformatf("MAP_ACTIVE[%0d] = %08h, expected %08h or %02h", entry, after, previous, value));
        expect_register(STATUS, RUNNING, "STATUS after the boundary");
    endtask

    task automatic test_registers();
        int stop_period;
        int start_setup;
        int start_done;

        load_case("impulse");

        // clk domain held in reset
        power_on_reset(1);
        repeat (8) @(posedge pclk);
        expect_refused(0, ID, '0, "ID with rst_n asserted");
        expect_refused(1, map_address(MAP_SHADOW, 3), 32'h15, "MAP_SHADOW[3] with rst_n asserted");
        expect_refused(1, CONTROL, START, "CONTROL.START with rst_n asserted");
        rst_n = 1'b1;
        repeat (8) @(posedge pclk);

        // reset values
        expect_register(CONTROL, 32'h0, "CONTROL");
        expect_register(STATUS, 32'h0, "STATUS");
        expect_register(FLAGS, 32'h0, "FLAGS");
        expect_register(FRAME, 32'h0, "FRAME");
        expect_register(ID, ID_VALUE, "ID");
        expect_register(ID | 12'h3, ID_VALUE, "ID at a byte offset of 3");
        for (int o = 0; o < 64; o++)
            expect_register(map_address(MAP_SHADOW, o), 32'(o), $sformatf("MAP_SHADOW[%0d]", o));
        for (int o = 0; o < 64; o++)
            expect_register(map_address(MAP_ACTIVE, o), 32'(o), $sformatf("MAP_ACTIVE[%0d]", o));

        // unmapped and read-only locations
        expect_refused(0, 12'h014, '0, "unmapped 0x014");
        expect_refused(0, 12'h0FC, '0, "unmapped 0x0FC");
        expect_refused(0, 12'h300, '0, "unmapped 0x300");
        expect_refused(0, 12'h3FC, '0, "unmapped 0x3FC");
        expect_refused(0, 12'h800, '0, "unmapped 0x800");
        expect_refused(0, 12'hFFC, '0, "unmapped 0xFFC");
        expect_refused(1, 12'h014, 32'hFFFF_FFFF, "unmapped 0x014");
        expect_refused(1, 12'hC00, 32'hFFFF_FFFF, "unmapped 0xC00");
        expect_refused(1, STATUS, 32'hF, "STATUS");
        expect_refused(1, FRAME, 32'hFFFF_FFFF, "FRAME");
        expect_refused(1, ID, 32'h0, "ID");
        expect_refused(1, map_address(MAP_ACTIVE, 7), 32'h3F, "MAP_ACTIVE[7]");
        expect_register(STATUS, 32'h0, "STATUS after a refused write");
        expect_register(FRAME, 32'h0, "FRAME after a refused write");
        expect_register(ID, ID_VALUE, "ID after a refused write");
        expect_register(map_address(MAP_ACTIVE, 7), 32'h7, "MAP_ACTIVE[7] after a refused write");
        write_register(FLAGS, 32'hFFFF_FFFF, "FLAGS");
        expect_register(FLAGS, 32'h0, "FLAGS after W1C with nothing set");

        // map field width and a commit while stopped
        write_register(map_address(MAP_SHADOW, 5), 32'hFFFF_FFEA, "MAP_SHADOW[5]");
        expect_register(map_address(MAP_SHADOW, 5), 32'h2A, "MAP_SHADOW[5] with unused bits written");
        write_register(map_address(MAP_SHADOW, 5), 32'h5, "MAP_SHADOW[5]");
        write_register(map_address(MAP_SHADOW, 20), 32'd33, "MAP_SHADOW[20]");
        expect_register(map_address(MAP_ACTIVE, 20), 32'd20, "MAP_ACTIVE[20] before COMMIT");
        write_register(CONTROL, COMMIT, "CONTROL.COMMIT");
        expect_register(STATUS, 32'h0, "STATUS after COMMIT while stopped");
        expect_register(map_address(MAP_ACTIVE, 20), 32'd33, "MAP_ACTIVE[20] after COMMIT while stopped");
        expect_register(FRAME, 32'h0, "FRAME after COMMIT while stopped");
        write_register(map_address(MAP_SHADOW, 20), 32'd20, "MAP_SHADOW[20]");
        commit_stopped(map_first);
        write_register(CONTROL, STOP, "CONTROL.STOP while stopped");
        expect_register(STATUS, 32'h0, "STATUS after STOP while stopped");

        // coefficients while stopped
        write_coefficients();
        write_register(coef_address(250), 32'hABCD_8001, "COEF[250]");
        expect_register(coef_address(250), 32'hFFFF_8001, "COEF[250] sign extension");
        write_register(coef_address(251), 32'h1234_7FFF, "COEF[251]");
        expect_register(coef_address(251), 32'h0000_7FFF, "COEF[251] with unused bits written");
        write_register(coef_address(250), {16'h0, coefficients[250]}, "COEF[250]");
        write_register(coef_address(251), {16'h0, coefficients[251]}, "COEF[251]");
        for (int l = 0; l < 256; l += 51)
            expect_register(coef_address(l), sign_extended(coefficients[l]), $sformatf("COEF[%0d]", l));

        // START and the clear pass
        reset_scoreboard();
        issue_start(start_setup, start_done);
        expect_register(STATUS, CLEARING, "STATUS in the clear pass");
        expect_refused(0, coef_address(3), '0, "COEF[3] in the clear pass");
        expect_refused(1, coef_address(3), 32'h1234, "COEF[3] in the clear pass");
        write_register(CONTROL, COMMIT, "CONTROL.COMMIT in the clear pass");
        expect_register(STATUS, CLEARING | COMMIT_PENDING, "STATUS with a commit in the clear pass");
        write_register(CONTROL, START, "CONTROL.START in the clear pass");
        wait_period_zero(start_setup, start_done);
        expect_register(STATUS, RUNNING, "STATUS in period 0");
        check_frame(0);

        // running
        expect_refused(0, coef_address(3), '0, "COEF[3] while running");
        expect_refused(1, coef_address(3), ~{16'h0, coefficients[3]}, "COEF[3] while running");
        write_register(CONTROL, START, "CONTROL.START while running");
        commit_mid_period(1);

        wait_outputs(compare_count, boundary(frames + 4));

        // shadow writes against a pending commit
        shadow_write_near(12, -60, 40, 6'd3);
        shadow_write_near(13, -12, 41, 6'd4);
        shadow_write_near(14, 4, 42, 6'd5);

        // STOP at the next boundary
        stop_period = 16;
        wait_cycle(boundary(stop_period - 1) + 100);
        source_limit   = 8 * stop_period;
        ready_low_from = boundary(stop_period);
        write_register(CONTROL, STOP, "CONTROL.STOP");
        expect_register(STATUS, RUNNING | STOP_PENDING, "STATUS with a stop pending");
        wait_cycle(boundary(stop_period) + 60);
        expect_register(STATUS, 32'h0, "STATUS after the stop");
        wait_cycle(ready_low_from + 12 * SLOT);
        outputs_quiet = 1;
        for (int s = 0; s < STREAMS; s++)
            if (transfers[s] != 8 * (stop_period - 2))
                fail($sformatf("out%0d delivered %0d samples in all, %0d were produced before the stop",
                               s, transfers[s], 8 * (stop_period - 2)));
        streams_on       = 0;
        expect_ready_low = 1;
        ready_low_from   = -1;
        source_limit     = 1 << 30;

        expect_register(coef_address(3), sign_extended(coefficients[3]), "COEF[3] after refused writes");

        // identity map again for the restart
        for (int o = 40; o < 43; o++)
            write_register(map_address(MAP_SHADOW, o), 32'(o), $sformatf("MAP_SHADOW[%0d]", o));
        commit_stopped(map_first);

        // STOP in the clear pass: period 0 never opens
        write_register(CONTROL, START, "CONTROL.START");
        start_done = apb_end;
        expect_register(STATUS, CLEARING, "STATUS in the clear pass");
        write_register(CONTROL, STOP, "CONTROL.STOP in the clear pass");
        expect_register(STATUS, CLEARING | STOP_PENDING, "STATUS with a stop in the clear pass");
        wait_cycle(start_done + CLEAR_PASS + PERIOD);
        expect_register(STATUS, 32'h0, "STATUS after a stop in the clear pass");

        // restart from period 0 with empty buffers
        reset_scoreboard();
        start_sequencer();
        wait_outputs(16, boundary(6));
        wait_cycle(boundary(5) + 100);
        check_frame(-1);
    endtask

    // ========================================================================
    // Run: fullscale
    // ========================================================================

    // Full-scale vectors with the sources running ahead of the write slots,
    // then a STOP that leaves a sample in every skid buffer and a START that
    // must begin period 0 with the buffers empty.
    task automatic test_fullscale();
        int stop_period;

        load_case("fullscale");
        source_burst = 1;
        reset_burst_counts();
        bring_up();

        wait_outputs(compare_count, boundary(frames + 4));
        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after the full-scale frames");
        for (int s = 0; s < STREAMS; s++) begin
            $display("note: in%0d held up to %0d samples, in%0d_tready low in %0d cycles",
                     s, most_held[s], s, ready_low[s]);
            if (most_held[s] < 3 || ready_low[s] == 0)
                fail($sformatf("in%0d never filled its pin register and skid buffer", s));
        end

        // STOP with the sources one sample ahead
        stop_period = period_of(cycle) + 2;
        wait_cycle(boundary(stop_period - 1) + 100);
        source_limit   = 8 * stop_period + 1;
        ready_low_from = boundary(stop_period);
        write_register(CONTROL, STOP, "CONTROL.STOP");
        wait_cycle(boundary(stop_period) + 60);
        expect_register(STATUS, 32'h0, "STATUS after the stop");
        for (int s = 0; s < STREAMS; s++)
            if (source_index[s] != source_limit)
                fail($sformatf("in%0d accepted %0d samples by the stop at period %0d, %0d expected with room in its skid buffer",
                               s, source_index[s], stop_period, source_limit));
        wait_cycle(ready_low_from + 12 * SLOT);
        outputs_quiet = 1;
        for (int s = 0; s < STREAMS; s++)
            if (transfers[s] != 8 * (stop_period - 2))
                fail($sformatf("out%0d delivered %0d samples in all, %0d were produced before the stop",
                               s, transfers[s], 8 * (stop_period - 2)));
        streams_on       = 0;
        expect_ready_low = 1;
        ready_low_from   = -1;
        source_limit     = 1 << 30;

        // sample 8 * stop_period is still in the skid buffers
        reset_scoreboard();
        reset_burst_counts();
        start_sequencer();
        wait_outputs(48, boundary(9));
        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after the restart");
    endtask

    // ========================================================================
    // Run: commit_applied
    // ========================================================================

    // A register write lands at the 4th or 5th clk edge after its request
    // edge, the pclk edge that ends its first access cycle. The probes put
    // the copy edge from the 2nd to the 6th clk edge after the request edge,
    // one clk edge beyond that range on either side.
    localparam int LANDING_FIRST  = 4;
    localparam int LANDING_LAST   = 5;
    localparam int DISTANCE_FIRST = LANDING_FIRST - 2;
    localparam int DISTANCE_LAST  = LANDING_LAST + 1;
    localparam int PROBE_ENTRY    = 50;
    localparam int PROBE_STREAM   = 0;
    localparam int MAP_LEAD       = 2;

    // Time from the request edge to the next clk edge, in clk periods
    real probe_leads [4] = '{0.04, 0.3, 0.55, 0.8};

    // cycle in which the last placed write had its request edge
    int probe_request_cycle;

    // Time of the clk edge that opens at_cycle. It is counted from an edge
    // seen here, because the half periods are rounded to the time precision
    // and an edge time worked out from time zero drifts.
    task automatic clk_edge_time(input int at_cycle, output real edge_ns, output real step_ns);
        real first;
        @(negedge clk);
        first = $realtime;
        @(negedge clk);
        step_ns = $realtime - first;
        edge_ns = $realtime - step_ns / 2.0 + step_ns * (at_cycle - cycle);
    endtask

    // Stretches one low phase of pclk so that a rising edge falls at
    // target_ns, and returns on that edge.
    task automatic pclk_edge_at(input real target_ns);
        @(posedge pclk);
        while (target_ns - $realtime >= 2 * pclk_period)
            @(posedge pclk);
        if (target_ns - $realtime < pclk_period)
            fail($sformatf("pclk edge wanted at %0.3f ns, %0.3f ns after the edge in hand", target_ns,
                           target_ns - $realtime));
        pclk_extra = target_ns - $realtime - pclk_period;
        @(posedge pclk);
    endtask

    // COMMIT early in the period before, then one write whose request edge
    // leads the copy edge of the boundary by distance clk edges, with the
    // first of them lead clk periods after it. The COMMIT completes some 250
    // cycles ahead, so the handshake is idle at the request edge.
    task automatic place_write(input int          period_number,
                               input int          distance,
                               input real         lead,
                               input logic [11:0] address,
                               input logic [31:0] data);
        real copy_ns;
        real step_ns;

        wait_cycle(boundary(period_number - 1) + 20);
        write_register(CONTROL, COMMIT, "CONTROL.COMMIT");

        wait_cycle(boundary(period_number) - 40);
        clk_edge_time(boundary(period_number), copy_ns, step_ns);
        pclk_edge_at(copy_ns - (distance - 1 + lead) * step_ns - 2 * pclk_period);
        fork
            apb_access(1, address, data, 1, 1);
            begin
                do
                    @(posedge pclk);
                while (psel !== 1'b1 || penable !== 1'b1);
                probe_request_cycle = cycle;
            end
        join

        if (!apb_done || apb_error)
            fail($sformatf("write to 0x%03h before boundary %0d: done %0d, error %0d",
                           address, period_number, apb_done, apb_error));
        if (boundary(period_number) - probe_request_cycle != distance)
            fail($sformatf("request edge in cycle %0d, %0d clk edges before boundary %0d, %0d wanted",
                           probe_request_cycle, boundary(period_number) - probe_request_cycle,
                           period_number, distance));
        wait_cycle(boundary(period_number) + 20);
    endtask

    task automatic test_commit_applied();
        logic [31:0] shadow_value;
        logic [31:0] written;
        logic [31:0] value;
        logic [31:0] cleared;
        int          period_number;
        int          copy;
        int          first_landing;
        int          last_landing;
        bit          included;
        string       outcome;

        load_case("impulse");

        // reset value, and no flag from shadow writes alone
        power_on_reset(0);
        expect_register(FLAGS, 32'h0, "FLAGS after reset");
        expect_register(ID, ID_VALUE, "ID");
        write_coefficients();
        write_map(map_first);
        expect_register(FLAGS, 32'h0, "FLAGS after MAP_SHADOW writes");

        // commit while stopped sets the flag at once
        write_register(CONTROL, COMMIT, "CONTROL.COMMIT");
        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after COMMIT while stopped");
        expect_register(STATUS, 32'h0, "STATUS after COMMIT while stopped");

        // write one to clear, other bits and zero leave it
        write_register(FLAGS, 32'h0, "FLAGS with no bit set");
        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after a write of zero");
        write_register(FLAGS, ~COMMIT_APPLIED, "FLAGS with every other bit set");
        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after a write of every other bit");
        write_register(FLAGS, COMMIT_APPLIED, "FLAGS.COMMIT_APPLIED");
        expect_register(FLAGS, 32'h0, "FLAGS after clearing COMMIT_APPLIED");

        // core reset clears a set flag
        write_register(CONTROL, COMMIT, "CONTROL.COMMIT");
        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after a second COMMIT while stopped");
        core_reset_begins();
        #(core_min_ns);
        rst_n = 1'b1;
        repeat (8) @(posedge pclk);
        expect_register(FLAGS, 32'h0, "FLAGS after rst_n");
        write_map(map_first);
        commit_stopped(map_first);
        write_register(FLAGS, COMMIT_APPLIED, "FLAGS.COMMIT_APPLIED");

        // boundaries with no commit pending
        start_sequencer();
        wait_cycle(boundary(3) + 60);
        expect_register(FLAGS, 32'h0, "FLAGS after three boundaries with no commit");

        // commit while running: pending until the boundary, then set
        wait_cycle(boundary(3) + 100);
        write_register(CONTROL, COMMIT, "CONTROL.COMMIT");
        expect_register(STATUS, RUNNING | COMMIT_PENDING, "STATUS with a commit pending");
        expect_register(FLAGS, 32'h0, "FLAGS with a commit pending");
        if (apb_end >= boundary(4))
            fail("FLAGS read with a commit pending completed after the boundary");
        wait_cycle(boundary(4) + 60);
        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after the commit at boundary 4");
        expect_register(STATUS, RUNNING, "STATUS after the commit");
        check_frame(4);
        write_register(FLAGS, COMMIT_APPLIED, "FLAGS.COMMIT_APPLIED");
        wait_cycle(boundary(6) + 60);
        expect_register(FLAGS, 32'h0, "FLAGS after two boundaries with no commit");

        // Clears swept across the copy edge at four clk phases. The sample of
        // the last write slot before each boundary is withheld, so UNDERRUN of
        // the stream is set at the copy edge too and the one write clears
        // both. Where the write lands cannot be seen from the ports, but both
        // bits follow the same rule, so they must read alike at every offset.
        skip_enable   = 1;
        cleared       = COMMIT_APPLIED | (32'h1 << PROBE_STREAM);
        period_number = 7;
        foreach (probe_leads[i]) begin
            for (int distance = DISTANCE_FIRST; distance <= DISTANCE_LAST; distance++) begin
                missing[PROBE_STREAM][8 * period_number - 1] = 1;
                place_write(period_number, distance, probe_leads[i], FLAGS, cleared);
                read_register(FLAGS, value, "FLAGS after a clear near the copy");

                copy          = boundary(period_number);
                first_landing = probe_request_cycle + LANDING_FIRST;
                last_landing  = probe_request_cycle + LANDING_LAST;
                $display("note: clear %0d clk edges ahead of boundary %0d, lead %0.2f ns, leaves FLAGS at %08h",
                         distance, period_number, probe_leads[i] * clk_period, value);
                if ((value & ~cleared) !== '0)
                    fail($sformatf("FLAGS = %08h after boundary %0d, only COMMIT_APPLIED and UNDERRUN[%0d] can be set",
                                   value, period_number, PROBE_STREAM));
                else if (value[16] !== value[PROBE_STREAM])
                    fail($sformatf("FLAGS = %08h after a clear %0d clk edges ahead of boundary %0d: COMMIT_APPLIED and UNDERRUN[%0d] differ",
                                   value, distance, period_number, PROBE_STREAM));
                else if (last_landing <= copy && value[16] !== 1'b1)
                    fail($sformatf("FLAGS = %08h after a clear %0d clk edges ahead of boundary %0d, which lands before the copy",
                                   value, distance, period_number));
                else if (first_landing > copy && value[16] !== 1'b0)
                    fail($sformatf("FLAGS = %08h after a clear %0d clk edges ahead of boundary %0d, which lands after the copy",
                                   value, distance, period_number));
                period_number++;
            end
        end
        skip_enable = 0;

        // MAP_SHADOW writes swept across the copy edge. A write is part of
        // the copy only when it lands before the copy edge.
        for (int distance = DISTANCE_FIRST + 1; distance <= DISTANCE_LAST; distance++) begin
            read_register(map_address(MAP_SHADOW, PROBE_ENTRY), shadow_value, "MAP_SHADOW");
            written = shadow_value ^ 32'h2A;
            place_write(period_number, distance, probe_leads[MAP_LEAD], map_address(MAP_SHADOW, PROBE_ENTRY), written);
            read_register(map_address(MAP_ACTIVE, PROBE_ENTRY), value, "MAP_ACTIVE");

            copy          = boundary(period_number);
            first_landing = probe_request_cycle + LANDING_FIRST;
            last_landing  = probe_request_cycle + LANDING_LAST;
            included      = (value === written);
            outcome       = included ? "entered" : "missed";
            $display("note: MAP_SHADOW write %0d clk edges ahead of boundary %0d %s the copy",
                     distance, period_number, outcome);
            if (!included && value !== shadow_value)
                fail($sformatf("MAP_ACTIVE[%0d] = %08h after boundary %0d, expected %08h or %08h",
                               PROBE_ENTRY, value, period_number, shadow_value, written));
            else if (last_landing < copy && !included)
                fail($sformatf("MAP_SHADOW write %0d clk edges ahead of boundary %0d lands before the copy and missed it",
                               distance, period_number));
            else if (first_landing >= copy && included)
                fail($sformatf("MAP_SHADOW write %0d clk edges ahead of boundary %0d lands in or after the copy cycle and entered it",
                               distance, period_number));
            period_number++;
        end
        expect_register(STATUS, RUNNING, "STATUS after the probes");
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin
        int unsigned seed = 0;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", clk_period));
        void'($value$plusargs("seed=%d", seed));

        // pclk phase and random sequence differ per run and repeat
        for (int i = 0; i < test_name.len(); i++)
            seed = seed * 31 + test_name[i];
        void'($urandom(seed));
        pclk_phase  = (seed % 197) / 10.0 + 0.37;
        core_min_ns = (8.0 * clk_period > 4.0 * pclk_period) ? 8.0 * clk_period : 4.0 * pclk_period;
        apb_min_ns  = 4.0 * pclk_period;

        for (int s = 0; s < STREAMS; s++) begin
            gap_allowed[s]  = 0;
            gaps[s]         = 0;
            dropped[s]      = 0;
            out_next[s]     = 0;
            transfers[s]    = 0;
        end

        $display("note: run %s, clk %0.4f ns, pclk %0.1f ns from %0.2f ns", test_name, clk_period, pclk_period, pclk_phase);
        start_clocks();

        case (test_name)
            "workload":         test_workload();
            "mapchange":        test_mapchange();
            "stalls":           test_stalls();
            "core_reset":       test_core_reset();
            "apb_reset":        test_apb_reset();
            "both_resets":      test_both_resets();
            "reset_in_write":   test_reset_in_write();
            "reset_in_coef":    test_reset_in_coef();
            "underrun_overrun": test_underrun_overrun();
            "registers":        test_registers();
            "fullscale":        test_fullscale();
            "commit_applied":   test_commit_applied();
            default:            fail({"unknown run ", test_name});
        endcase

        finish_run();
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    // The first step lets the main sequence read +period_ns.
    initial begin
        #1;
        #(watchdog_cycles * clk_period);
        fail($sformatf("watchdog: run %s still going after %0d clk cycles", test_name, watchdog_cycles));
        finish_run();
    end

endmodule
