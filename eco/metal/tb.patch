Release 1.5 bench: case files played in turn with a reset between them, a reset before a record's packet, reads at the fabric's least latency, the read window around each packet check and the first read after a status

diff -ruN a/tb/axi_fabric.sv b/tb/axi_fabric.sv
--- a/tb/axi_fabric.sv
+++ b/tb/axi_fabric.sv
@@ -384,7 +384,7 @@
     burst.address = araddr_sample;
     burst.beats = 9'(beats);
     burst.beat = 0;
-    burst.due = edge_cycle + longint'(read_latency);
+    burst.due = edge_cycle + (least_latency(record) ? 64'd1 : longint'(read_latency));
     burst.order = read_order++;
     burst.response = 2'b00;
     burst.error = -1;
diff -ruN a/tb/billow_bench_pkg.sv b/tb/billow_bench_pkg.sv
--- a/tb/billow_bench_pkg.sv
+++ b/tb/billow_bench_pkg.sv
@@ -15,6 +15,7 @@
   localparam longint unsigned REGION_BYTES = 64'd11_010_048;
   localparam longint unsigned BUFFER_BYTES = 64'd44_040_192;
   localparam bit [31:0] HASH_START = 32'h811C_9DC5;
+  localparam bit [13:0] SYNC_WORD = 14'h2D4B;
 
   // Case file contents
   bit [31:0] case_words [CASE_WORDS];
@@ -28,6 +29,9 @@
   // Run setting for pauses before tile rows
   bit tile_row_pauses;
 
+  // Records that start a case file after the first, when a run plays several in turn
+  bit file_start [RECORDS];
+
   // Pixel spans of every record and stream, for the throughput figures
   longint input_first [RECORDS * STREAMS];
   longint input_last [RECORDS * STREAMS];
@@ -127,6 +131,16 @@
     return flags(record)[2];
   endfunction
 
+  // Bench controls: a reset of the block before the packet, once the block is idle, and
+  // reads answered at the fabric's least latency
+  function automatic bit reset_before(int record);
+    return flags(record)[3] || file_start[record];
+  endfunction
+
+  function automatic bit least_latency(int record);
+    return flags(record)[4];
+  endfunction
+
   function automatic int style(int record);
     return int'(flags(record)[15:8]);
   endfunction
@@ -250,68 +264,89 @@
     return r;
   endfunction
 
-  // Read and index a case file
-  function automatic string load_case(string path);
+  // Read and index the case files, one after another. Each file after the first
+  // starts with a reset of the block, so that its records meet the block as the model
+  // that wrote them did.
+  function automatic string load_case(string paths [$]);
     int handle;
     int offset;
     int length;
-    handle = $fopen(path, "r");
-    if (handle == 0)
-      return $sformatf("case file %s cannot be opened", path);
-    $fclose(handle);
+    int first;
+    int count;
+    string path;
 
     foreach (case_words[i])
       case_words[i] = '0;
-    $readmemh(path, case_words);
-    if (case_words[0] != CASE_MAGIC && case_words[0] != CASE_MAGIC_ERRORS)
-      return $sformatf("case file %s starts with 0x%08h, not 0x%08h or 0x%08h", path,
-                       case_words[0], CASE_MAGIC, CASE_MAGIC_ERRORS);
-    error_words = case_words[0] == CASE_MAGIC_ERRORS;
+    foreach (file_start[r])
+      file_start[r] = 1'b0;
     error_total = 0;
