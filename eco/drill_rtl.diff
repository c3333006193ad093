# ============================================================================
# drill_rtl.diff : RTL of the drill, ID revision 4 and FLAGS bit 17
# ============================================================================
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -47,7 +47,7 @@
   localparam logic [3:0]  SHADOW_PAGE      = 4'b0001;
   localparam logic [3:0]  ACTIVE_PAGE      = 4'b0010;
   localparam logic [1:0]  COEFFICIENT_PAGE = 2'b01;
-  localparam logic [31:0] ID_VALUE         = 32'h4348_5203;
+  localparam logic [31:0] ID_VALUE         = 32'h4348_5204;
 
   logic        request_synced;
   logic        request_armed;
@@ -79,6 +79,7 @@
   logic [3:0]  underrun_flags;
   logic [3:0]  overrun_flags;
   logic        commit_applied;
+  logic        id_accessed;
 
   // ==========================================================================
   // Request capture
@@ -136,7 +137,7 @@
 
   // Read multiplexer
   assign read_value = ({32{status_hit}}      & {28'd0, stop_pending, commit_pending, clearing, running})
-                    | ({32{flags_hit}}       & {15'd0, commit_applied, 4'd0, overrun_flags, 4'd0, underrun_flags})
+                    | ({32{flags_hit}}       & {14'd0, id_accessed, commit_applied, 4'd0, overrun_flags, 4'd0, underrun_flags})
                     | ({32{frame_hit}}       & {commit_period, period})
                     | ({32{id_hit}}          & ID_VALUE)
                     | ({32{shadow_hit}}      & {26'd0, map_shadow_data})
@@ -198,10 +199,12 @@
       underrun_flags <= 4'd0;
       overrun_flags  <= 4'd0;
       commit_applied <= 1'b0;
+      id_accessed    <= 1'b0;
     end else begin
       underrun_flags <= (underrun_flags & ~({4{flags_clear}} & data[3:0]))  | underrun_event;
       overrun_flags  <= (overrun_flags  & ~({4{flags_clear}} & data[11:8])) | overrun_event;
       commit_applied <= (commit_applied & ~(flags_clear & data[16])) | map_copy;
+      id_accessed    <= (id_accessed & ~(flags_clear & data[17])) | (id_hit & (register_finish | coefficient_finish));
     end
   end
 
