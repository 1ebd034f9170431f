diff -ruN a/tb/bench_tasks.svh b/tb/bench_tasks.svh
--- a/tb/bench_tasks.svh	2026-12-23 06:36:17.199892020 +0000
+++ b/tb/bench_tasks.svh	2026-12-23 06:36:17.355473937 +0000
@@ -92,7 +92,7 @@
   //
   // A case whose results follow the rule keeps the results under the B1
   // rule in its b1 folder, beside the inputs that both rules share.
-  localparam bit B1_DIVIDE_RULE = 1'b0;
+  localparam bit B1_DIVIDE_RULE = 1'b1;
 
   function automatic string rule_results(string folder);
     return B1_DIVIDE_RULE ? {folder, "/b1"} : folder;
diff -ruN a/tb/run_loops.svh b/tb/run_loops.svh
--- a/tb/run_loops.svh	2026-12-23 06:36:17.200357633 +0000
+++ b/tb/run_loops.svh	2026-12-23 06:36:17.355996837 +0000
@@ -24,9 +24,10 @@
       link_send_gap_percent[link] = 40;
     end
 
+    // the case holds B0's IDs, and B1 changes the reduction partition's
     set_stage("ID of every node");
     for (int hop = 0; hop < RING_NODES; hop++)
-      ring_expect(hop, REG_ID, 32'(case_info[INFO_NODE_ID + hop]), "B0 ID");
+      ring_expect(hop, REG_ID, hop == HOP_REDUCTION ? node_id(hop) : 32'(case_info[INFO_NODE_ID + hop]), "B0 ID");
 
     for (int start = 0; start < 2; start++) begin
       what = start == 0 ? "after reset" : "after START alone";
diff -ruN a/tb/run_resets.svh b/tb/run_resets.svh
--- a/tb/run_resets.svh	2026-12-23 06:36:17.200602603 +0000
+++ b/tb/run_resets.svh	2026-12-23 06:36:17.355786333 +0000
@@ -2,16 +2,18 @@
 
   localparam logic [31:0] TILE_HALTED_AT_ZERO = 32'h0000_0001;
 
-  // B0 changes only the tiles, so the top and the reduction partition keep
-  // revision 0xA0. The bench expects these whatever the package says.
+  // B0 changes only the tiles and B1 only the reduction partition, so the
+  // top keeps revision 0xA0. The bench expects these whatever the package
+  // says.
   localparam logic [7:0] TILE_REVISION = 8'hB0;
   localparam logic [7:0] BASE_REVISION = 8'hA0;
+  localparam logic [7:0] REDUCTION_REVISION = 8'hA1;
 
   function automatic logic [31:0] node_id(int hop);
     if (hop == HOP_TOP)
       return {16'h0, BASE_REVISION, NODE_TOP};
     if (hop == HOP_REDUCTION)
-      return {16'h0, BASE_REVISION, NODE_REDUCTION};
+      return {16'h0, REDUCTION_REVISION, NODE_REDUCTION};
     return {16'h0, TILE_REVISION, NODE_TILE};
   endfunction
 
