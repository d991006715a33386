--- a/rtl/vpt_top.sv
+++ b/rtl/vpt_top.sv
@@ -386,7 +386,6 @@
     if (!core_rst_sync_n) begin
       epoch_kp <= 5'd0;
       epoch_kf <= 5'd0;
-      epoch_kc <= 5'd0;
       epoch_ko <= 5'd0;
       epoch_amp_shift <= 4'd0;
     end else if (seq_epoch_start) begin
