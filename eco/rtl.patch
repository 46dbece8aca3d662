Release 1.1 RTL: error responses, sticky status and the forced-off reference

diff -ruN a/rtl/axi_read.sv b/rtl/axi_read.sv
--- a/rtl/axi_read.sv
+++ b/rtl/axi_read.sv
@@ -22,7 +22,9 @@
   input  logic [127:0]     fab_rdata,
   input  logic             fab_rlast,
   input  logic             fab_rvalid,
-  output logic             fab_rready
+  output logic             fab_rready,
+  input  logic [1:0]       fab_rresp,
+  output logic             read_error
 );
 
   localparam logic [39:0] BUFFER_BYTES = 40'd44040192;
@@ -121,6 +123,15 @@
     beat_data <= fab_rdata;
   end
 
+  // Flag a read beat whose response is other than OKAY. The pin clears the flag too, so
+  // that no beat taken before a reset reaches the status after it.
+  always_ff @(posedge clk) begin
+    if (!rst_n || port_clear)
+      read_error <= 1'b0;
+    else
+      read_error <= fab_rvalid && fab_rready && fab_rresp != 2'b00;
+  end
+
   assign beat_store = beat_valid && running[beat_id];
 
   // Read the staging buffer a word at a time for each slice. Even words sit in the
diff -ruN a/rtl/axi_write.sv b/rtl/axi_write.sv
--- a/rtl/axi_write.sv
+++ b/rtl/axi_write.sv
@@ -23,7 +23,9 @@
   input  logic             fab_wready,
   input  logic [1:0]       fab_bid,
   input  logic             fab_bvalid,
-  output logic             fab_bready
+  output logic             fab_bready,
+  input  logic [1:0]       fab_bresp,
+  output logic             write_error
 );
 
   localparam logic [39:0] BUFFER_BYTES = 40'd44040192;
@@ -328,6 +330,15 @@
     response_id <= fab_bid;
   end
 
+  // Flag a write response other than OKAY. The pin clears the flag too, so that no
+  // response taken before a reset reaches the status after it.
+  always_ff @(posedge clk) begin
+    if (!rst_n || port_clear)
+      write_error <= 1'b0;
+    else
+      write_error <= fab_bvalid && fab_bready && fab_bresp != 2'b00;
+  end
+
   // keep pointers and counts
   for (genvar s = 0; s < 4; s++) begin : gen_slice
     logic       written;
diff -ruN a/rtl/billow_top.sv b/rtl/billow_top.sv
--- a/rtl/billow_top.sv
+++ b/rtl/billow_top.sv
@@ -16,6 +16,7 @@
   output logic         bl_stat_valid,
   output logic         bl_stat_ref,
   output logic [13:0]  bl_stat_frame,
+  output logic [1:0]   bl_stat_err,
   output logic [1:0]   fab_awid,
   output logic [39:0]  fab_awaddr,
   output logic [7:0]   fab_awlen,
@@ -29,6 +30,7 @@
   input  logic [1:0]   fab_bid,
   input  logic         fab_bvalid,
   output logic         fab_bready,
+  input  logic [1:0]   fab_bresp,
   output logic [1:0]   fab_arid,
   output logic [39:0]  fab_araddr,
   output logic [7:0]   fab_arlen,
@@ -38,7 +40,8 @@
   input  logic [127:0] fab_rdata,
   input  logic         fab_rlast,
   input  logic         fab_rvalid,
-  output logic         fab_rready
+  output logic         fab_rready,
+  input  logic [1:0]   fab_rresp
 );
 
   // The hardened slices take no parameter override, so both levels read the table size from the package
@@ -108,6 +111,8 @@
   logic [3:0]       write_drained;
   logic [3:0]       read_drained;
   logic [3:0][20:0] word_count;
+  logic             write_error;
+  logic             read_error;
 
   // place the slices
   billow_slice u_slice0 (
@@ -297,6 +302,9 @@
     .bl_stat_valid     (bl_stat_valid),
     .bl_stat_ref       (bl_stat_ref),
     .bl_stat_frame     (bl_stat_frame),
+    .bl_stat_err       (bl_stat_err),
+    .write_error       (write_error),
+    .read_error        (read_error),
     .packet_valid      (packet_valid),
     .packet_sof        (packet_sof),
     .packet_data       (packet_data),
@@ -341,6 +349,7 @@
     .cfg_qstart        (cfg_qstart),
     .cfg_ref           (cfg_ref),
     .cfg_move          (cfg_move),
+    .reference_lost    (bl_stat_err[0]),
     .cfg_enc_busy      (cfg_enc_busy),
     .cfg_dec_busy      (cfg_dec_busy)
   );
@@ -386,7 +395,9 @@
     .fab_wready   (fab_wready),
     .fab_bid      (fab_bid),
     .fab_bvalid   (fab_bvalid),
-    .fab_bready   (fab_bready)
+    .fab_bready   (fab_bready),
+    .fab_bresp    (fab_bresp),
+    .write_error  (write_error)
   );
 
   axi_read u_axi_read (
@@ -412,7 +423,9 @@
     .fab_rdata    (fab_rdata),
     .fab_rlast    (fab_rlast),
     .fab_rvalid   (fab_rvalid),
-    .fab_rready   (fab_rready)
+    .fab_rready   (fab_rready),
+    .fab_rresp    (fab_rresp),
+    .read_error   (read_error)
   );
 
 endmodule
diff -ruN a/rtl/config_parser.sv b/rtl/config_parser.sv
--- a/rtl/config_parser.sv
+++ b/rtl/config_parser.sv
@@ -25,6 +25,7 @@
   output logic [3:0]  cfg_qstart,
   output logic        cfg_ref,
   output logic        cfg_move,
+  input  logic        reference_lost,
   input  logic [3:0]  cfg_enc_busy,
   input  logic [3:0]  cfg_dec_busy
 );
@@ -177,10 +178,10 @@
     end
   end
 
-  // force the reference off after reset or a height change
+  // force the reference off after reset, a height change or a write error
   always_ff @(posedge clk) begin
     if (state == CHECK)
-      cfg_ref <= reference_request && completed && cfg_height == last_height;
+      cfg_ref <= reference_request && completed && cfg_height == last_height && !reference_lost;
     if (cfg_move)
       last_height <= cfg_height;
   end
diff -ruN a/rtl/stripe_dist.sv b/rtl/stripe_dist.sv
--- a/rtl/stripe_dist.sv
+++ b/rtl/stripe_dist.sv
@@ -14,6 +14,9 @@
   output logic             bl_stat_valid,
   output logic             bl_stat_ref,
   output logic [13:0]      bl_stat_frame,
+  output logic [1:0]       bl_stat_err,
+  input  logic             write_error,
+  input  logic             read_error,
   output logic             packet_valid,
   output logic             packet_sof,
   output logic [13:0]      packet_data,
@@ -289,6 +292,15 @@
     end
   end
 
+  // Hold each error until the status after it has been sent. A new error wins over
+  // the clear, so that none is lost in the cycle after bl_stat_valid.
+  always_ff @(posedge clk) begin
+    if (port_clear)
+      bl_stat_err <= 2'b00;
+    else
+      bl_stat_err <= {read_error, write_error} | (bl_stat_err & {2{!bl_stat_valid}});
+  end
+
   // Checks wait two cycles after reset, since the reset registers power up at random
   a_stream0_exclusive: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (!(packet_ready && gen_stream[0].mode == RUN)));