-    if (case_words[2] != NOISE_SEGMENTS)
-      return $sformatf("case file %s is for %0d noise segments, the design has %0d", path,
-                       case_words[2], NOISE_SEGMENTS);
-    record_count = int'(case_words[1]);
-    if (record_count < 1 || record_count > RECORDS)
-      return $sformatf("case file %s holds %0d records", path, record_count);
-
-    offset = 3;
-    for (int r = 0; r < record_count; r++) begin
-      record_start[r] = offset;
-      if (offset + 6 > CASE_WORDS)
-        return $sformatf("record %0d runs past the case file", r);
-      length = packet_length(r);
-      if (length < 1 || offset + RECORD_FIXED_WORDS + length > CASE_WORDS)
-        return $sformatf("record %0d has a packet of %0d words", r, length);
-      if (style(r) > 3)
-        return $sformatf("record %0d has image style %0d", r, style(r));
-      if (damaged_slices(r) != 0 && !(accepted(r) && reference(r) && checked(r)))
-        return $sformatf("record %0d damages reads in a frame without checked reference output", r);
-      offset += RECORD_FIXED_WORDS + length;
-      if (!error_words)
-        continue;
-
-      // Check the error words
-      if (offset + 2 > CASE_WORDS || offset + 2 + error_count(r) > CASE_WORDS)
-        return $sformatf("record %0d error words run past the case file", r);
-      if (error_count(r) > RECORD_ERRORS_MAX)
-        return $sformatf("record %0d holds %0d error responses, at most %0d", r, error_count(r),
-                         RECORD_ERRORS_MAX);
-      if (record_word(r, 22 + length) > 3)
-        return $sformatf("record %0d expects status 0x%08h", r, record_word(r, 22 + length));
-      if (!accepted(r) && (error_count(r) != 0 || expected_status(r) != 0))
-        return $sformatf("record %0d has error words but its packet is rejected", r);
-      for (int n = 0; n < error_count(r); n++) begin
-        if (error_response(r, n)[1:0] == 2'd0 || error_response(r, n)[7:6] != 0
-            || error_response(r, n)[3] != 0)
-          return $sformatf("record %0d error response %0d is 0x%08h", r, n, error_response(r, n));
-        if (error_response(r, n)[2] && !reference(r))
-          return $sformatf("record %0d has a read error response in a frame without reference", r);
-        if (error_response(r, n)[2] && damaged_slices(r)[error_response(r, n)[5:4]])
-          return $sformatf("record %0d has a read error response on a damaged slice", r);
+    record_count = 0;
+    offset = 0;
+    foreach (paths[f]) begin
+      path = paths[f];
+      handle = $fopen(path, "r");
+      if (handle == 0)
+        return $sformatf("case file %s cannot be opened", path);
+      $fclose(handle);
+      if (offset + 3 > CASE_WORDS)
+        return $sformatf("case file %s runs past the case words", path);
+      $readmemh(path, case_words, offset);
+      if (case_words[offset] != CASE_MAGIC && case_words[offset] != CASE_MAGIC_ERRORS)
+        return $sformatf("case file %s starts with 0x%08h, not 0x%08h or 0x%08h", path,
+                         case_words[offset], CASE_MAGIC, CASE_MAGIC_ERRORS);
+      if (f == 0)
+        error_words = case_words[offset] == CASE_MAGIC_ERRORS;
+      else if (error_words != (case_words[offset] == CASE_MAGIC_ERRORS))
+        return $sformatf("case file %s has another format than %s", path, paths[0]);
+      if (case_words[offset + 2] != NOISE_SEGMENTS)
+        return $sformatf("case file %s is for %0d noise segments, the design has %0d", path,
+                         case_words[offset + 2], NOISE_SEGMENTS);
+      count = int'(case_words[offset + 1]);
+      if (count < 1 || record_count + count > RECORDS)
+        return $sformatf("case file %s holds %0d records", path, count);
+      first = record_count;
+      record_count += count;
+      file_start[first] = f > 0;
+      offset += 3;
+      for (int r = first; r < record_count; r++) begin
+        record_start[r] = offset;
+        if (offset + 6 > CASE_WORDS)
+          return $sformatf("record %0d runs past the case file", r);
+        length = packet_length(r);
+        if (length < 1 || offset + RECORD_FIXED_WORDS + length > CASE_WORDS)
+          return $sformatf("record %0d has a packet of %0d words", r, length);
+        if (style(r) > 3)
+          return $sformatf("record %0d has image style %0d", r, style(r));
+        if (damaged_slices(r) != 0 && !(accepted(r) && reference(r) && checked(r)))
+          return $sformatf("record %0d damages reads in a frame without checked reference output", r);
+        if (flags(r)[7:5] != 0)
+          return $sformatf("record %0d has flags 0x%08h", r, flags(r));
+        offset += RECORD_FIXED_WORDS + length;
+        if (!error_words)
+          continue;
+
+        // Check the error words
+        if (offset + 2 > CASE_WORDS || offset + 2 + error_count(r) > CASE_WORDS)
+          return $sformatf("record %0d error words run past the case file", r);
+        if (error_count(r) > RECORD_ERRORS_MAX)
+          return $sformatf("record %0d holds %0d error responses, at most %0d", r, error_count(r),
+                           RECORD_ERRORS_MAX);
+        if (record_word(r, 22 + length) > 3)
+          return $sformatf("record %0d expects status 0x%08h", r, record_word(r, 22 + length));
+        if (!accepted(r) && (error_count(r) != 0 || expected_status(r) != 0))
+          return $sformatf("record %0d has error words but its packet is rejected", r);
+        for (int n = 0; n < error_count(r); n++) begin
+          if (error_response(r, n)[1:0] == 2'd0 || error_response(r, n)[7:6] != 0
+              || error_response(r, n)[3] != 0)
+            return $sformatf("record %0d error response %0d is 0x%08h", r, n, error_response(r, n));
+          if (error_response(r, n)[2] && !reference(r))
+            return $sformatf("record %0d has a read error response in a frame without reference", r);
+          if (error_response(r, n)[2] && damaged_slices(r)[error_response(r, n)[5:4]])
+            return $sformatf("record %0d has a read error response on a damaged slice", r);
+        end
+        error_total += error_count(r);
+        offset += 2 + error_count(r);
       end
