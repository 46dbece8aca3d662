--- a/rtl/billow_slice.sv
+++ b/rtl/billow_slice.sv
@@ -92,7 +92,8 @@
       start <= cfg_start;
       move <= cfg_move;
       table_we <= cfg_tab_we;
-      response_valid <= ti_rsp_valid;
+      // Spare-cell trial of release 1.4: a response in the cycle of a start is not taken
+      response_valid <= ti_rsp_valid & ~start;
     end
   end
 
