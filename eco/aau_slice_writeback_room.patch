diff --git a/rtl/aau_slice.sv b/rtl/aau_slice.sv
index 3c7e285..b130094 100644
--- a/rtl/aau_slice.sv
+++ b/rtl/aau_slice.sv
@@ -410,9 +410,10 @@ module aau_slice
     (w_writes && w_index == flush_index);
 
   // Reserve room for what the operations in flight may still need. Each flag
-  // is computed a cycle ahead from registers, so it also counts the operation
-  // that may enter S2 in this cycle, and keeps the counter arithmetic off the
-  // issue path.
+  // is computed a cycle ahead, so it also counts what enters S2 in this
+  // cycle, and keeps the counter arithmetic off the issue path. The operation
+  // flags reserve for any operation that may enter; the writeback flag counts
+  // the line read actually taken, so that all four entries can fill.
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
       result_room <= 1'b0;
@@ -425,7 +426,8 @@ module aau_slice
       miss_room <= {1'b0, miss_free_count} >= (6'd3 + 6'(s2_operation));
       reservation_room <= (9'(reservation_free_count) + 9'(held_count)) >=
                           (9'(HELD_ENTRIES + 2) + 9'(s2_operation) + 9'(s3_batch_park));
-      writeback_room <= ({1'b0, wb_count} + 4'(s2_line_read) + 4'd1) < 4'(WRITEBACK_ENTRIES);
+      writeback_room <= ({1'b0, wb_count} + 4'(s2_line_read) + 4'(take_capture || take_flush)) <
+                        4'(WRITEBACK_ENTRIES);
     end
   end
 
