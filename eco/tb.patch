Release 1.1 bench: fabric error responses and the error status checks

diff -ruN a/tb/axi_fabric.sv b/tb/axi_fabric.sv
--- a/tb/axi_fabric.sv
+++ b/tb/axi_fabric.sv
@@ -32,6 +32,7 @@
   output logic [1:0]   bid,
   output logic         bvalid,
   input  logic         bready,
+  output logic [1:0]   bresp,
   input  logic [1:0]   arid,
   input  logic [39:0]  araddr,
   input  logic [7:0]   arlen,
@@ -42,6 +43,7 @@
   output logic         rlast,
   output logic         rvalid,
   input  logic         rready,
+  output logic [1:0]   rresp,
   output logic         busy,
   output logic         done
 );
@@ -56,6 +58,8 @@
     bit [8:0]  beat;
     longint    due;
     longint    order;
+    bit [1:0]  response;
+    int        error;
   } burst_t;
 
   typedef struct packed {
@@ -67,6 +71,8 @@
   typedef struct packed {
     bit [1:0] slice;
     longint   due;
+    bit [1:0] response;
+    int       error;
   } response_t;
 
   // Samples of the block's outputs, taken half a cycle before the edge
@@ -114,6 +120,13 @@
 
   int damaged_beats [SLICES];
 
+  // Error responses of the frame: write bursts taken per slice, the case's error offered
+  // with the current response and beat, and those transferred
+  int write_responses [SLICES];
+  int offered_write_error;
+  int offered_read_error;
+  bit delivered [RECORD_ERRORS_MAX];
+
   // Stall windows and the write-address rotation after them
   int window_channel;
   longint window_cycles;
@@ -149,6 +162,17 @@
     return int'(window % 3);
   endfunction
 
+  // Case error on the read beat about to be served, or -1
+  function automatic int read_error(burst_t burst);
+    int slice;
+    longint unsigned offset;
+    if (record < 0)
+      return -1;
+    slice = int'(burst.slice);
+    offset = 64'(burst.address) + 64'(burst.beat) * 16 - read_base - slice * REGION_BYTES;
+    return find_error(record, 1'b1, slice, int'(offset / 16));
+  endfunction
+
   // Read data as served, with the case's damage applied
   function automatic bit [127:0] served_beat(burst_t burst);
     int slice;
@@ -190,11 +214,23 @@
                      read_bursts[3].size());
   endfunction
 
+  // Check that every error response of the frame went out
+  function automatic void check_errors_delivered(string cause);
+    for (int n = 0; n < error_count(record); n++)
+      if (!delivered[n])
+        fail($sformatf("cycle %0d: record %0d %s was never transferred (%s)", edge_cycle, record,
+                       error_text(error_response(record, n)), cause));
+    if (error_count(record) != 0)
+      $display("cycle %0d: record %0d transferred its %0d error responses", edge_cycle, record,
+               error_count(record));
+  endfunction
+
   // Compare a finished frame with the case file
   function automatic void close_frame(string cause);
     int expected_beats;
     if (record < 0)
       return;
+    check_errors_delivered(cause);
     if (checked(record)) begin
       for (int s = 0; s < SLICES; s++) begin
         if (write_words[s] != expected_words(record, s))
@@ -251,7 +287,10 @@
       read_next[s] = read_base + s * REGION_BYTES;
       read_beats[s] = 0;
       damaged_beats[s] = 0;
+      write_responses[s] = 0;
     end
+    foreach (delivered[n])
+      delivered[n] = 1'b0;
     frames_since_reset++;
   endfunction
 
@@ -309,6 +348,9 @@
     burst.beat = 0;
     burst.due = 0;
     burst.order = 0;
