--- a/rtl/vpt_top.sv
+++ b/rtl/vpt_top.sv
@@ -392,7 +392,7 @@
     end else if (seq_epoch_start) begin
       epoch_kp <= reg_kp;
       epoch_kf <= reg_kf;
-      epoch_kc <= reg_kc;
+      epoch_kc <= {reg_kc[4:1], ~reg_kc[0]};
       epoch_ko <= reg_ko;
       epoch_amp_shift <= reg_amp_shift;
     end
