--- a/rtl/vpt_top.sv
+++ b/rtl/vpt_top.sv
@@ -389,7 +389,7 @@
       epoch_kc <= 5'd0;
       epoch_ko <= 5'd0;
       epoch_amp_shift <= 4'd0;
-    end else if (seq_epoch_start) begin
+    end else if (1'b0) begin
       epoch_kp <= reg_kp;
       epoch_kf <= reg_kf;
       epoch_kc <= reg_kc;