+    burst.error = find_error(record, 1'b0, slice, write_responses[slice]);
+    burst.response = burst.error < 0 ? 2'b00 : error_response(record, burst.error)[1:0];
+    write_responses[slice]++;
     write_bursts.push_back(burst);
   endfunction
 
@@ -344,6 +386,8 @@
     burst.beat = 0;
     burst.due = edge_cycle + longint'(read_latency);
     burst.order = read_order++;
+    burst.response = 2'b00;
+    burst.error = -1;
     read_bursts[slice].push_back(burst);
   endfunction
 
@@ -374,12 +418,15 @@
       fail($sformatf("cycle %0d: slice %0d WSTRB 0x%04h", edge_cycle, slice, beat.strobe));
     end
 
+    // Store nothing of a burst that gets an error response, so that a frame read as a
+    // reference after a refused write shows wrong pixels
     key = (64'(burst.address) >> 4) + 64'(burst.beat);
     merged = memory.exists(key) ? memory[key] : UNWRITTEN;
     for (int b = 0; b < 16; b++)
       if (beat.strobe[b])
         merged[8 * b +: 8] = beat.data[8 * b +: 8];
-    memory[key] = merged;
+    if (burst.response == 2'b00)
+      memory[key] = merged;
 
     for (int half = 0; half < 2; half++) begin
       if (beat.strobe[8 * half]) begin
@@ -391,6 +438,12 @@
     burst.beat++;
   endfunction
 
+  function automatic void take_error(int number);
+    delivered[number] = 1'b1;
+    $display("cycle %0d: record %0d %s transferred", edge_cycle, record,
+             error_text(error_response(record, number)));
+  endfunction
+
   function automatic void clear_transfers();
     write_bursts.delete();
     write_beats.delete();
@@ -406,10 +459,12 @@
     arready = 1'b0;
     bid = '0;
     bvalid = 1'b0;
+    bresp = '0;
     rid = '0;
     rdata = '0;
     rlast = 1'b0;
     rvalid = 1'b0;
+    rresp = '0;
     busy = 1'b0;
     done = 1'b0;
     awid_sample = '0;
@@ -448,6 +503,12 @@
     end
     foreach (damaged_beats[s])
       damaged_beats[s] = 0;
+    foreach (write_responses[s])
+      write_responses[s] = 0;
+    foreach (delivered[n])
+      delivered[n] = 1'b0;
+    offered_write_error = -1;
+    offered_read_error = -1;
     window_channel = -1;
     window_cycles = 0;
     rotation_left = 0;
@@ -511,11 +572,16 @@
         beat.last = wlast_sample;
         write_beats.push_back(beat);
       end
-      if (response_taken)
+      if (response_taken) begin
+        if (offered_write_error >= 0)
+          take_error(offered_write_error);
         void'(responses.pop_front());
+      end
       if (arvalid_sample === 1'b1 && arready)
         take_read_address();
       if (beat_taken) begin
+        if (offered_read_error >= 0)
+          take_error(offered_read_error);
         slice = int'(rid);
         read_bursts[slice][0].beat++;
         if (read_bursts[slice][0].beat == read_bursts[slice][0].beats) begin
@@ -532,6 +598,8 @@
         if (burst.beat == burst.beats) begin
           response.slice = burst.slice;
           response.due = edge_cycle + longint'(response_latency);
+          response.response = burst.response;
+          response.error = burst.error;
           responses.push_back(response);
           void'(write_bursts.pop_front());
         end
@@ -548,21 +616,31 @@
       for (int s = 0; s < SLICES; s++)
         write_words[s] = 0;
       bvalid <= 1'b0;
+      bresp <= 2'b00;
       rvalid <= 1'b0;
+      rresp <= 2'b00;
+      offered_write_error = -1;
+      offered_read_error = -1;
     end else begin
 
       // Offer the next write response
       if (!bvalid || response_taken) begin
         bvalid <= 1'b0;
+        bresp <= 2'b00;
+        offered_write_error = -1;
         if (responses.size() != 0 && responses[0].due <= edge_cycle + 1 && !stall()) begin
           bvalid <= 1'b1;
           bid <= responses[0].slice;
+          bresp <= responses[0].response;
+          offered_write_error = responses[0].error;
         end
       end
 
       // Offer the next read beat
       if (!rvalid || beat_taken) begin
         rvalid <= 1'b0;
+        rresp <= 2'b00;
+        offered_read_error = -1;
         chosen = -1;
         if (!stall()) begin
           if (!interleave && read_active >= 0) begin
@@ -589,6 +667,9 @@
           rid <= chosen[1:0];
           rdata <= served_beat(burst);
           rlast <= burst.beat == burst.beats - 1;
+          offered_read_error = read_error(burst);
+          if (offered_read_error >= 0)
+            rresp <= error_response(record, offered_read_error)[1:0];
         end
       end
     end
diff -ruN a/tb/billow_bench_pkg.sv b/tb/billow_bench_pkg.sv
--- a/tb/billow_bench_pkg.sv
+++ b/tb/billow_bench_pkg.sv
@@ -10,6 +10,8 @@
   localparam int RECORDS = 1024;
   localparam int RECORD_FIXED_WORDS = 22;
   localparam bit [31:0] CASE_MAGIC = 32'hB111_0001;
+  localparam bit [31:0] CASE_MAGIC_ERRORS = 32'hB111_0002;
+  localparam int RECORD_ERRORS_MAX = 64;
   localparam longint unsigned REGION_BYTES = 64'd11_010_048;
   localparam longint unsigned BUFFER_BYTES = 64'd44_040_192;
   localparam bit [31:0] HASH_START = 32'h811C_9DC5;
@@ -19,6 +21,10 @@
   int record_start [RECORDS];
   int record_count;
 
+  // Release 1.1 case files end each record with its error words
+  bit error_words;
+  int error_total;
+
   // Run setting for pauses before tile rows
   bit tile_row_pauses;
 
@@ -191,6 +197,50 @@
     return {high, low, 12'h000};
   endfunction
 
+  // Error words: the status expected with the applied packet, and the error responses
+  // that the fabric gives in the frame
+  function automatic bit [1:0] expected_status(int record);
+    if (!error_words)
+      return 2'b00;
+    return record_word(record, 22 + packet_length(record))[1:0];
+  endfunction
+
+  function automatic int error_count(int record);
+    if (!error_words)
+      return 0;
+    return int'(record_word(record, 23 + packet_length(record)));
+  endfunction
+
+  function automatic bit [31:0] error_response(int record, int number);
+    return record_word(record, 24 + packet_length(record) + number);
+  endfunction
+
+  function automatic string error_text(bit [31:0] word);
+    string kind;
+    string place;
+    case (word[1:0])
+      2'd1: kind = "EXOKAY";
+      2'd2: kind = "SLVERR";
+      2'd3: kind = "DECERR";
+      default: kind = "OKAY";
+    endcase
+    place = "write response";
+    if (word[2])
+      place = "read beat";
+    return $sformatf("%s on slice %0d %s %0d", kind, word[5:4], place, word[31:8]);
+  endfunction
+
+  // Error response of the record on a slice's write response or read beat, or -1
+  function automatic int find_error(int record, bit read, int slice, int index);
+    bit [31:0] word;
+    for (int n = 0; n < error_count(record); n++) begin
+      word = error_response(record, n);
+      if (word[2] == read && int'(word[5:4]) == slice && int'(word[31:8]) == index)
+        return n;
+    end
+    return -1;
+  endfunction
+
   // First accepted record at or after the given one, or record_count
   function automatic int next_accepted(int record);
     int r;
@@ -213,9 +263,11 @@
     foreach (case_words[i])
       case_words[i] = '0;
     $readmemh(path, case_words);
-    if (case_words[0] != CASE_MAGIC)
-      return $sformatf("case file %s starts with 0x%08h, not 0x%08h", path, case_words[0],
-                       CASE_MAGIC);
+    if (case_words[0] != CASE_MAGIC && case_words[0] != CASE_MAGIC_ERRORS)
+      return $sformatf("case file %s starts with 0x%08h, not 0x%08h or 0x%08h", path,
+                       case_words[0], CASE_MAGIC, CASE_MAGIC_ERRORS);
+    error_words = case_words[0] == CASE_MAGIC_ERRORS;
+    error_total = 0;
     if (case_words[2] != NOISE_SEGMENTS)
       return $sformatf("case file %s is for %0d noise segments, the design has %0d", path,
                        case_words[2], NOISE_SEGMENTS);
@@ -236,6 +288,30 @@
       if (damaged_slices(r) != 0 && !(accepted(r) && reference(r) && checked(r)))
         return $sformatf("record %0d damages reads in a frame without checked reference output", r);
       offset += RECORD_FIXED_WORDS + length;
+      if (!error_words)
+        continue;
+
+      // Check the error words
+      if (offset + 2 > CASE_WORDS || offset + 2 + error_count(r) > CASE_WORDS)
+        return $sformatf("record %0d error words run past the case file", r);
+      if (error_count(r) > RECORD_ERRORS_MAX)
+        return $sformatf("record %0d holds %0d error responses, at most %0d", r, error_count(r),
+                         RECORD_ERRORS_MAX);
+      if (record_word(r, 22 + length) > 3)
+        return $sformatf("record %0d expects status 0x%08h", r, record_word(r, 22 + length));
+      if (!accepted(r) && (error_count(r) != 0 || expected_status(r) != 0))
+        return $sformatf("record %0d has error words but its packet is rejected", r);
+      for (int n = 0; n < error_count(r); n++) begin
+        if (error_response(r, n)[1:0] == 2'd0 || error_response(r, n)[7:6] != 0
+            || error_response(r, n)[3] != 0)
+          return $sformatf("record %0d error response %0d is 0x%08h", r, n, error_response(r, n));
+        if (error_response(r, n)[2] && !reference(r))
+          return $sformatf("record %0d has a read error response in a frame without reference", r);
+        if (error_response(r, n)[2] && damaged_slices(r)[error_response(r, n)[5:4]])
+          return $sformatf("record %0d has a read error response on a damaged slice", r);
+      end
+      error_total += error_count(r);
+      offset += 2 + error_count(r);
     end
 
     foreach (input_first[i]) begin
diff -ruN a/tb/billow_tb.sv b/tb/billow_tb.sv
--- a/tb/billow_tb.sv
+++ b/tb/billow_tb.sv
@@ -45,6 +45,7 @@
   logic bl_stat_valid;
   logic bl_stat_ref;
   logic [13:0] bl_stat_frame;
+  logic [1:0] bl_stat_err;
   logic [1:0] fab_awid;
   logic [39:0] fab_awaddr;
   logic [7:0] fab_awlen;
@@ -58,6 +59,7 @@
   logic [1:0] fab_bid;
   logic fab_bvalid;
   logic fab_bready;
+  logic [1:0] fab_bresp;
   logic [1:0] fab_arid;
   logic [39:0] fab_araddr;
   logic [7:0] fab_arlen;
@@ -68,6 +70,7 @@
   logic fab_rlast;
   logic fab_rvalid;
   logic fab_rready;
+  logic [1:0] fab_rresp;
   logic [19:0] scan_out;
 
   // Reset phase of the edge about to come, set one cycle ahead
@@ -115,6 +118,7 @@
     .bl_stat_valid (bl_stat_valid),
     .bl_stat_ref   (bl_stat_ref),
     .bl_stat_frame (bl_stat_frame),
+    .bl_stat_err   (bl_stat_err),
     .fab_awid      (fab_awid),
     .fab_awaddr    (fab_awaddr),
     .fab_awlen     (fab_awlen),
@@ -128,6 +132,7 @@
     .fab_bid       (fab_bid),
     .fab_bvalid    (fab_bvalid),
     .fab_bready    (fab_bready),
+    .fab_bresp     (fab_bresp),
     .fab_arid      (fab_arid),
     .fab_araddr    (fab_araddr),
     .fab_arlen     (fab_arlen),
@@ -137,7 +142,8 @@
     .fab_rdata     (fab_rdata),
     .fab_rlast     (fab_rlast),
     .fab_rvalid    (fab_rvalid),
-    .fab_rready    (fab_rready)
+    .fab_rready    (fab_rready),
+    .fab_rresp     (fab_rresp)
   );
 
   for (genvar i = 0; i < STREAMS; i++) begin : source
@@ -169,6 +175,7 @@
     .stat_valid       (bl_stat_valid),
     .stat_ref         (bl_stat_ref),
     .stat_frame       (bl_stat_frame),
+    .stat_err         (bl_stat_err),
     .edge_cycle       (edge_cycle),
     .edge_active      (edge_active),
     .edge_reset_entry (edge_reset_entry),
@@ -209,6 +216,7 @@
     .bid              (fab_bid),
     .bvalid           (fab_bvalid),
     .bready           (fab_bready),
+    .bresp            (fab_bresp),
     .arid             (fab_arid),
     .araddr           (fab_araddr),
     .arlen            (fab_arlen),
@@ -219,6 +227,7 @@
     .rlast            (fab_rlast),
     .rvalid           (fab_rvalid),
     .rready           (fab_rready),
+    .rresp            (fab_rresp),
     .busy             (fabric_busy),
     .done             (fabric_done)
   );
@@ -241,6 +250,13 @@
     .stat_valid        (bl_stat_valid),
     .stat_ref          (bl_stat_ref),
     .stat_frame        (bl_stat_frame),
+    .stat_err          (bl_stat_err),
+    .bvalid            (fab_bvalid),
+    .bready            (fab_bready),
+    .bresp             (fab_bresp),
+    .rvalid            (fab_rvalid),
+    .rready            (fab_rready),
+    .rresp             (fab_rresp),
     .done              (monitor_done)
   );
 
@@ -296,7 +312,7 @@
     tile_row_pauses = 1'b0;
     case (test)
       "workload": figures = 1'b1;
-      "tails", "midreset", "badpackets", "corrupt": ;
+      "tails", "midreset", "badpackets", "corrupt", "errors": ;
       "height": tile_row_pauses = 1'b1;
       "latency": begin
         read_latency = 190;
@@ -326,6 +342,8 @@
     error = load_case(case_path);
     if (error != "")
       fail(error);
+    if (test == "errors" && error_total == 0)
+      fail($sformatf("case file %s has no error responses for the fabric to give", case_path));
     if (tile_row_pauses && !paused_frame())
       fail($sformatf("case file %s has no checked frame of two or more tile rows to pause in", case_path));
     $display("test %s: %0d records from %s, period %0.3f ns, read latency %0d, write response latency %0d",
@@ -335,6 +353,9 @@
     if (stall_period > 0)
       $display("fabric stalls of %0d cycles every %0d cycles, in turn on AW, W and AR",
                stall_length, stall_period);
+    if (error_words)
+      $display("release 1.1 case file: %0d error responses, a status expected with every packet",
+               error_total);
     if (tile_row_pauses)
       $display("input streams pause for 1 to 16 cycles before the first pixel of each tile row after the first");
     if (rate_check)
diff -ruN a/tb/blender_sink.sv b/tb/blender_sink.sv
--- a/tb/blender_sink.sv
+++ b/tb/blender_sink.sv
@@ -10,6 +10,7 @@
   input  logic        stat_valid,
   input  logic        stat_ref,
   input  logic [13:0] stat_frame,
+  input  logic [1:0]  stat_err,
   input  longint      edge_cycle,
   input  logic        edge_active,
   input  logic        edge_reset_entry,
@@ -26,6 +27,7 @@
   logic stat_valid_sample;
   logic stat_ref_sample;
   logic [13:0] stat_frame_sample;
+  logic [1:0] stat_err_sample;
 
   int record;
   int next_record;
@@ -83,6 +85,7 @@
     stat_valid_sample = 1'b0;
     stat_ref_sample = 1'b0;
     stat_frame_sample = '0;
+    stat_err_sample = '0;
     record = -1;
     next_record = 0;
     frame_reference = 1'b0;
@@ -102,6 +105,7 @@
     stat_valid_sample <= stat_valid;
     stat_ref_sample <= stat_ref;
     stat_frame_sample <= stat_frame;
+    stat_err_sample <= stat_err;
   end
 
   always @(posedge clk) begin
@@ -130,13 +134,16 @@
       if (stat_ref_sample !== reference(record))
         fail($sformatf("cycle %0d: record %0d applied with reference %0b, expected %0b",
                        edge_cycle, record, stat_ref_sample, reference(record)));
+      if (stat_err_sample !== expected_status(record))
+        fail($sformatf("cycle %0d: record %0d applied with error status %b, expected %b",
+                       edge_cycle, record, stat_err_sample, expected_status(record)));
       frame_reference = stat_ref_sample;
       foreach (pixel_count[i]) begin
         pixel_count[i] = 0;
         pixel_hash[i] = HASH_START;
       end
-      $display("cycle %0d: record %0d applied, frame %0d, reference %0b", edge_cycle, record,
-               stat_frame_sample, stat_ref_sample);
+      $display("cycle %0d: record %0d applied, frame %0d, reference %0b, error status %b",
+               edge_cycle, record, stat_frame_sample, stat_ref_sample, stat_err_sample);
     end
 
     // Take reference pixels
diff -ruN a/tb/stream_monitor.sv b/tb/stream_monitor.sv
--- a/tb/stream_monitor.sv
+++ b/tb/stream_monitor.sv
@@ -20,6 +20,13 @@
   input  logic        stat_valid,
   input  logic        stat_ref,
   input  logic [13:0] stat_frame,
+  input  logic [1:0]  stat_err,
+  input  logic        bvalid,
+  input  logic        bready,
+  input  logic [1:0]  bresp,
+  input  logic        rvalid,
+  input  logic        rready,
+  input  logic [1:0]  rresp,
   output logic        done
 );
 
@@ -32,6 +39,19 @@
   logic stat_valid_sample;
   logic stat_ref_sample;
   logic [13:0] stat_frame_sample;
+  logic [1:0] stat_err_sample;
+  logic [1:0] error_taken_sample;
+
+  // Cycle model of bl_stat_err: the value due at the coming edge, and the errors
+  // transferred at the last edge, which show one edge later
+  bit status_known;
+  bit [1:0] status_due;
+  bit [1:0] status_rise;
+  bit [1:0] status_kept;
+  longint error_cycle [2];
+  longint status_cycle;
+  int clear_collisions;
+  int status_edges;
 
   bit [3:0] waiting;
   bit [14:0] waiting_word [STREAMS];
@@ -48,6 +68,17 @@
     stat_valid_sample = 1'b0;
     stat_ref_sample = 1'b0;
     stat_frame_sample = '0;
+    stat_err_sample = '0;
+    error_taken_sample = '0;
+    status_known = 1'b0;
+    status_due = '0;
+    status_rise = '0;
+    status_kept = '0;
+    error_cycle[0] = -1;
+    error_cycle[1] = -1;
+    status_cycle = -1;
+    clear_collisions = 0;
+    status_edges = 0;
     waiting = '0;
     foreach (waiting_word[i])
       waiting_word[i] = '0;
@@ -64,6 +95,9 @@
     stat_valid_sample <= stat_valid;
     stat_ref_sample <= stat_ref;
     stat_frame_sample <= stat_frame;
+    stat_err_sample <= stat_err;
+    error_taken_sample <= {rvalid === 1'b1 && rready === 1'b1 && rresp != 2'b00,
+                           bvalid === 1'b1 && bready === 1'b1 && bresp != 2'b00};
   end
 
   always @(posedge clk) begin
@@ -96,6 +130,39 @@
         fail($sformatf("cycle %0d: bl_stat_valid high during reset", edge_cycle));
     end
 
+    // Check bl_stat_err against its cycle model from the first reset edge on. An error
+    // transferred at edge t shows from edge t+2, a status sampled at edge v clears the
+    // bits from edge v+1, an error that shows at v+1 wins over that clear, and an edge
+    // with rst_n low clears both bits and drops the errors still on their way.
+    if (status_known) begin
+      if ((stat_err_sample & status_kept) !== status_kept)
+        fail($sformatf("cycle %0d: bl_stat_err %b lost an error to the clear after the status at cycle %0d, expected %b",
+                       edge_cycle, stat_err_sample, status_cycle, status_due));
+      if (stat_err_sample !== status_due)
+        fail($sformatf("cycle %0d: bl_stat_err %b, expected %b (last write error cycle %0d, last read error cycle %0d, last status cycle %0d)",
+                       edge_cycle, stat_err_sample, status_due, error_cycle[0], error_cycle[1],
+                       status_cycle));
+      status_edges++;
+    end
+    status_kept = 2'b00;
+    if (edge_reset) begin
+      status_due = 2'b00;
+      status_rise = 2'b00;
+      status_known = 1'b1;
+    end else begin
+      if (status_known && stat_valid_sample === 1'b1 && status_rise != 2'b00) begin
+        status_kept = status_rise;
+        clear_collisions++;
+      end
+      status_due = status_rise | (status_due & {2{stat_valid_sample !== 1'b1}});
+      status_rise = error_taken_sample;
+      for (int b = 0; b < 2; b++)
+        if (status_rise[b])
+          error_cycle[b] = edge_cycle;
+    end
+    if (stat_valid_sample === 1'b1)
+      status_cycle = edge_cycle;
+
     // Check that a waiting output pixel is held
     for (int i = 0; i < STREAMS; i++) begin
       word = {out_sof_sample[i], out_data_sample[14 * i +: 14]};
@@ -129,6 +196,10 @@
     end
 
     if (finish && !done) begin
+      if (status_edges == 0)
+        fail("bl_stat_err was never compared with its cycle model");
+      $display("bl_stat_err matched its cycle model at %0d edges, %b at the end; %0d errors rose in a clearing cycle",
+               status_edges, stat_err_sample, clear_collisions);
       if (first_cycle_check && first_cycles_checked < 2)
         fail($sformatf("first cycle checked after %0d reset, the run needs two (power-on and a reset point in the case)",
                        first_cycles_checked));
