Release 1.1 unit test of the error status

diff -ruN a/tb/unit/top_status.f b/tb/unit/top_status.f
--- a/tb/unit/top_status.f
+++ b/tb/unit/top_status.f
@@ -0,0 +1,3 @@
+tb/unit/top_status_tb.sv
+rtl/stripe_dist.sv
+rtl/pixel_skid.sv
diff -ruN a/tb/unit/top_status_tb.sv b/tb/unit/top_status_tb.sv
--- a/tb/unit/top_status_tb.sv
+++ b/tb/unit/top_status_tb.sv
@@ -0,0 +1,295 @@
+// Error status unit test
+module tb;
+
+  logic             clk = 1'b0;
+  logic             pin_rst_n = 1'b0;
+  logic             reset_stage = 1'b0;
+  logic             rst_n = 1'b0;
+  logic             frame_start = 1'b0;
+  logic             write_error = 1'b0;
+  logic             read_error = 1'b0;
+  logic [3:0]       bl_in_ready;
+  logic [3:0]       bl_out_valid;
+  logic [3:0]       bl_out_sof;
+  logic [55:0]      bl_out_data;
+  logic             bl_stat_valid;
+  logic             bl_stat_ref;
+  logic [13:0]      bl_stat_frame;
+  logic [1:0]       bl_stat_err;
+  logic             packet_valid;
+  logic             packet_sof;
+  logic [13:0]      packet_data;
+  logic [3:0]       enc_pix_valid;
+  logic [3:0][13:0] enc_pix_data;
+  logic [3:0]       dec_pix_ready;
+
+  int errors = 0;
+  int mismatches = 0;
+  int seed = 1;
+  int cycles = 20000;
+  string label;
+
+  always #1 clk = !clk;
+
+  // The stream ports are idle. The status register needs only frame_start and the flags.
+  stripe_dist dut (
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .pin_rst_n         (pin_rst_n),
+    .bl_in_valid       (4'h0),
+    .bl_in_ready       (bl_in_ready),
+    .bl_in_sof         (4'h0),
+    .bl_in_data        (56'd0),
+    .bl_out_valid      (bl_out_valid),
+    .bl_out_ready      (4'hF),
+    .bl_out_sof        (bl_out_sof),
+    .bl_out_data       (bl_out_data),
+    .bl_stat_valid     (bl_stat_valid),
+    .bl_stat_ref       (bl_stat_ref),
+    .bl_stat_frame     (bl_stat_frame),
+    .bl_stat_err       (bl_stat_err),
+    .write_error       (write_error),
+    .read_error        (read_error),
+    .packet_valid      (packet_valid),
+    .packet_sof        (packet_sof),
+    .packet_data       (packet_data),
+    .packet_ready      (1'b0),
+    .packet_ready_next (1'b0),
+    .packet_final_next (1'b0),
+    .frame_start       (frame_start),
+    .frame_ref         (1'b0),
+    .frame_number      (14'h0C00),
+    .frame_height      (8'd1),
+    .enc_pix_valid     (enc_pix_valid),
+    .enc_pix_ready     (4'h0),
+    .enc_pix_data      (enc_pix_data),
+    .dec_pix_valid     (4'h0),
+    .dec_pix_ready     (dec_pix_ready),
+    .dec_pix_data      ('0)
+  );
+
+  // delay the unit reset as the top does
+  always @(posedge clk) begin
+    reset_stage <= pin_rst_n;
+    rst_n <= reset_stage;
+  end
+
+  // The masters register each response, so write_error and read_error are high in the
+  // cycle after response edge t. The bench expects the bit to be set by edge t + 1,
+  // which samples the flag, so that the blender reads it at edge t + 2 and not before.
+  logic       expect_valid = 1'b0;
+  logic [1:0] expect_err = 2'b00;
+  logic       armed = 1'b0;
+
+  always @(posedge clk) begin
+    if (!pin_rst_n) begin
+      expect_valid <= 1'b0;
+      expect_err <= 2'b00;
+      armed <= 1'b1;
+    end else begin
+      expect_valid <= rst_n && frame_start;
+      expect_err <= {read_error, write_error} | (expect_valid ? 2'b00 : expect_err);
+    end
+  end
+
+  // compare with the expected status after every edge
+  always @(negedge clk) begin
+    if (armed && (bl_stat_valid !== expect_valid || bl_stat_err !== expect_err)) begin
+      mismatches++;
+      if (mismatches <= 10)
+        $display("FAIL cycle %0d: bl_stat_valid %b bl_stat_err %b, expected %b %b",
+                 $time / 2, bl_stat_valid, bl_stat_err, expect_valid, expect_err);
+    end
+  end
+
+  task automatic check(input bit ok, input string what);
+    if (!ok) begin
+      errors++;
+      $display("FAIL %s", what);
+    end else begin
+      $display("pass %s", what);
+    end
+  endtask
+
+  // drive at the falling edge, for one cycle
+  task automatic drive(input logic [1:0] flags, input bit start);
+    {read_error, write_error} = flags;
+    frame_start = start;
+    @(negedge clk);
+    {read_error, write_error} = 2'b00;
+    frame_start = 1'b0;
+  endtask
+
+  task automatic hold(input int count, input logic [1:0] bits, input string what);
+    bit steady;
+
+    steady = 1'b1;
+    repeat (count) begin
+      drive(2'b00, 1'b0);
+      steady &= bl_stat_err === bits && !bl_stat_valid;
+    end
+    check(steady, $sformatf("%s: %b for %0d cycles", what, bits, count));
+  endtask
+
+  task automatic report(input logic [1:0] bits, input string what);
+    drive(2'b00, 1'b1);
+    check(bl_stat_valid === 1'b1 && bl_stat_err === bits,
+          $sformatf("%s: status carries %b", what, bits));
+    drive(2'b00, 1'b0);
+    check(bl_stat_valid === 1'b0 && bl_stat_err === 2'b00, $sformatf("%s: cleared after the status", what));
+  endtask
+
+  task automatic pin_reset(input int count, input logic [1:0] flags);
+    pin_rst_n = 1'b0;
+    drive(flags, 1'b0);
+    check(bl_stat_err === 2'b00 && !bl_stat_valid,
+          $sformatf("first reset edge clears the bits, flags %b", flags));
+    repeat (count - 1)
+      drive(flags, 1'b0);
+    pin_rst_n = 1'b1;
+    repeat (3)
+      drive(2'b00, 1'b0);
+  endtask
+
+  // raise the bits before a case
+  task automatic set_bits(input logic [1:0] bits);
+    report(expect_err, "status before the case");
+    if (bits != 2'b00)
+      drive(bits, 1'b0);
+  endtask
+
+  // random flags, starts and resets, held against the expected status
+  task automatic random_run();
+    int reset_left = 0;
+    int since_start = 10;
+    int kept [3] = '{0, 0, 0};
+    int reset_flags = 0;
+    bit pin_before = 1'b1;
+
+    $display("random run, seed %0d, %0d cycles", seed, cycles);
+    void'($urandom(seed));
+    repeat (cycles) begin
+      if (reset_left == 0 && $urandom_range(399) == 0)
+        reset_left = $urandom_range(4, 7);
+      pin_rst_n = reset_left == 0;
+      write_error = $urandom_range(7) == 0;
+      read_error = $urandom_range(7) == 0;
+      frame_start = rst_n && pin_rst_n && since_start >= 2 && $urandom_range(11) == 0;
+      since_start = frame_start ? 0 : since_start + 1;
+
+      if (pin_rst_n && expect_valid && {read_error, write_error} != 2'b00)
+        kept[{read_error, write_error} - 1]++;
+      if (!pin_rst_n && pin_before && {read_error, write_error} != 2'b00)
+        reset_flags++;
+      pin_before = pin_rst_n;
+      if (reset_left > 0)
+        reset_left--;
+      @(negedge clk);
+    end
+
+    write_error = 1'b0;
+    read_error = 1'b0;
+    frame_start = 1'b0;
+    pin_rst_n = 1'b1;
+    $display("flags in the clearing cycle: %0d write, %0d read, %0d both; flags at a reset: %0d",
+             kept[0], kept[1], kept[2], reset_flags);
+    check(kept[0] > 0 && kept[1] > 0 && kept[2] > 0 && reset_flags > 0,
+          "random run reached every kind of collision");
+  endtask
+
+  initial begin
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cycles=%d", cycles));
+
+    $display("pin reset");
+    pin_reset(4, 2'b00);
+    check(rst_n === 1'b1 && bl_stat_err === 2'b00, "bits low after reset");
+
+    $display("write flag");
+    write_error = 1'b1;
+    check(bl_stat_err === 2'b00, "bit 0 low at the edge that samples write_error");
+    drive(2'b01, 1'b0);
+    check(bl_stat_err === 2'b01, "bit 0 set by that edge");
+    hold(20, 2'b01, "bit 0 stays");
+
+    $display("read flag");
+    read_error = 1'b1;
+    check(bl_stat_err === 2'b01, "bit 1 low at the edge that samples read_error");
+    drive(2'b10, 1'b0);
+    check(bl_stat_err === 2'b11, "bit 1 set by that edge");
+    hold(20, 2'b11, "both bits stay");
+
+    $display("status and clear");
+    frame_start = 1'b1;
+    check(!bl_stat_valid, "no status at the edge that samples frame_start");
+    drive(2'b00, 1'b1);
+    check(bl_stat_valid === 1'b1 && bl_stat_err === 2'b11, "status after frame_start carries 11");
+    drive(2'b00, 1'b0);
+    check(!bl_stat_valid && bl_stat_err === 2'b00, "bits cleared at the edge after the status");
+    hold(10, 2'b00, "no error");
+    report(2'b00, "quiet frame");
+
+    $display("flags in the cycle of frame_start");
+    drive(2'b01, 1'b1);
+    check(bl_stat_valid === 1'b1 && bl_stat_err === 2'b01, "write error reported with the status");
+    drive(2'b00, 1'b0);
+    check(bl_stat_err === 2'b00, "write error cleared after the status");
+    drive(2'b10, 1'b1);
+    check(bl_stat_valid === 1'b1 && bl_stat_err === 2'b10, "read error reported with the status");
+    drive(2'b00, 1'b0);
+    check(bl_stat_err === 2'b00, "read error cleared after the status");
+
+    // A set in the clearing cycle wins over the clear, for every earlier state
+    for (int earlier = 0; earlier < 4; earlier++) begin
+      for (int flags = 1; flags < 4; flags++) begin
+        label = $sformatf("flags %b in the clearing cycle, bits %b before", 2'(flags), 2'(earlier));
+        $display("%s", label);
+        set_bits(2'(earlier));
+        drive(2'b00, 1'b1);
+        check(bl_stat_valid === 1'b1 && bl_stat_err === 2'(earlier), {label, ": status carries the earlier bits"});
+        drive(2'(flags), 1'b0);
+        check(bl_stat_err === 2'(flags), {label, ": set wins over the clear"});
+        hold(8, 2'(flags), {label, ": kept"});
+        report(2'(flags), {label, ": next status"});
+      end
+    end
+
+    $display("flag just after the clearing cycle");
+    set_bits(2'b11);
+    drive(2'b00, 1'b1);
+    drive(2'b00, 1'b0);
+    drive(2'b11, 1'b0);
+    check(bl_stat_err === 2'b11, "both bits set in the cycle after the clear");
+    report(2'b11, "status after the clear");
+
+    $display("pin reset against the flags");
+    for (int flags = 1; flags < 4; flags++) begin
+      set_bits(2'b11);
+      pin_reset(4, 2'(flags));
+      hold(4, 2'b00, "no error kept across the reset");
+      report(2'b00, "first status after reset");
+    end
+    set_bits(2'b11);
+    drive(2'b00, 1'b1);
+    pin_rst_n = 1'b0;
+    drive(2'b11, 1'b0);
+    check(bl_stat_err === 2'b00, "reset in the clearing cycle wins over the flags");
+    pin_rst_n = 1'b1;
+    repeat (3)
+      drive(2'b00, 1'b0);
+    report(2'b00, "first status after reset");
+
+    random_run();
+    repeat (2) @(negedge clk);
+    check(mismatches == 0, $sformatf("status matches at every edge (%0d mismatches)", mismatches));
+
+    if (errors == 0)
+      $display("1 passed, 0 failed");
+    else
+      $display("0 passed, 1 failed (%0d checks)", errors);
+    if (errors != 0)
+      $error("status test failed");
+    $finish;
+  end
+
+endmodule
