diff -ruN a/tb/cluster_tb.sv b/tb/cluster_tb.sv
--- a/tb/cluster_tb.sv
+++ b/tb/cluster_tb.sv
@@ -232,11 +232,30 @@
   `include "run_core.svh"
   `include "run_traffic.svh"
   `include "run_resets.svh"
+  `include "run_loops.svh"
 
   // Run selection
+  //
+  // +seeds=N runs the same run again for the N-1 seeds after +seed, each from
+  // a reset, so that one run of the bench list covers several seeds.
   bit bench_ready = 1'b0;
+  int seed = 0;
+  int seed_count = 1;
+  int seed_done = 1;
+  longint unsigned random_origin;
+
+  function automatic bit next_seed();
+    if (seed_done >= seed_count)
+      return 1'b0;
+    seed++;
+    seed_done++;
+    random_state = random_origin ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
+    $display("bench: run %s, seed %0d, %0d of %0d seeds", test_name, seed, seed_done, seed_count);
+    clear_records();
+    return 1'b1;
+  endfunction
 
-  // Drop what the last run left in the port models' records
+  // Drop what the last seed left in the port models' records
   function automatic void clear_records();
     net_sums.delete();
     net_sum_valid_edge.delete();
@@ -256,20 +275,19 @@
   endfunction
 
   initial begin
-    int seed;
+    random_origin = random_state;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "none";
       fail("no +test=NAME given");
     end
     void'($value$plusargs("mismatches=%d", mismatch_lines));
+    void'($value$plusargs("seeds=%d", seed_count));
     if ($value$plusargs("seed=%d", seed))
       random_state = random_state ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
-    else
-      seed = 0;
     $display("bench: run %s, seed %0d, LINK_FIFO_DEPTH %0d, clk half period %0.4f ns",
              test_name, seed, DEPTH, clk_half_ns);
     if (!(test_name inside {"workload", "cg_stress", "dma", "fpvec", "hazards", "links", "reduction", "ring",
-                            "reset_core", "reset_ring", "step_divide", "cg_converged"})) begin
+                            "reset_core", "reset_ring", "step_divide", "cg_converged", "b0_loops", "b0_cg"})) begin
       fail($sformatf("unknown run %s", test_name));
       finish_bench();
     end
@@ -297,6 +315,8 @@
     wait (bench_ready);
     if (test_name == "dma") begin
       run_dma();
+      while (next_seed())
+        run_dma();
       finish_bench();
     end
   end
@@ -321,6 +341,8 @@
     wait (bench_ready);
     if (test_name == "links") begin
       run_links();
+      while (next_seed())
+        run_links();
       finish_bench();
     end
   end
@@ -379,6 +401,24 @@
       finish_bench();
     end
   end
