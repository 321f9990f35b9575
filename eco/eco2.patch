--- a/rtl/etamine_bgs.sv
+++ b/rtl/etamine_bgs.sv
@@ -422,6 +422,7 @@
     .ingest_idle       (ingest_idle),
     .start_ready       (start_ready),
     .boundary_hold     (boundary_hold),
+    .closing_done      (closing_done),
     .firing_column     (firing_column)
   );
 
--- a/rtl/regs_core.sv
+++ b/rtl/regs_core.sv
@@ -63,6 +63,7 @@
   input  logic        start_ready,
   input  logic        ingest_idle,
   input  logic        boundary_hold,
+  input  logic        closing_done,
   input  logic [11:0] firing_column
 );
 
@@ -89,6 +90,7 @@
   logic        at_boundary;
   logic        turn_on;
   logic        commit_apply;
+  logic        closing_wait;
 
   // host-reset stop
   logic        stop_pending;
@@ -152,6 +154,11 @@
   assign commit_apply = commit_pending_q && commit_ready && !stop_pending && at_boundary && !geom_busy &&
                         (!turn_on || axi_idle);
 
+  // A disabled core is not at rest until the clusterer has sent the records
+  // of its last advance: a start would clear the closing and its slots, so a
+  // commit stays pending, and idle reads 0, until the closing is done.
+  assign closing_wait = !core_run_q && !closing_done;
+
   always_ff @(posedge clk) begin
     if (commit_capture) begin
       staged_enable <= shadow_enable;
@@ -226,7 +233,7 @@
     end else begin
       core_start_q <= commit_apply && turn_on;
       cfg_load_q <= commit_apply;
-      commit_pending_q <= (stop_pending || commit_ready) && !stop_apply && !commit_apply;
+      commit_pending_q <= (stop_pending || commit_ready) && !stop_apply && !commit_apply && !closing_wait;
       if (commit_apply) begin
         core_run_q <= staged_enable;
         cfg_q <= applied_cfg;
@@ -330,7 +337,7 @@
   always_ff @(posedge clk) begin
     if (status_capture) begin
       snap_enabled <= core_run_q;
-      snap_idle <= ingest_idle && axi_idle;
+      snap_idle <= ingest_idle && axi_idle && !closing_wait;
       snap_points <= points;
       snap_fg_points <= fg_points;
       snap_unclustered <= unclustered;
@@ -381,6 +388,7 @@
   configuration_changes_at_load: assert property (@(posedge clk) disable iff (rst)
     $changed(cfg) |-> cfg_load);
   one_change_at_a_time: assert property (@(posedge clk) disable iff (rst) !(commit_apply && stop_apply));
+  start_after_closing: assert property (@(posedge clk) disable iff (rst) core_start |-> closing_done);
   geometry_while_disabled: assert property (@(posedge clk) disable iff (rst) geom_wr_valid |-> !core_run);
 
 endmodule
--- a/rtl/u_regs.sv
+++ b/rtl/u_regs.sv
@@ -48,6 +48,7 @@
   input  logic        ingest_idle,
   input  logic        start_ready,
   input  logic        boundary_hold,
+  input  logic        closing_done,
   input  logic [11:0] firing_column
 );
 
@@ -226,6 +227,7 @@
     .ingest_idle       (ingest_idle),
     .start_ready       (start_ready),
     .boundary_hold     (boundary_hold),
+    .closing_done      (closing_done),
     .firing_column     (firing_column)
   );
 
