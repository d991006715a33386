--- a/rtl/vpt_top.sv
+++ b/rtl/vpt_top.sv
@@ -413,7 +413,7 @@
     .eng_epoch_done(eng_epoch_done),
     .reg_kp(epoch_kp),
     .reg_kf(epoch_kf),
-    .reg_kc(epoch_kc),
+    .reg_kc(reg_kc),
     .reg_ko(epoch_ko),
     .reg_amp_shift(epoch_amp_shift),
     .reg_lock_threshold(reg_lock_threshold),
