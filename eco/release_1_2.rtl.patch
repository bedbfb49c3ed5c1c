Release 1.2: the register ring node gives status bit 0 (accepted) only with its reset released, so a W3 on the
edge that enters reset reads status 0, as the interface document requires. Applied with patch -p1 to a copy of
the tree by make patched.

diff --git a/rtl/reg_ring.sv b/rtl/reg_ring.sv
index d20f4f1..437150b 100644
--- a/rtl/reg_ring.sv
+++ b/rtl/reg_ring.sv
@@ -79,7 +79,9 @@ module reg_ring (
   assign access_end = access_request & (acknowledge_sync | ~core_ready_sync);
 
   // status words
-  assign access_status = {12'd0, 1'b0, ~core_ready_sync, access_busy, access_accept};
+  // The request is cleared at the edge on which the node enters reset, so a
+  // W3 on that edge must not report the access as accepted.
+  assign access_status = {12'd0, 1'b0, ~core_ready_sync, access_busy, access_accept & ring_reset_n};
   assign poll_status = {12'd0, poll_done, poll_done & last_error, 2'b00};
 
   // forwarded word
