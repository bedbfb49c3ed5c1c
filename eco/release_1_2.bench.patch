Release 1.2: the bench changes that go with the ring node fix. The ring_reset run also sends accesses whose W3
meets the node's reset edge and the edges either side, the interface runs expect ring_reset_edge to pass, and
interface-runs-test gains the frozen node as a deliberate fault. The reference model has no ring node, so it
has no change. Applied with patch -p1 to a copy of the tree by make patched.

diff --git a/tb/kemenche_gdm_tb.sv b/tb/kemenche_gdm_tb.sv
index 15589fd..f31be70 100644
--- a/tb/kemenche_gdm_tb.sv
+++ b/tb/kemenche_gdm_tb.sv
@@ -1678,6 +1678,13 @@ module kemenche_gdm_tb;
     ring_idle(200);
     expect_register(SCRATCH, 16'h3333, "SCRATCH (a replayed write would change it)");
     ring_reset_in_transit();
+
+    // a write or read whose W3 meets the node's reset edge, and the edges either side
+    for (int i = 0; i < 5; i++)
+      write_register(TS_MASK_NEW0 + i, 16'hFFFF);
+    for (int kind = 0; kind < 3; kind++)
+      for (int offset = -1; offset <= 1; offset++)
+        reset_edge_case(kind, offset);
     expect_register(GMP_PERIOD, 16'd1, "GMP_PERIOD after the ring reset");
     expect_register(TS_MASK_ACTIVE0, 16'hFFFF, "TS_MASK_ACTIVE0 after the ring reset");
     expect_register(GFP_SYNC_LOSS, 16'd0, "GFP_SYNC_LOSS after the ring reset");
diff --git a/tests/cases/interface_runs.expected b/tests/cases/interface_runs.expected
index 280ce3b..e69de29 100644
--- a/tests/cases/interface_runs.expected
+++ b/tests/cases/interface_runs.expected
@@ -1 +0,0 @@
-ring_reset_edge	the ring node of release 1.1 answers a W3 on the edge that enters its reset with status 0001 (accepted) and performs nothing; the interface document requires status 0. Mended by the metal-only change in eco/
diff --git a/tests/cases/interface_status_at_reset_edge.patch b/tests/cases/interface_status_at_reset_edge.patch
new file mode 100644
index 0000000..29e22c3
--- /dev/null
+++ b/tests/cases/interface_status_at_reset_edge.patch
@@ -0,0 +1,17 @@
+deliberate fault: release 1.1's ring node, whose status reads accepted for an access that its reset edge cuts.
+Run: ring_reset_edge
+Expected: W3 out 0001, expected status 0
+
+--- a/rtl/reg_ring.sv
++++ b/rtl/reg_ring.sv
+@@ -79,9 +79,7 @@ module reg_ring (
+   assign access_end = access_request & (acknowledge_sync | ~core_ready_sync);
+ 
+   // status words
+-  // The request is cleared at the edge on which the node enters reset, so a
+-  // W3 on that edge must not report the access as accepted.
+-  assign access_status = {12'd0, 1'b0, ~core_ready_sync, access_busy, access_accept & ring_reset_n};
++  assign access_status = {12'd0, 1'b0, ~core_ready_sync, access_busy, access_accept};
+   assign poll_status = {12'd0, poll_done, poll_done & last_error, 2'b00};
+ 
+   // forwarded word
