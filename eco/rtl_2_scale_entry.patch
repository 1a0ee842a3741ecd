diff --git a/rtl/vpu_arith.v b/rtl/vpu_arith.v
index f722842..19d69cd 100644
--- a/rtl/vpu_arith.v
+++ b/rtl/vpu_arith.v
@@ -413,7 +413,7 @@ module vpu_arith #(
             stage_format <= queue_format[0];
             stage_entry_a <= entry_a;
             stage_entry_b <= entry_b;
-            stage_uses <= ({~entry_a, entry_a} & {2{~queue_scalar[0]}}) | {~entry_b, entry_b};
+            stage_uses <= ({entry_a, ~entry_a} & {2{~queue_scalar[0]}}) | {entry_b, ~entry_b};
         end
     end
 
