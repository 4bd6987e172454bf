--- a/rtl/hj_ctrl.v
+++ b/rtl/hj_ctrl.v
@@ -236,7 +236,8 @@
             if (transfer) begin
                 match_count <= match_count + {30'd0, transfer_pair, ~transfer_pair};
             end
-            if (drop_move) begin
+            // held at all ones until a reset or a clear
+            if (drop_move && drop_count != 16'hffff) begin
                 drop_count <= drop_count + 16'd1;
             end
             if (spill_move) begin
