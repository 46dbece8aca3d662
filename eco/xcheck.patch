Release 1.1 reset X check: error ports

diff -ruN a/tb/xcheck/top_xcheck_tb.sv b/tb/xcheck/top_xcheck_tb.sv
--- a/tb/xcheck/top_xcheck_tb.sv
+++ b/tb/xcheck/top_xcheck_tb.sv
@@ -31,6 +31,7 @@
   logic         bl_stat_valid;
   logic         bl_stat_ref;
   logic [13:0]  bl_stat_frame;
+  logic [1:0]   bl_stat_err;
   logic [1:0]   fab_awid;
   logic [39:0]  fab_awaddr;
   logic [7:0]   fab_awlen;
@@ -44,6 +45,7 @@
   logic [1:0]   fab_bid = '0;
   logic         fab_bvalid = 1'b0;
   logic         fab_bready;
+  logic [1:0]   fab_bresp = '0;
   logic [1:0]   fab_arid;
   logic [39:0]  fab_araddr;
   logic [7:0]   fab_arlen;
@@ -54,6 +56,7 @@
   logic         fab_rlast = 1'b0;
   logic         fab_rvalid = 1'b0;
   logic         fab_rready;
+  logic [1:0]   fab_rresp = '0;
 
   billow_top dut (
     .clk           (clk),
@@ -72,6 +75,7 @@
     .bl_stat_valid (bl_stat_valid),
     .bl_stat_ref   (bl_stat_ref),
     .bl_stat_frame (bl_stat_frame),
+    .bl_stat_err   (bl_stat_err),
     .fab_awid      (fab_awid),
     .fab_awaddr    (fab_awaddr),
     .fab_awlen     (fab_awlen),
@@ -85,6 +89,7 @@
     .fab_bid       (fab_bid),
     .fab_bvalid    (fab_bvalid),
     .fab_bready    (fab_bready),
+    .fab_bresp     (fab_bresp),
     .fab_arid      (fab_arid),
     .fab_araddr    (fab_araddr),
     .fab_arlen     (fab_arlen),
@@ -94,7 +99,8 @@
     .fab_rdata     (fab_rdata),
     .fab_rlast     (fab_rlast),
     .fab_rvalid    (fab_rvalid),
-    .fab_rready    (fab_rready)
+    .fab_rready    (fab_rready),
+    .fab_rresp     (fab_rresp)
   );
 
   always #5 clk = ~clk;
@@ -145,6 +151,7 @@
     handshake("bl_in_ready", bl_in_ready, 4);
     handshake("bl_out_valid", bl_out_valid, 4);
     handshake("bl_stat_valid", bl_stat_valid, 1);
+    handshake("bl_stat_err", bl_stat_err, 2);
     handshake("fab_awvalid", fab_awvalid, 1);
     handshake("fab_wvalid", fab_wvalid, 1);
     handshake("fab_bready", fab_bready, 1);
