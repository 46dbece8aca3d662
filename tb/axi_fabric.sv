// Fabric memory and AXI4 slave

module axi_fabric
  import billow_bench_pkg::*;
(
  input  logic         clk,
  input  longint       edge_cycle,
  input  logic         edge_active,
  input  logic         edge_reset,
  input  logic         edge_reset_entry,
  input  int           read_latency,
  input  int           response_latency,
  input  int           stall_period,
  input  int           stall_length,
  input  logic [3:0]   slices_full,
  input  logic         random_stall,
  input  logic         interleave,
  input  int unsigned  random_seed,
  input  logic         finish,
  input  logic         stat_valid,
  input  logic         stat_ref,
  input  logic [1:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bid,
  output logic         bvalid,
  input  logic         bready,
  input  logic [1:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [1:0]   rid,
  output logic [127:0] rdata,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,
  output logic         busy,
  output logic         done
);

  localparam int SLICES = 4;
  localparam bit [127:0] UNWRITTEN = {4{32'hA5C3_5A3C}};

  typedef struct packed {
    bit [1:0]  slice;
    bit [39:0] address;
    bit [8:0]  beats;
    bit [8:0]  beat;
    longint    due;
    longint    order;
  } burst_t;

  typedef struct packed {
    bit [127:0] data;
    bit [15:0]  strobe;
    bit         last;
  } write_beat_t;

  typedef struct packed {
    bit [1:0] slice;
    longint   due;
  } response_t;

  // Samples of the block's outputs, taken half a cycle before the edge
  logic [1:0] awid_sample;
  logic [39:0] awaddr_sample;
  logic [7:0] awlen_sample;
  logic awvalid_sample;
  logic [127:0] wdata_sample;
  logic [15:0] wstrb_sample;
  logic wlast_sample;
  logic wvalid_sample;
  logic bready_sample;
  logic [1:0] arid_sample;
  logic [39:0] araddr_sample;
  logic [7:0] arlen_sample;
  logic arvalid_sample;
  logic rready_sample;
  logic stat_valid_sample;
  logic stat_ref_sample;

  bit [127:0] memory [longint unsigned];

  burst_t write_bursts [$];
  write_beat_t write_beats [$];
  response_t responses [$];
  burst_t read_bursts [SLICES][$];
  longint read_order;
  int read_active;
  int read_last_served;

  // Frame state
  int record;
  int next_record;
  int frames_since_reset;
  bit frame_reference;
  longint unsigned write_base;
  longint unsigned read_base;
  longint unsigned write_next [SLICES];
  bit write_closed [SLICES];
  int write_words [SLICES];
  bit [31:0] write_hash [SLICES];
  int recorded_words [SLICES];
  longint unsigned read_next [SLICES];
  int read_beats [SLICES];

  int damaged_beats [SLICES];

  // Stall windows and the write-address rotation after them
  int window_channel;
  longint window_cycles;
  int rotation_left;
  bit [3:0] rotation_seen;
  string rotation_order;
  int rotations_checked;

  bit [31:0] random_state;
  bit seeded;

  function automatic bit [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit stall();
    return random_stall && (random_next() % 100 < 25);
  endfunction

  // Channel held by the stall window at the given edge: 0 write address, 1 write data,
  // 2 read address, -1 none. Window n lasts stall_length + n % 5 edges, so the stalls
  // that it causes inside the block take both parities.
  function automatic int window_at(longint cycle);
    longint window;
    if (stall_period <= 0)
      return -1;
    window = cycle / stall_period;
    if (window == 0 || cycle % stall_period >= stall_length + window % 5)
      return -1;
    return int'(window % 3);
  endfunction

  // Read data as served, with the case's damage applied
  function automatic bit [127:0] served_beat(burst_t burst);
    int slice;
    longint unsigned offset;
    slice = int'(burst.slice);
    offset = 64'(burst.address) + 64'(burst.beat) * 16 - read_base - slice * REGION_BYTES;
    if (record >= 0 && damaged_slices(record)[slice] && offset / 64 >= damage_burst(record)) begin
      damaged_beats[slice]++;
      return damage_ones(record)[slice] ? '1 : '0;
    end
    return read_beat(64'(burst.address) + 64'(burst.beat) * 16);
  endfunction

  function automatic bit [127:0] read_beat(longint unsigned address);
    longint unsigned key;
    key = address >> 4;
    if (memory.exists(key))
      return memory[key];
    return UNWRITTEN;
  endfunction

  function automatic bit any_outstanding();
    bit outstanding;
    outstanding = write_bursts.size() != 0 || write_beats.size() != 0 || responses.size() != 0
                  || bvalid || rvalid;
    for (int s = 0; s < SLICES; s++)
      outstanding |= read_bursts[s].size() != 0;
    return outstanding;
  endfunction

  function automatic string state();
    return $sformatf("fabric words written %0d %0d %0d %0d, beats read %0d %0d %0d %0d of %0d %0d %0d %0d, outstanding writes %0d, data beats %0d, responses %0d, reads %0d %0d %0d %0d",
                     write_words[0], write_words[1], write_words[2], write_words[3],
                     read_beats[0], read_beats[1], read_beats[2], read_beats[3],
                     (recorded_words[0] + 1) / 2, (recorded_words[1] + 1) / 2,
                     (recorded_words[2] + 1) / 2, (recorded_words[3] + 1) / 2,
                     write_bursts.size(), write_beats.size(), responses.size(),
                     read_bursts[0].size(), read_bursts[1].size(), read_bursts[2].size(),
                     read_bursts[3].size());
  endfunction

  // Compare a finished frame with the case file
  function automatic void close_frame(string cause);
    int expected_beats;
    if (record < 0)
      return;
    if (checked(record)) begin
      for (int s = 0; s < SLICES; s++) begin
        if (write_words[s] != expected_words(record, s))
          fail($sformatf("record %0d slice %0d wrote %0d words, expected %0d", record, s,
                         write_words[s], expected_words(record, s)));
        // Skip the hash of an empty stream, which the case file may hold as 0
        if (write_words[s] != 0 && write_hash[s] != expected_word_hash(record, s))
          fail($sformatf("record %0d slice %0d written words hash 0x%08h, expected 0x%08h",
                         record, s, write_hash[s], expected_word_hash(record, s)));
        expected_beats = frame_reference ? (recorded_words[s] + 1) / 2 : 0;

        // A damaged slice may stop reading once its decoder has ended
        if (damaged_slices(record)[s]) begin
          if (damaged_beats[s] == 0)
            fail($sformatf("record %0d slice %0d: no read beat reached the damaged bursts",
                           record, s));
          $display("cycle %0d: record %0d slice %0d read %0d of %0d beats, %0d damaged",
                   edge_cycle, record, s, read_beats[s], expected_beats, damaged_beats[s]);
        end else if (read_beats[s] != expected_beats) begin
          fail($sformatf("record %0d slice %0d read %0d beats, expected %0d for %0d recorded words",
                         record, s, read_beats[s], expected_beats, recorded_words[s]));
        end
      end
      $display("cycle %0d: record %0d fabric checked, words written %0d %0d %0d %0d (%s)",
               edge_cycle, record, write_words[0], write_words[1], write_words[2],
               write_words[3], cause);
    end
    record = -1;
  endfunction

  function automatic void open_frame();
    int buffer;
    if (any_outstanding())
      fail($sformatf("cycle %0d: packet applied while fabric transfers are outstanding",
                     edge_cycle));
    close_frame("next packet applied");
    next_record = next_accepted(next_record);
    if (next_record >= record_count)
      fail($sformatf("cycle %0d: packet applied beyond the accepted packets of the case",
                     edge_cycle));
    record = next_record;
    next_record++;

    buffer = frames_since_reset % 2;
    write_base = 64'(buffer_base(record, buffer));
    read_base = 64'(buffer_base(record, 1 - buffer));
    frame_reference = stat_ref_sample;
    for (int s = 0; s < SLICES; s++) begin
      recorded_words[s] = frames_since_reset > 0 ? write_words[s] : 0;
      write_next[s] = write_base + s * REGION_BYTES;
      write_closed[s] = 1'b0;
      write_words[s] = 0;
      write_hash[s] = HASH_START;
      read_next[s] = read_base + s * REGION_BYTES;
      read_beats[s] = 0;
      damaged_beats[s] = 0;
    end
    frames_since_reset++;
  endfunction

  function automatic void check_span(string kind, int slice, longint unsigned address,
                                     int beats, longint unsigned base);
    longint unsigned last_byte;
    last_byte = address + beats * 16 - 1;
    if (address < base || last_byte >= base + BUFFER_BYTES)
      fail($sformatf("cycle %0d: slice %0d %s burst 0x%010h of %0d beats lies outside buffer 0x%010h",
                     edge_cycle, slice, kind, address, beats, base));
    if ((address >> 12) != (last_byte >> 12))
      fail($sformatf("cycle %0d: slice %0d %s burst 0x%010h of %0d beats crosses 4 KB",
                     edge_cycle, slice, kind, address, beats));
  endfunction

  function automatic void take_write_address();
    burst_t burst;
    int slice;
    int beats;
    slice = int'(awid_sample);
    beats = int'(awlen_sample) + 1;
    if (record < 0)
      fail($sformatf("cycle %0d: write burst with no frame applied", edge_cycle));
    if (write_closed[slice])
      fail($sformatf("cycle %0d: slice %0d write burst after the frame's last burst",
                     edge_cycle, slice));
    check_span("write", slice, 64'(awaddr_sample), beats, write_base);
    if (64'(awaddr_sample) != write_next[slice])
      fail($sformatf("cycle %0d: slice %0d write burst at 0x%010h, expected 0x%010h",
                     edge_cycle, slice, awaddr_sample, write_next[slice]));
    if (beats > 8)
      fail($sformatf("cycle %0d: slice %0d write burst of %0d beats", edge_cycle, slice, beats));
    if (beats < 8)
      write_closed[slice] = 1'b1;
    write_next[slice] += beats * 16;

    // Check that the write addresses after a long stall serve every slice in turn
    if (rotation_left > 0) begin
      if (rotation_seen[slice])
        fail($sformatf("cycle %0d: slice %0d gets a second write burst (order %s %0d) before every slice with a burst ready has had one",
                       edge_cycle, slice, rotation_order, slice));
      rotation_seen[slice] = 1'b1;
      rotation_order = $sformatf("%s %0d", rotation_order, slice);
      rotation_left--;
      if (rotation_left == 0) begin
        rotations_checked++;
        $display("cycle %0d: write addresses after the stall rotate:%s", edge_cycle,
                 rotation_order);
      end
    end

    burst.slice = awid_sample;
    burst.address = awaddr_sample;
    burst.beats = 9'(beats);
    burst.beat = 0;
    burst.due = 0;
    burst.order = 0;
    write_bursts.push_back(burst);
  endfunction

  function automatic void take_read_address();
    burst_t burst;
    int slice;
    int beats;
    int remaining;
    int expected;
    slice = int'(arid_sample);
    beats = int'(arlen_sample) + 1;
    if (record < 0 || !frame_reference)
      fail($sformatf("cycle %0d: slice %0d read burst in a frame without reference",
                     edge_cycle, slice));
    check_span("read", slice, 64'(araddr_sample), beats, read_base);
    if (64'(araddr_sample) != read_next[slice])
      fail($sformatf("cycle %0d: slice %0d read burst at 0x%010h, expected 0x%010h",
                     edge_cycle, slice, araddr_sample, read_next[slice]));
    remaining = (recorded_words[slice] + 1) / 2 - read_beats[slice];
    if (remaining <= 0)
      fail($sformatf("cycle %0d: slice %0d read beyond the %0d recorded words", edge_cycle,
                     slice, recorded_words[slice]));
    expected = remaining < 4 ? remaining : 4;
    if (beats != expected)
      fail($sformatf("cycle %0d: slice %0d read burst of %0d beats with %0d beats left, expected %0d",
                     edge_cycle, slice, beats, remaining, expected));
    read_next[slice] += beats * 16;
    read_beats[slice] += beats;

    burst.slice = arid_sample;
    burst.address = araddr_sample;
    burst.beats = 9'(beats);
    burst.beat = 0;
    burst.due = edge_cycle + longint'(read_latency);
    burst.order = read_order++;
    read_bursts[slice].push_back(burst);
  endfunction

  // Write one data beat into the memory and the slice's totals
  function automatic void write_beat(ref burst_t burst, input write_beat_t beat);
    int slice;
    bit final_beat;
    longint unsigned key;
    bit [127:0] merged;
    slice = int'(burst.slice);
    final_beat = burst.beat == burst.beats - 1;
    if (beat.last != final_beat)
      fail($sformatf("cycle %0d: slice %0d beat %0d of %0d has WLAST %0b", edge_cycle, slice,
                     burst.beat, burst.beats, beat.last));
    if (beat.strobe == 16'h00FF) begin
      if (!final_beat)
        fail($sformatf("cycle %0d: slice %0d WSTRB 0x00FF on beat %0d of %0d", edge_cycle,
                       slice, burst.beat, burst.beats));
      if (beat.data[127:64] != 0)
        fail($sformatf("cycle %0d: slice %0d half beat has upper data 0x%016h", edge_cycle,
                       slice, beat.data[127:64]));
      for (int i = 1; i < write_bursts.size(); i++)
        if (int'(write_bursts[i].slice) == slice)
          fail($sformatf("cycle %0d: slice %0d write burst after its odd last word",
                         edge_cycle, slice));
      write_closed[slice] = 1'b1;
    end else if (beat.strobe != 16'hFFFF) begin
      fail($sformatf("cycle %0d: slice %0d WSTRB 0x%04h", edge_cycle, slice, beat.strobe));
    end

    key = (64'(burst.address) >> 4) + 64'(burst.beat);
    merged = memory.exists(key) ? memory[key] : UNWRITTEN;
    for (int b = 0; b < 16; b++)
      if (beat.strobe[b])
        merged[8 * b +: 8] = beat.data[8 * b +: 8];
    memory[key] = merged;

    for (int half = 0; half < 2; half++) begin
      if (beat.strobe[8 * half]) begin
        write_hash[slice] = hash_step(write_hash[slice], beat.data[64 * half +: 32]);
        write_hash[slice] = hash_step(write_hash[slice], beat.data[64 * half + 32 +: 32]);
        write_words[slice]++;
      end
    end
    burst.beat++;
  endfunction

  function automatic void clear_transfers();
    write_bursts.delete();
    write_beats.delete();
    responses.delete();
    for (int s = 0; s < SLICES; s++)
      read_bursts[s].delete();
    read_active = -1;
  endfunction

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bid = '0;
    bvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rlast = 1'b0;
    rvalid = 1'b0;
    busy = 1'b0;
    done = 1'b0;
    awid_sample = '0;
    awaddr_sample = '0;
    awlen_sample = '0;
    awvalid_sample = 1'b0;
    wdata_sample = '0;
    wstrb_sample = '0;
    wlast_sample = 1'b0;
    wvalid_sample = 1'b0;
    bready_sample = 1'b0;
    arid_sample = '0;
    araddr_sample = '0;
    arlen_sample = '0;
    arvalid_sample = 1'b0;
    rready_sample = 1'b0;
    stat_valid_sample = 1'b0;
    stat_ref_sample = 1'b0;
    read_order = 0;
    read_active = -1;
    read_last_served = 0;
    record = -1;
    next_record = 0;
    frames_since_reset = 0;
    frame_reference = 1'b0;
    write_base = '0;
    read_base = '0;
    for (int s = 0; s < SLICES; s++) begin
      write_next[s] = 0;
      write_closed[s] = 1'b0;
      write_words[s] = 0;
      write_hash[s] = HASH_START;
      recorded_words[s] = 0;
      read_next[s] = 0;
      read_beats[s] = 0;
    end
    foreach (damaged_beats[s])
      damaged_beats[s] = 0;
    window_channel = -1;
    window_cycles = 0;
    rotation_left = 0;
    rotation_seen = '0;
    rotation_order = "";
    rotations_checked = 0;
    random_state = 32'h1;
    seeded = 1'b0;
  end

  always @(negedge clk) begin
    awid_sample <= awid;
    awaddr_sample <= awaddr;
    awlen_sample <= awlen;
    awvalid_sample <= awvalid;
    wdata_sample <= wdata;
    wstrb_sample <= wstrb;
    wlast_sample <= wlast;
    wvalid_sample <= wvalid;
    bready_sample <= bready;
    arid_sample <= arid;
    araddr_sample <= araddr;
    arlen_sample <= arlen;
    arvalid_sample <= arvalid;
    rready_sample <= rready;
    stat_valid_sample <= stat_valid;
    stat_ref_sample <= stat_ref;
  end

  always @(posedge clk) begin
    bit response_taken;
    bit beat_taken;
    bit present;
    int slice;
    int chosen;
    write_beat_t beat;
    response_t response;
    burst_t burst;

    if (!seeded) begin
      random_state = random_seed ^ 32'hC2B2_AE35;
      if (random_state == 0)
        random_state = 32'h1;
      seeded = 1'b1;
    end

    response_taken = bvalid && bready_sample === 1'b1;
    beat_taken = rvalid && rready_sample === 1'b1;

    // Open the frame of an applied packet
    if (edge_active && stat_valid_sample === 1'b1)
      open_frame();

    // Handshakes at this edge, none while ARESETn is low
    if (edge_active && !edge_reset) begin
      if (awvalid_sample === 1'b1 && awready)
        take_write_address();
      if (wvalid_sample === 1'b1 && wready) begin
        beat.data = wdata_sample;
        beat.strobe = wstrb_sample;
        beat.last = wlast_sample;
        write_beats.push_back(beat);
      end
      if (response_taken)
        void'(responses.pop_front());
      if (arvalid_sample === 1'b1 && arready)
        take_read_address();
      if (beat_taken) begin
        slice = int'(rid);
        read_bursts[slice][0].beat++;
        if (read_bursts[slice][0].beat == read_bursts[slice][0].beats) begin
          void'(read_bursts[slice].pop_front());
          read_active = -1;
        end
      end

      // Match data beats with their addresses in order
      while (write_beats.size() != 0 && write_bursts.size() != 0) begin
        burst = write_bursts[0];
        write_beat(burst, write_beats.pop_front());
        write_bursts[0] = burst;
        if (burst.beat == burst.beats) begin
          response.slice = burst.slice;
          response.due = edge_cycle + longint'(response_latency);
          responses.push_back(response);
          void'(write_bursts.pop_front());
        end
      end
    end

    // Abandon every transfer while in reset
    if (edge_reset) begin
      if (edge_reset_entry)
        close_frame("reset");
      clear_transfers();
      rotation_left = 0;
      frames_since_reset = 0;
      for (int s = 0; s < SLICES; s++)
        write_words[s] = 0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin

      // Offer the next write response
      if (!bvalid || response_taken) begin
        bvalid <= 1'b0;
        if (responses.size() != 0 && responses[0].due <= edge_cycle + 1 && !stall()) begin
          bvalid <= 1'b1;
          bid <= responses[0].slice;
        end
      end

      // Offer the next read beat
      if (!rvalid || beat_taken) begin
        rvalid <= 1'b0;
        chosen = -1;
        if (!stall()) begin
          if (!interleave && read_active >= 0) begin
            chosen = read_active;
          end else if (!interleave) begin
            for (int s = 0; s < SLICES; s++)
              if (read_bursts[s].size() != 0 && read_bursts[s][0].due <= edge_cycle + 1
                  && (chosen < 0 || read_bursts[s][0].order < read_bursts[chosen][0].order))
                chosen = s;
          end else begin
            for (int step = 1; step <= SLICES && chosen < 0; step++) begin
              slice = (read_last_served + step) % SLICES;
              if (read_bursts[slice].size() != 0
                  && read_bursts[slice][0].due <= edge_cycle + 1)
                chosen = slice;
            end
          end
        end
        if (chosen >= 0) begin
          burst = read_bursts[chosen][0];
          read_active = chosen;
          read_last_served = chosen;
          rvalid <= 1'b1;
          rid <= chosen[1:0];
          rdata <= served_beat(burst);
          rlast <= burst.beat == burst.beats - 1;
        end
      end
    end

    // Close the last frame at the end of the run
    if (finish && !done) begin
      if (any_outstanding())
        fail("fabric transfers still outstanding at the end of the run");
      if (stall_period > 0 && rotations_checked == 0)
        fail("no write-address stall left every slice with a burst ready, so the rotation went unchecked");
      close_frame("end of run");
      done <= 1'b1;
    end

    // Track the stall window of the next edge. A slice refuses pixels in mid-frame only
    // when its words cannot leave, so a write-address stall that ends with every input
    // stream refusing pixels leaves every slice with a burst ready.
    if (window_at(edge_cycle + 1) != window_channel) begin
      if (window_channel == 0 && !edge_reset) begin
        if (slices_full == 4'b1111) begin
          rotation_left = SLICES;
          rotation_seen = '0;
          rotation_order = "";
        end
        $display("cycle %0d: write-address stall of %0d cycles ends, input streams refused %b",
                 edge_cycle, window_cycles, slices_full);
      end
      window_channel = window_at(edge_cycle + 1);
      window_cycles = 0;
    end
    window_cycles++;

    // Offer address and data ready for the next edge
    awready <= !stall() && window_channel != 0;
    wready <= !stall() && window_channel != 1;
    arready <= !stall() && window_channel != 2;
    busy <= any_outstanding();
  end

endmodule
