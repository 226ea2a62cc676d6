Deliberate test bug: the patched fill enable without the reserved-code gating, so that the
reserved-leaf checks of the update run can be seen to fail.
--- a/rtl/rlu_threads.sv
+++ b/rtl/rlu_threads.sv
@@ -250,7 +250,7 @@
 
   assign done_reserved = (done_result == RESULT_NO_ROUTE) || (done_result == RESULT_BAD_WALK);
   assign done_write = done_valid;
-  assign fill_valid = done_valid && done_leaf && !done_reserved && (done_gen == generation);
+  assign fill_valid = done_valid && done_leaf && (done_gen == generation);
   assign fill_result = done_result;
 
 endmodule
