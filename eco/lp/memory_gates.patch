--- a/rtl/axi_read.sv
+++ b/rtl/axi_read.sv
@@ -2,6 +2,7 @@
 module axi_read (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             pin_rst_n,
   input  logic             frame_start,
   input  logic             frame_ref,
@@ -174,6 +175,7 @@
 
     sram_stage u_buffer (
       .clk   (clk),
+      .test_enable (scan_en),
       .we    (beat_store),
       .waddr ({beat_id, write_ptr[beat_id]}),
       .wdata (beat_data[64*h +: 64]),
--- a/rtl/axi_write.sv
+++ b/rtl/axi_write.sv
@@ -2,6 +2,7 @@
 module axi_write (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             pin_rst_n,
   input  logic [3:0]       enc_cw_valid,
   output logic [3:0]       enc_cw_ready,
@@ -260,6 +261,7 @@
 
   sram_stage u_lower (
     .clk   (clk),
+    .test_enable (scan_en),
     .we    (half_we[0]),
     .waddr (half_waddr[0]),
     .wdata (half_wdata[0]),
@@ -270,6 +272,7 @@
 
   sram_stage u_upper (
     .clk   (clk),
+    .test_enable (scan_en),
     .we    (half_we[1]),
     .waddr (half_waddr[1]),
     .wdata (half_wdata[1]),
--- a/rtl/billow_slice.sv
+++ b/rtl/billow_slice.sv
@@ -201,6 +201,7 @@
     .NOISE_SEGMENTS (NOISE_SEGMENTS)
   ) u_encoder (
     .clk                   (clk),
+    .scan_en               (scan_en),
     .rst_n                 (reset_n),
     .start                 (start),
     .height                (height),
@@ -330,6 +331,7 @@
     .NOISE_SEGMENTS (NOISE_SEGMENTS)
   ) u_decoder (
     .clk        (clk),
+    .scan_en    (scan_en),
     .rst_n      (reset_n),
     .start      (start),
     .height     (height),
--- a/rtl/billow_top.sv
+++ b/rtl/billow_top.sv
@@ -357,6 +357,7 @@
   // hold the tile index
   tile_index u_index (
     .clk          (clk),
+    .scan_en      (scan_en),
     .rst_n        (unit_rst_n),
     .ti_req_valid (ti_req_valid),
     .ti_req_ready (ti_req_ready),
@@ -373,6 +374,7 @@
   // serve the south edge
   axi_write u_axi_write (
     .clk          (clk),
+    .scan_en      (scan_en),
     .rst_n        (fabric_rst_n),
     .pin_rst_n    (rst_n),
     .enc_cw_valid (enc_cw_valid),
@@ -402,6 +404,7 @@
 
   axi_read u_axi_read (
     .clk          (clk),
+    .scan_en      (scan_en),
     .rst_n        (fabric_rst_n),
     .pin_rst_n    (rst_n),
     .frame_start  (cfg_start),
--- a/rtl/dec_line_store.sv
+++ b/rtl/dec_line_store.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic                              clk,
   input  logic                              rst_n,
+  input  logic                              scan_en,
   input  logic                              run,
   input  logic [7:0]                        last_tile_row,
   input  logic [2:0]                        lane,
@@ -109,6 +110,7 @@
 
     sram_line u_sram (
       .clk  (clk),
+      .test_enable (scan_en),
       .ce   (writing || reading),
       .we   (writing),
       .addr (writing ? write_address : read_word),
--- a/rtl/decoder.sv
+++ b/rtl/decoder.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic                          clk,
   input  logic                          rst_n,
+  input  logic                          scan_en,
   input  logic                          start,
   input  logic [7:0]                    height,
   input  logic                          ref_en,
@@ -116,6 +117,7 @@
     .NOISE_SEGMENTS(NOISE_SEGMENTS)
   ) u_line_store (
     .clk          (clk),
+    .scan_en      (scan_en),
     .rst_n        (rst_n),
     .run          (run),
     .last_tile_row(last_tile_row),
--- a/rtl/encoder.sv
+++ b/rtl/encoder.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                          clk,
   input  logic                          rst_n,
+  input  logic                          scan_en,
 
   input  logic                          start,
   input  logic [7:0]                    height,
@@ -169,6 +170,7 @@
   for (genvar ram = 0; ram < 2; ram++) begin : g_line
     sram_line u_line (
       .clk   (clk),
+      .test_enable (scan_en),
       .ce    (ram_ce[ram]),
       .we    (ram_we[ram]),
       .addr  (ram_address[ram]),
--- a/rtl/index_bank.sv
+++ b/rtl/index_bank.sv
@@ -2,6 +2,7 @@
 module index_bank (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            scan_en,
   input  logic [1:0]      req_valid,
   output logic [1:0]      req_ready,
   input  logic [1:0]      req_write,
@@ -107,6 +108,7 @@
 
   sram_index u_ram (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (ram_ce),
     .we    (write_back),
     .addr  (ram_addr),
--- a/rtl/sram_index.sv
+++ b/rtl/sram_index.sv
@@ -1,6 +1,7 @@
 // Tile index SRAM
 module sram_index (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [10:0] addr,
@@ -8,13 +9,23 @@
   output logic [38:0] rdata
 );
 
+  logic ram_clk;
+
+  // Clock the index only on cycles that access it, since its read data hold between reads
+  clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram7_2048x39 u_macro (
     .rd_out  (rdata),
     .wd_in   (wdata),
     .addr_in (addr),
     .we_in   (we),
     .ce_in   (ce),
-    .clk     (clk)
+    .clk     (ram_clk)
   );
 
 endmodule
--- a/rtl/sram_line.sv
+++ b/rtl/sram_line.sv
@@ -2,6 +2,7 @@
 
 module sram_line (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -9,10 +10,19 @@
   output logic [111:0] rdata
 );
 
+  logic         ram_clk;
   logic [127:0] read_word;
 
+  // Clock the store only on cycles that access it, since its read data hold between reads
+  clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram_256x128 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/sram_stage.sv
+++ b/rtl/sram_stage.sv
@@ -1,6 +1,7 @@
 // Staging buffer SRAM
 module sram_stage (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        we,
   input  logic [6:0]  waddr,
   input  logic [63:0] wdata,
@@ -9,6 +10,24 @@
   output logic [63:0] rdata
 );
 
+  logic write_clk;
+  logic read_clk;
+
+  // Clock each port only on cycles that use it, since its read data hold between reads
+  clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (we),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
+  clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (re),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
   fakeregfile_128x64 u_macro (
     .rdata_out (rdata),
     .wdata_in  (wdata),
@@ -17,8 +36,8 @@
     .wmask_in  ({64{1'b1}}),
     .wen_in    (we),
     .ren_in    (re),
-    .wclk      (clk),
-    .rclk      (clk)
+    .wclk      (write_clk),
+    .rclk      (read_clk)
   );
 
 endmodule
--- a/rtl/tile_index.sv
+++ b/rtl/tile_index.sv
@@ -2,6 +2,7 @@
 module tile_index (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            scan_en,
   input  logic [3:0]      ti_req_valid,
   output logic [3:0]      ti_req_ready,
   input  logic [3:0]      ti_req_write,
@@ -18,6 +19,7 @@
   index_bank u_west (
     .clk       (clk),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .req_valid (ti_req_valid[1:0]),
     .req_ready (ti_req_ready[1:0]),
     .req_write (ti_req_write[1:0]),
@@ -34,6 +36,7 @@
   index_bank u_east (
     .clk       (clk),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .req_valid (ti_req_valid[3:2]),
     .req_ready (ti_req_ready[3:2]),
     .req_write (ti_req_write[3:2]),
