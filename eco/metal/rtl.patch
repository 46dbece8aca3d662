Release 1.5 RTL: a read error takes the next frame's reference away, as a write error does

diff -ruN a/rtl/billow_top.sv b/rtl/billow_top.sv
--- a/rtl/billow_top.sv
+++ b/rtl/billow_top.sv
@@ -349,7 +349,7 @@
     .cfg_qstart        (cfg_qstart),
     .cfg_ref           (cfg_ref),
     .cfg_move          (cfg_move),
-    .reference_lost    (bl_stat_err[0]),
+    .reference_lost    (bl_stat_err[0] | bl_stat_err[1]),
     .cfg_enc_busy      (cfg_enc_busy),
     .cfg_dec_busy      (cfg_dec_busy)
   );
diff -ruN a/rtl/config_parser.sv b/rtl/config_parser.sv
--- a/rtl/config_parser.sv
+++ b/rtl/config_parser.sv
@@ -178,7 +178,8 @@
     end
   end
 
-  // force the reference off after reset, a height change or a write error
+  // force the reference off after reset, a height change or an error response (release 1.5:
+  // a read error as well as a write error)
   always_ff @(posedge clk) begin
     if (state == CHECK)
       cfg_ref <= reference_request && completed && cfg_height == last_height && !reference_lost;
