# ============================================================================
# bench.patch : stepping A1 benches, new ID and COMMIT_APPLIED run
# ============================================================================

--- a/tb/carrier_router_tb.sv
+++ b/tb/carrier_router_tb.sv
@@ -29,7 +29,7 @@
     localparam logic [11:0] MAP_ACTIVE = 12'h200;
     localparam logic [11:0] COEF       = 12'h400;
 
-    localparam logic [31:0] ID_VALUE = 32'h4348_5201;
+    localparam logic [31:0] ID_VALUE = 32'h4348_5202;
 
     localparam logic [31:0] START  = 32'h1;
     localparam logic [31:0] STOP   = 32'h2;
@@ -40,6 +40,8 @@
     localparam logic [31:0] COMMIT_PENDING = 32'h4;
     localparam logic [31:0] STOP_PENDING   = 32'h8;
 
+    localparam logic [31:0] COMMIT_APPLIED = 32'h1_0000;
+
     // ========================================================================
     // Run settings
     // ========================================================================
@@ -896,7 +898,7 @@
         commit_mid_period(17);
 
         wait_outputs(compare_count, boundary(frames + 4));
-        expect_register(FLAGS, 32'h0, "FLAGS after the workload");
+        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after the workload");
         expect_register(STATUS, RUNNING, "STATUS after the workload");
         check_frame(18);
         report_figures();
@@ -1032,7 +1034,7 @@
         commit_mid_period(17);
 
         wait_outputs(compare_count, boundary(frames + 5));
-        expect_register(FLAGS, 32'h0, "FLAGS after the stalls");
+        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after the stalls");
 
         // Each missed slot is a credit, so once out*_tready is high again the
         // backlog of a stall of several slots leaves in consecutive cycles.
@@ -1263,7 +1265,7 @@
             expect_register(map_address(MAP_SHADOW, o), {26'h0, shadow[o]}, $sformatf("MAP_SHADOW[%0d] after presetn", o));
         for (int o = 0; o < 64; o += 7)
             expect_register(map_address(MAP_ACTIVE, o), {26'h0, map_first[o]}, $sformatf("MAP_ACTIVE[%0d] after presetn", o));
-        expect_register(FLAGS, 32'h0, "FLAGS after presetn");
+        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after presetn");
         expect_register(STATUS, RUNNING, "STATUS after presetn");
         check_frame(0);
 
@@ -1313,7 +1315,7 @@
                 1: if (apb_error || apb_rdata[0] !== 1'b1 || apb_rdata[31:3] !== '0 || apb_rdata[1] !== 1'b0)
                        fail($sformatf("STATUS read %08h while running, error %0d", apb_rdata, apb_error));
                 2: begin
-                       if (apb_error || (apb_rdata & 32'hFFFF_F0F0) !== '0)
+                       if (apb_error || (apb_rdata & 32'hFFFE_F0F0) !== '0)
                            fail($sformatf("FLAGS read %08h, error %0d", apb_rdata, apb_error));
                        flags_seen |= apb_rdata;
                    end
@@ -1522,6 +1524,7 @@
         skip_enable    = 1;
         gap_allowed[0] = 1;
         bring_up();
+        model_flags = COMMIT_APPLIED;
 
         // out0 held until its FIFO overflows
         add_stall(0, boundary(4), 2 * PERIOD / SLOT);
@@ -1547,8 +1550,8 @@
             if (period_number == 14) begin
                 write_register(FLAGS, 32'h0, "FLAGS with no bit set");
                 expect_register(FLAGS, model_flags, "FLAGS after a write of zero");
-                write_register(FLAGS, model_flags, "FLAGS.UNDERRUN");
-                model_flags = '0;
+                write_register(FLAGS, model_flags & ~COMMIT_APPLIED, "FLAGS.UNDERRUN");
+                model_flags = COMMIT_APPLIED;
                 expect_register(FLAGS, model_flags, "FLAGS after clearing UNDERRUN");
             end
             if (period_number == 33) begin
@@ -1759,7 +1762,7 @@
         bring_up();
 
         wait_outputs(compare_count, boundary(frames + 4));
-        expect_register(FLAGS, 32'h0, "FLAGS after the full-scale frames");
+        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after the full-scale frames");
         for (int s = 0; s < STREAMS; s++) begin
             $display("note: in%0d held up to %0d samples, in%0d_tready low in %0d cycles",
                      s, most_held[s], s, ready_low[s]);
@@ -1795,7 +1798,172 @@
         reset_burst_counts();
         start_sequencer();
         wait_outputs(48, boundary(9));
-        expect_register(FLAGS, 32'h0, "FLAGS after the restart");
+        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after the restart");
+    endtask
+
+    // ========================================================================
+    // Run: commit_applied
+    // ========================================================================
+
+    localparam real PROBE_PHASE_NS = 1.5;
+    localparam int  PROBE_ENTRY    = 50;
+    localparam int  FIRST_OFFSET   = -16;
+    localparam int  LAST_OFFSET    = 2;
+
+    // Places a pclk rising edge phase_ns after the clk edge that opens
+    // at_cycle, so that probes at different boundaries see one clock phase
+    // and their requests are taken a fixed number of cycles after the edge.
+    task automatic pclk_edge_at(input int at_cycle, input real phase_ns);
+        real first_edge;
+        real step;
+        real target;
+
+        wait_cycle(at_cycle - 12);
+        @(posedge clk);
+        first_edge = $realtime;
+        @(posedge clk);
+        step   = $realtime - first_edge;
+        target = $realtime + 10 * step + phase_ns;
+
+        @(posedge pclk);
+        while (target - $realtime >= 2 * pclk_period)
+            @(posedge pclk);
+        pclk_extra = target - $realtime - pclk_period;
+        @(posedge pclk);
+    endtask
+
+    // COMMIT early in period_number - 1, then one write from a pclk edge
+    // placed offset cycles from the boundary. Returns the value of the
+    // probed register after the boundary.
+    task automatic probe_boundary(input  int          period_number,
+                                  input  int          offset,
+                                  input  logic [11:0] address,
+                                  input  logic [31:0] data,
+                                  input  logic [11:0] result_address,
+                                  output logic [31:0] result);
+        wait_cycle(boundary(period_number) - 150);
+        write_register(CONTROL, COMMIT, "CONTROL.COMMIT");
+        pclk_edge_at(boundary(period_number) + offset, PROBE_PHASE_NS);
+        apb_access(1, address, data, 1, 1);
+        if (!apb_done || apb_error)
+            fail($sformatf("probe write to 0x%03h at offset %0d of boundary %0d: done %0d, error %0d",
+                           address, offset, period_number, apb_done, apb_error));
+        wait_cycle(boundary(period_number) + 60);
+        read_register(result_address, result, "probed register");
+    endtask
+
+    task automatic test_commit_applied();
+        logic [31:0] shadow_value;
+        logic [31:0] written;
+        logic [31:0] value;
+        int          period_number;
+        int          meeting = FIRST_OFFSET - 1;
+        bit          included;
+        string       outcome;
+        string       place;
+
+        load_case("impulse");
+
+        // reset value, and no flag from shadow writes alone
+        power_on_reset(0);
+        expect_register(FLAGS, 32'h0, "FLAGS after reset");
+        expect_register(ID, ID_VALUE, "ID");
+        write_coefficients();
+        write_map(map_first);
+        expect_register(FLAGS, 32'h0, "FLAGS after MAP_SHADOW writes");
+
+        // commit while stopped sets the flag at once
+        write_register(CONTROL, COMMIT, "CONTROL.COMMIT");
+        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after COMMIT while stopped");
+        expect_register(STATUS, 32'h0, "STATUS after COMMIT while stopped");
+
+        // write one to clear, other bits and zero leave it
+        write_register(FLAGS, 32'h0, "FLAGS with no bit set");
+        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after a write of zero");
+        write_register(FLAGS, ~COMMIT_APPLIED, "FLAGS with every other bit set");
+        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after a write of every other bit");
+        write_register(FLAGS, COMMIT_APPLIED, "FLAGS.COMMIT_APPLIED");
+        expect_register(FLAGS, 32'h0, "FLAGS after clearing COMMIT_APPLIED");
+
+        // core reset clears a set flag
+        write_register(CONTROL, COMMIT, "CONTROL.COMMIT");
+        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after a second COMMIT while stopped");
+        core_reset_begins();
+        #(core_min_ns);
+        rst_n = 1'b1;
+        repeat (8) @(posedge pclk);
+        expect_register(FLAGS, 32'h0, "FLAGS after rst_n");
+        write_map(map_first);
+        commit_stopped(map_first);
+        write_register(FLAGS, COMMIT_APPLIED, "FLAGS.COMMIT_APPLIED");
+
+        // boundaries with no commit pending
+        start_sequencer();
+        wait_cycle(boundary(3) + 60);
+        expect_register(FLAGS, 32'h0, "FLAGS after three boundaries with no commit");
+
+        // commit while running: pending until the boundary, then set
+        wait_cycle(boundary(3) + 100);
+        write_register(CONTROL, COMMIT, "CONTROL.COMMIT");
+        expect_register(STATUS, RUNNING | COMMIT_PENDING, "STATUS with a commit pending");
+        expect_register(FLAGS, 32'h0, "FLAGS with a commit pending");
+        if (apb_end >= boundary(4))
+            fail("FLAGS read with a commit pending completed after the boundary");
+        wait_cycle(boundary(4) + 60);
+        expect_register(FLAGS, COMMIT_APPLIED, "FLAGS after the commit at boundary 4");
+        expect_register(STATUS, RUNNING, "STATUS after the commit");
+        check_frame(4);
+        write_register(FLAGS, COMMIT_APPLIED, "FLAGS.COMMIT_APPLIED");
+        wait_cycle(boundary(6) + 60);
+        expect_register(FLAGS, 32'h0, "FLAGS after two boundaries with no commit");
+
+        // A MAP_SHADOW write is part of the copy only when taken before the
+        // boundary cycle. The first offset whose write misses the copy puts
+        // the request in the boundary cycle itself.
+        period_number = 7;
+        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET && meeting < FIRST_OFFSET; offset++) begin
+            read_register(map_address(MAP_SHADOW, PROBE_ENTRY), shadow_value, "MAP_SHADOW");
+            written = shadow_value ^ 32'h2A;
+            probe_boundary(period_number, offset, map_address(MAP_SHADOW, PROBE_ENTRY), written,
+                           map_address(MAP_ACTIVE, PROBE_ENTRY), value);
+            if (value === written)
+                included = 1;
+            else if (value === shadow_value)
+                included = 0;
+            else
+                fail($sformatf("MAP_ACTIVE[%0d] = %08h after boundary %0d, expected %08h or %08h",
+                               PROBE_ENTRY, value, period_number, shadow_value, written));
+            outcome = included ? "entered" : "missed";
+            $display("note: MAP_SHADOW write from offset %0d of boundary %0d %s the copy",
+                     offset, period_number, outcome);
+            if (!included && offset == FIRST_OFFSET)
+                fail($sformatf("MAP_SHADOW write from offset %0d already missed the copy", offset));
+            else if (!included)
+                meeting = offset;
+            period_number++;
+        end
+        if (meeting < FIRST_OFFSET) begin
+            fail($sformatf("no MAP_SHADOW write from offsets %0d to %0d missed the copy", FIRST_OFFSET, LAST_OFFSET));
+            return;
+        end
+
+        // The clear written from the same offset meets the set: the flag
+        // stays. One cycle earlier the set follows the clear, one cycle later
+        // the clear follows the set.
+        for (int step = -1; step <= 1; step++) begin
+            probe_boundary(period_number, meeting + step, FLAGS, COMMIT_APPLIED, FLAGS, value);
+            place = (step == 0) ? "in" : "before";
+            if (step <= 0 && value !== COMMIT_APPLIED)
+                fail($sformatf("FLAGS = %08h after a clear from offset %0d of boundary %0d, %s the copy cycle",
+                               value, meeting + step, period_number, place));
+            if (step > 0 && value !== 32'h0)
+                fail($sformatf("FLAGS = %08h after a clear from offset %0d of boundary %0d, after the copy cycle",
+                               value, meeting + step, period_number));
+            $display("note: clear from offset %0d of boundary %0d leaves FLAGS at %08h",
+                     meeting + step, period_number, value);
+            period_number++;
+        end
+        expect_register(STATUS, RUNNING, "STATUS after the probes");
     endtask
 
     // ========================================================================
@@ -1840,6 +2008,7 @@
             "underrun_overrun": test_underrun_overrun();
             "registers":        test_registers();
             "fullscale":        test_fullscale();
+            "commit_applied":   test_commit_applied();
             default:            fail({"unknown run ", test_name});
         endcase
 
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -8,7 +8,8 @@
 BUILD=build/bench
 PERIOD_NS=7.2727
 RUNS=(workload mapchange stalls core_reset apb_reset both_resets
-      reset_in_write reset_in_coef underrun_overrun registers fullscale)
+      reset_in_write reset_in_coef underrun_overrun registers fullscale
+      commit_applied)
 
 # ----------------------------------------------------------------------------
 # Sources
--- a/tb/reset_state_tb.sv
+++ b/tb/reset_state_tb.sv
@@ -38,7 +38,7 @@
     localparam logic [11:0] ID         = 12'h010;
     localparam logic [11:0] MAP_SHADOW = 12'h100;
     localparam logic [11:0] MAP_ACTIVE = 12'h200;
-    localparam logic [31:0] ID_VALUE   = 32'h4348_5201;
+    localparam logic [31:0] ID_VALUE   = 32'h4348_5202;
 
     // ========================================================================
     // Clocks and resets
