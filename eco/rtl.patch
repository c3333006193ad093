# ============================================================================
# rtl.patch : stepping A1 ID value and COMMIT_APPLIED flag
# ============================================================================

--- a/rtl/routing_stage.sv
+++ b/rtl/routing_stage.sv
@@ -24,6 +24,7 @@
   input  logic               idle,
   output logic               commit_pending,
   output logic [15:0]        commit_period,
+  output logic               map_copy,
 
   // Writes of frame P - 1
   input  logic               export_enable,
@@ -54,6 +55,7 @@
   // it stands in the boundary cycle, so a write taken in that cycle waits
   // for the next.
   assign copy = commit_pending & (boundary | idle);
+  assign map_copy = copy;
 
   clock_gate u_active_gate (
     .clk         (clk),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -22,6 +22,7 @@
   input  logic        stop_pending,
   input  logic [15:0] period,
   input  logic [15:0] commit_period,
+  input  logic        map_copy,
   input  logic [3:0]  underrun_event,
   input  logic [3:0]  overrun_event,
   output logic        map_write,
@@ -46,7 +47,7 @@
   localparam logic [3:0]  SHADOW_PAGE      = 4'b0001;
   localparam logic [3:0]  ACTIVE_PAGE      = 4'b0010;
   localparam logic [1:0]  COEFFICIENT_PAGE = 2'b01;
-  localparam logic [31:0] ID_VALUE         = 32'h4348_5201;
+  localparam logic [31:0] ID_VALUE         = 32'h4348_5202;
 
   logic        request_synced;
   logic        request_armed;
@@ -77,6 +78,7 @@
 
   logic [3:0]  underrun_flags;
   logic [3:0]  overrun_flags;
+  logic        commit_applied;
 
   // ==========================================================================
   // Request capture
@@ -134,7 +136,7 @@
 
   // Read multiplexer
   assign read_value = ({32{status_hit}}      & {28'd0, stop_pending, commit_pending, clearing, running})
-                    | ({32{flags_hit}}       & {20'd0, overrun_flags, 4'd0, underrun_flags})
+                    | ({32{flags_hit}}       & {15'd0, commit_applied, 4'd0, overrun_flags, 4'd0, underrun_flags})
                     | ({32{frame_hit}}       & {commit_period, period})
                     | ({32{id_hit}}          & ID_VALUE)
                     | ({32{shadow_hit}}      & {26'd0, map_shadow_data})
@@ -195,9 +197,11 @@
     if (!reset_n) begin
       underrun_flags <= 4'd0;
       overrun_flags  <= 4'd0;
+      commit_applied <= 1'b0;
     end else begin
       underrun_flags <= (underrun_flags & ~({4{flags_clear}} & data[3:0]))  | underrun_event;
       overrun_flags  <= (overrun_flags  & ~({4{flags_clear}} & data[11:8])) | overrun_event;
+      commit_applied <= (commit_applied & ~(flags_clear & data[16])) | map_copy;
     end
   end
 
--- a/rtl/carrier_router.sv
+++ b/rtl/carrier_router.sv
@@ -92,6 +92,7 @@
   logic        stop_pending;
   logic [15:0] period;
   logic [15:0] commit_period;
+  logic        map_copy;
   logic [3:0]  underrun_event;
   logic [3:0]  overrun_event;
 
@@ -150,6 +151,7 @@
     .stop_pending           (stop_pending),
     .period                 (period),
     .commit_period          (commit_period),
+    .map_copy               (map_copy),
     .underrun_event         (underrun_event),
     .overrun_event          (overrun_event),
     .map_write              (map_write),
@@ -415,6 +417,7 @@
     .idle            (idle),
     .commit_pending  (commit_pending),
     .commit_period   (commit_period),
+    .map_copy        (map_copy),
     .export_enable   (export_enable),
     .export_zero     (export_zero),
     .export_address  (export_address),