-      error_total += error_count(r);
-      offset += 2 + error_count(r);
     end
 
     foreach (input_first[i]) begin
diff -ruN a/tb/billow_tb.sv b/tb/billow_tb.sv
--- a/tb/billow_tb.sv
+++ b/tb/billow_tb.sv
@@ -18,6 +18,8 @@
   // Run settings
   string test;
   string case_path;
+  string case_list;
+  string case_paths [$];
   real period_ns;
   int read_latency;
   int response_latency;
@@ -28,6 +30,7 @@
   logic interleave;
   logic figures;
   logic first_cycle_check;
+  logic first_beat_check;
   logic rate_check;
   logic start;
 
@@ -100,6 +103,7 @@
   logic pending_sample;
   longint stuck_cycles;
   longint quiet_cycles;
+  logic block_idle;
 
   billow_top dut (
     .clk           (clk),
@@ -157,6 +161,7 @@
       .stat_frame    (bl_stat_frame),
       .random_valid  (random_traffic),
       .random_seed   (random_seed),
+      .block_idle    (block_idle),
       .valid         (bl_in_valid[i]),
       .sof           (bl_in_sof[i]),
       .data          (bl_in_data[14 * i +: 14]),
@@ -240,9 +245,12 @@
     .edge_run          (edge_run),
     .edge_first        (edge_first),
     .first_cycle_check (first_cycle_check),
+    .first_beat_check  (first_beat_check),
     .finish            (finish),
     .in_valid          (bl_in_valid),
     .in_ready          (bl_in_ready),
+    .in_sof            (bl_in_sof),
+    .in_data           (bl_in_data),
     .out_valid         (bl_out_valid),
     .out_ready         (bl_out_ready),
     .out_sof           (bl_out_sof),
@@ -254,6 +262,8 @@
     .bvalid            (fab_bvalid),
     .bready            (fab_bready),
     .bresp             (fab_bresp),
+    .arvalid           (fab_arvalid),
+    .arready           (fab_arready),
     .rvalid            (fab_rvalid),
     .rready            (fab_rready),
     .rresp             (fab_rresp),
@@ -309,10 +319,13 @@
     interleave = 1'b1;
     figures = 1'b0;
     first_cycle_check = 1'b0;
+    first_beat_check = 1'b0;
     tile_row_pauses = 1'b0;
     case (test)
       "workload": figures = 1'b1;
       "tails", "midreset", "badpackets", "corrupt", "errors": ;
+      "referrors", "readerror", "readwrite", "readreset", "readbadpacket": ;
+      "firstbeat", "reads": first_beat_check = 1'b1;
       "height": tile_row_pauses = 1'b1;
       "latency": begin
         read_latency = 190;
@@ -337,12 +350,31 @@
       fail($sformatf("clock period %f ns", period_ns));
     rate_check = !random_traffic && stall_period == 0;
 
-    case_path = {"tests/cases/", test, ".hex"};
-    void'($value$plusargs("case=%s", case_path));
-    error = load_case(case_path);
+    // Take the test's own case file, or the list in +cases, played in turn
+    case_list = test;
+    void'($value$plusargs("cases=%s", case_list));
+    case_paths = {};
+    case_path = "";
+    for (int i = 0; i <= case_list.len(); i++) begin
+      if (i == case_list.len() || case_list[i] == ",") begin
+        if (case_path != "")
+          case_paths.push_back({"tests/cases/", case_path, ".hex"});
+        case_path = "";
+      end else begin
+        case_path = {case_path, string'(case_list[i])};
+      end
+    end
+    if (case_paths.size() == 0)
+      fail($sformatf("no case file in +cases=%s", case_list));
+    if ($value$plusargs("case=%s", case_path))
+      case_paths = {case_path};
+    case_path = case_paths[0];
+    for (int i = 1; i < case_paths.size(); i++)
+      case_path = {case_path, " ", case_paths[i]};
+    error = load_case(case_paths);
     if (error != "")
       fail(error);
-    if (test == "errors" && error_total == 0)
+    if (error_words && error_total == 0)
       fail($sformatf("case file %s has no error responses for the fabric to give", case_path));
     if (tile_row_pauses && !paused_frame())
       fail($sformatf("case file %s has no checked frame of two or more tile rows to pause in", case_path));
@@ -358,6 +390,9 @@
                error_total);
     if (tile_row_pauses)
       $display("input streams pause for 1 to 16 cycles before the first pixel of each tile row after the first");
+    if (case_paths.size() > 1)
+      $display("%0d case files in turn, with a reset of the block before each after the first",
+               case_paths.size());
     if (rate_check)
       $display("every stream must move its pixels at one per cycle within a frame, pauses aside");
     start = 1'b1;
@@ -395,6 +430,7 @@
       refused_cycles[i] = 0;
     stuck_cycles = 0;
     quiet_cycles = 0;
+    block_idle = 1'b0;
   end
 
   // Drive reset for the next edge and work out its phase. With rst_n sampled high
@@ -467,6 +503,7 @@
     if (edge_cycle >= CYCLE_LIMIT)
       fail($sformatf("cycle %0d: run exceeds its cycle limit", edge_cycle));
 
+    block_idle <= quiet_cycles >= longint'(QUIET_CYCLES);
     if (!finish && exhausted[0] && quiet_cycles >= longint'(QUIET_CYCLES)) begin
       $display("cycle %0d: input stream 0 finished and the block idle, closing the run", edge_cycle);
       finish <= 1'b1;
diff -ruN a/tb/blender_source.sv b/tb/blender_source.sv
--- a/tb/blender_source.sv
+++ b/tb/blender_source.sv
@@ -14,6 +14,7 @@
   input  logic [13:0] stat_frame,
   input  logic        random_valid,
   input  int unsigned random_seed,
+  input  logic        block_idle,
   output logic        valid,
   output logic        sof,
   output logic [13:0] data,
@@ -36,6 +37,8 @@
   int pause_record;
   int pause_position;
   int pause_left;
+  int reset_record;
+  int reset_phase;
   bit [31:0] random_state;
 
   function automatic bit [31:0] random_next();
@@ -86,6 +89,8 @@
     pause_record = -1;
     pause_position = -1;
     pause_left = 0;
+    reset_record = -1;
+    reset_phase = 0;
     random_state = 32'h1;
   end
 
@@ -106,6 +111,7 @@
 
   always @(posedge clk) begin
     bit transferred;
+    bit held;
     bit [14:0] word;
     int slot;
 
@@ -159,11 +165,32 @@
       end
     end
 
+    // Reset the block before a record's packet, once the block is idle, and offer the
+    // packet only when the units have left that reset
+    held = STREAM == 0 && record >= 0 && record < record_count && position == 0
+           && reset_before(record) && reset_record != record;
+    if (held) begin
+      valid <= 1'b0;
+      case (reset_phase)
+        0: if (block_idle === 1'b1) begin
+          reset_request <= 1'b1;
+          reset_phase = 1;
+          $display("cycle %0d: block idle, reset before record %0d", edge_cycle, record);
+        end
+        1: if (edge_run !== 1'b1)
+          reset_phase = 2;
+        default: if (edge_run === 1'b1) begin
+          reset_phase = 0;
+          reset_record = record;
+        end
+      endcase
+    end
+
     // Offer the next word
     if (record >= record_count) begin
       valid <= 1'b0;
       exhausted <= 1'b1;
-    end else if (record >= 0 && (transferred || !valid)) begin
+    end else if (!held && record >= 0 && (transferred || !valid)) begin
 
       // Start the pause once, when the word comes up
       if (record != pause_record || position != pause_position) begin
diff -ruN a/tb/stream_monitor.sv b/tb/stream_monitor.sv
--- a/tb/stream_monitor.sv
+++ b/tb/stream_monitor.sv
@@ -10,9 +10,12 @@
   input  logic        edge_run,
   input  logic        edge_first,
   input  logic        first_cycle_check,
+  input  logic        first_beat_check,
   input  logic        finish,
   input  logic [3:0]  in_valid,
   input  logic [3:0]  in_ready,
+  input  logic [3:0]  in_sof,
+  input  logic [55:0] in_data,
   input  logic [3:0]  out_valid,
   input  logic [3:0]  out_ready,
   input  logic [3:0]  out_sof,
@@ -24,6 +27,8 @@
   input  logic        bvalid,
   input  logic        bready,
   input  logic [1:0]  bresp,
+  input  logic        arvalid,
+  input  logic        arready,
   input  logic        rvalid,
   input  logic        rready,
   input  logic [1:0]  rresp,
@@ -41,6 +46,10 @@
   logic [13:0] stat_frame_sample;
   logic [1:0] stat_err_sample;
   logic [1:0] error_taken_sample;
+  logic packet_word_sample;
+  logic packet_sync_sample;
+  logic read_address_sample;
+  logic read_beat_sample;
 
   // Cycle model of bl_stat_err: the value due at the coming edge, and the errors
   // transferred at the last edge, which show one edge later
@@ -53,6 +62,25 @@
   int clear_collisions;
   int status_edges;
 
+  // Packet check and status at the ports: the edge that takes a packet's last word on
+  // stream 0, and the edges up to one after its status, in which no read beat may move
+  localparam int PACKET_WORDS = 10 + 4 * NOISE_SEGMENTS;
+  int packet_words_taken;
+  longint check_cycle;
+  bit window_open;
+  bit window_last;
+  int windows_closed;
+  longint last_beat_cycle;
+  longint least_check_gap;
+  longint least_first_beat;
+
+  // Edges from the status of a frame to its first read address, first read beat and the
+  // rise of that beat's error bit
+  longint first_address_cycle;
+  longint first_beat_cycle;
+  bit first_beat_error;
+  int first_beats_checked;
+
   bit [3:0] waiting;
   bit [14:0] waiting_word [STREAMS];
   int first_cycles_checked;
@@ -70,6 +98,22 @@
     stat_frame_sample = '0;
     stat_err_sample = '0;
     error_taken_sample = '0;
+    packet_word_sample = 1'b0;
+    packet_sync_sample = 1'b0;
+    read_address_sample = 1'b0;
+    read_beat_sample = 1'b0;
+    packet_words_taken = 0;
+    check_cycle = -1;
+    window_open = 1'b0;
+    window_last = 1'b0;
+    windows_closed = 0;
+    last_beat_cycle = -1;
+    least_check_gap = -1;
+    least_first_beat = -1;
+    first_address_cycle = -1;
+    first_beat_cycle = -1;
+    first_beat_error = 1'b0;
+    first_beats_checked = 0;
     status_known = 1'b0;
     status_due = '0;
     status_rise = '0;
@@ -98,6 +142,10 @@
     stat_err_sample <= stat_err;
     error_taken_sample <= {rvalid === 1'b1 && rready === 1'b1 && rresp != 2'b00,
                            bvalid === 1'b1 && bready === 1'b1 && bresp != 2'b00};
+    packet_word_sample <= in_valid[0] === 1'b1 && in_ready[0] === 1'b1;
+    packet_sync_sample <= in_sof[0] === 1'b1 && in_data[13:0] === SYNC_WORD;
+    read_address_sample <= arvalid === 1'b1 && arready === 1'b1;
+    read_beat_sample <= rvalid === 1'b1 && rready === 1'b1;
   end
 
   always @(posedge clk) begin
@@ -163,6 +211,71 @@
     if (stat_valid_sample === 1'b1)
       status_cycle = edge_cycle;
 
+    // Count the words of a packet on stream 0 from its sync word
+    if (edge_reset) begin
+      packet_words_taken = 0;
+    end else if (packet_word_sample) begin
+      if (packet_sync_sample)
+        packet_words_taken = 1;
+      else if (packet_words_taken > 0)
+        packet_words_taken++;
+      if (packet_words_taken == PACKET_WORDS) begin
+        packet_words_taken = 0;
+        window_open = 1'b1;
+        check_cycle = edge_cycle;
+        if (last_beat_cycle >= 0 && (least_check_gap < 0 || check_cycle - last_beat_cycle < least_check_gap))
+          least_check_gap = check_cycle - last_beat_cycle;
+        last_beat_cycle = -1;
+      end
+    end
+
+    if (read_beat_sample && !edge_reset)
+      last_beat_cycle = edge_cycle;
+
+    // Check that no read beat moves from a packet's check to one edge after its status
+    if (edge_reset) begin
+      window_open = 1'b0;
+      window_last = 1'b0;
+    end else begin
+      if ((window_open || window_last) && read_beat_sample)
+        fail($sformatf("cycle %0d: read beat transferred after the packet check at cycle %0d and before the edge after its status",
+                       edge_cycle, check_cycle));
+      if (window_last)
+        windows_closed++;
+      window_last = window_open && stat_valid_sample === 1'b1;
+      if (window_last)
+        window_open = 1'b0;
+    end
+
+    // Measure the first read of each frame against its status
+    if (edge_reset) begin
+      first_address_cycle = -1;
+      first_beat_cycle = -1;
+    end else if (stat_valid_sample === 1'b1) begin
+      first_address_cycle = -1;
+      first_beat_cycle = -1;
+      first_beat_error = 1'b0;
+    end else if (status_cycle >= 0) begin
+      if (read_address_sample && first_address_cycle < 0)
+        first_address_cycle = edge_cycle;
+      if (read_beat_sample && first_beat_cycle < 0) begin
+        first_beat_cycle = edge_cycle;
+        first_beat_error = error_taken_sample[1];
+        if (least_first_beat < 0 || first_beat_cycle - status_cycle < least_first_beat)
+          least_first_beat = first_beat_cycle - status_cycle;
+      end
+      if (first_beat_error && edge_cycle == first_beat_cycle + 2) begin
+        if (stat_err_sample[1] !== 1'b1)
+          fail($sformatf("cycle %0d: bl_stat_err[1] low two edges after the error on the first read beat",
+                         edge_cycle));
+        $display("cycle %0d: status at edge s = %0d, bits cleared at s+1, first read address at s+%0d, first beat with an error at s+%0d, its bit high from s+%0d, %0d edges after the clear",
+                 edge_cycle, status_cycle, first_address_cycle - status_cycle,
+                 first_beat_cycle - status_cycle, edge_cycle - status_cycle,
+                 edge_cycle - status_cycle - 1);
+        first_beats_checked++;
+      end
+    end
+
     // Check that a waiting output pixel is held
     for (int i = 0; i < STREAMS; i++) begin
       word = {out_sof_sample[i], out_data_sample[14 * i +: 14]};
@@ -200,6 +313,13 @@
         fail("bl_stat_err was never compared with its cycle model");
       $display("bl_stat_err matched its cycle model at %0d edges, %b at the end; %0d errors rose in a clearing cycle",
                status_edges, stat_err_sample, clear_collisions);
+      $display("%0d packet checks passed with no read beat up to the edge after their status",
+               windows_closed);
+      if (least_check_gap >= 0)
+        $display("read beats of a frame ended at least %0d edges before the next packet check, and began at least %0d edges after a status",
+                 least_check_gap, least_first_beat);
+      if (first_beat_check && first_beats_checked == 0)
+        fail("no frame had an error on its first read beat");
       if (first_cycle_check && first_cycles_checked < 2)
         fail($sformatf("first cycle checked after %0d reset, the run needs two (power-on and a reset point in the case)",
                        first_cycles_checked));