+
+  initial begin
+    wait (bench_ready);
+    if (test_name == "b0_cg") begin
+      run_workload(1'b0, "tests/cases/b0_cg");
+      finish_bench();
+    end
+  end
+
+  initial begin
+    wait (bench_ready);
+    if (test_name == "b0_loops") begin
+      run_b0_loops();
+      while (next_seed())
+        run_b0_loops();
+      finish_bench();
+    end
+  end
 
   task automatic finish_bench();
     repeat (4) @(posedge clk);
diff -ruN a/tb/run_core.svh b/tb/run_core.svh
--- a/tb/run_core.svh
+++ b/tb/run_core.svh
@@ -2,7 +2,7 @@
 
   // Reset both domains and wait until every port is out of reset
   task automatic bench_begin(longint watchdog);
-    watchdog_cycles = watchdog;
+    watchdog_cycles = cycle + watchdog;
     set_stage("reset");
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
@@ -47,14 +47,14 @@
   //
   // The stressed variant adds gaps on dma_in, backpressure on dma_out and
   // red_out and late returned sums. Its issue rate is not a figure.
-  task automatic run_workload(bit stressed);
+  task automatic run_workload(bit stressed, string folder = "tests/cases/cg");
     int lowest;
     logic [31:0] issued;
     logic [31:0] active;
     logic [31:0] held;
 
     bench_begin(stressed ? 80000 : 60000);
-    load_case("tests/cases/cg");
+    load_case(folder);
     net_auto_return = 1'b1;
     if (stressed) begin
       dma_in_gap_percent = 30;
diff -ruN a/tb/run_loops.svh b/tb/run_loops.svh
--- a/tb/run_loops.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/run_loops.svh
@@ -0,0 +1,65 @@
+// Revision B0 loop run
+
+  // case.hex of b0_loops adds each tile's SNAPSHOT0 after its halt, then the
+  // ID of every ring node
+  localparam int INFO_HALTED_STATUS = INFO_EXTRA;
+  localparam int INFO_NODE_ID = INFO_EXTRA + TILES;
+
+  // Nested loops and index registers on every tile, run twice
+  //
+  // The second run follows a plain START with no reset. Each program reads
+  // through all four index registers before its first SETX, and its first
+  // run halts with a loop open and every register and stride nonzero, so its
+  // results repeat only if START closes the loops and clears the registers.
+  task automatic run_b0_loops();
+    string what;
+
+    bench_begin(60000);
+    load_case("tests/cases/b0_loops");
+    dma_in_gap_percent = 20;
+    dma_out_ready_percent = 70;
+    for (int link = 0; link < link_count; link++) begin
+      link_pop_delay_min[link] = 1;
+      link_pop_delay_max[link] = 12;
+      link_send_gap_percent[link] = 40;
+    end
+
+    set_stage("ID of every node");
+    for (int hop = 0; hop < RING_NODES; hop++)
+      ring_expect(hop, REG_ID, 32'(case_info[INFO_NODE_ID + hop]), "B0 ID");
+
+    for (int start = 0; start < 2; start++) begin
+      what = start == 0 ? "after reset" : "after START alone";
+
+      // load, or load omem again and start without a reset
+      if (start == 0) begin
+        queue_edge_inputs();
+        load_and_start(4'hF);
+      end else begin
+        for (int tile = 0; tile < tile_count; tile++) begin
+          ring_write(HOP_TILE0 + tile, REG_COMMAND, 32'h1);
+          ring_wait_idle(HOP_TILE0 + tile, 8);
+        end
+        link_clear_records();
+        queue_edge_inputs();
+        set_stage("loading omem again and starting without a reset");
+        dma_load_omem(4'hF, 0, OMEM_WORDS);
+        dma_start(4'hF, 0);
+        dma_drain(20000);
+      end
+
+      // results, link words and counters
+      set_stage($sformatf("running the loop programs %s", what));
+      dma_wait(4'hF, 20000);
+      wait_edge_outputs(2000);
+      check_edge_outputs($sformatf("b0_loops %s", what));
+      check_net_sums($sformatf("b0_loops %s", what));
+      dma_unload_check(4'hF, 0, OMEM_WORDS, $sformatf("b0_loops %s", what));
+      check_counters($sformatf("b0_loops %s", what));
+
+      // every tile halted at its HALT with the model's sign flag
+      for (int tile = 0; tile < tile_count; tile++)
+        ring_expect(HOP_TILE0 + tile, REG_SNAPSHOT0, 32'(case_info[INFO_HALTED_STATUS + tile]),
+                    $sformatf("tile %0d status %s", tile, what));
+    end
+  endtask
diff -ruN a/tb/run_resets.svh b/tb/run_resets.svh
--- a/tb/run_resets.svh
+++ b/tb/run_resets.svh
@@ -2,10 +2,17 @@
 
   localparam logic [31:0] TILE_HALTED_AT_ZERO = 32'h0000_0001;
 
+  // B0 changes only the tiles, so the top and the reduction partition keep
+  // revision 0xA0. The bench expects these whatever the package says.
+  localparam logic [7:0] TILE_REVISION = 8'hB0;
+  localparam logic [7:0] BASE_REVISION = 8'hA0;
+
   function automatic logic [31:0] node_id(int hop);
-    logic [7:0] kind;
-    kind = hop == HOP_TOP ? NODE_TOP : hop == HOP_REDUCTION ? NODE_REDUCTION : NODE_TILE;
-    return {16'h0, REVISION, kind};
+    if (hop == HOP_TOP)
+      return {16'h0, BASE_REVISION, NODE_TOP};
+    if (hop == HOP_REDUCTION)
+      return {16'h0, BASE_REVISION, NODE_REDUCTION};
+    return {16'h0, TILE_REVISION, NODE_TILE};
   endfunction
 
   // Configuration ring
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,12 +1,12 @@
 +test=workload
-+test=dma +seed=1
++test=dma +seed=1 +seeds=2
 +test=fpvec
-+test=links +seed=1
++test=links +seed=1 +seeds=2
 +test=reduction +seed=1
 +test=ring +seed=1
 +test=hazards
 +test=reset_core +seed=1
 +test=reset_ring +seed=1
-+test=dma +seed=2
-+test=links +seed=2
 +test=cg_stress +seed=3
++test=b0_loops +seed=1 +seeds=2
++test=b0_cg
