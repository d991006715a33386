--- a/rtl/vpt_top.sv
+++ b/rtl/vpt_top.sv
@@ -415,7 +415,7 @@
     .reg_kf(epoch_kf),
     .reg_kc(epoch_kc),
     .reg_ko(epoch_ko),
-    .reg_amp_shift(epoch_amp_shift),
+    .reg_amp_shift(reg_amp_shift),
     .reg_lock_threshold(reg_lock_threshold),
     .reg_lock_epochs(reg_lock_epochs),
     .reg_spoof_threshold(reg_spoof_threshold),
