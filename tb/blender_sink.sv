// Blender reference output and frame status

module blender_sink
  import billow_bench_pkg::*;
(
  input  logic        clk,
  input  logic [3:0]  out_valid,
  input  logic [3:0]  out_sof,
  input  logic [55:0] out_data,
  input  logic        stat_valid,
  input  logic        stat_ref,
  input  logic [13:0] stat_frame,
  input  longint      edge_cycle,
  input  logic        edge_active,
  input  logic        edge_reset_entry,
  input  logic        random_ready,
  input  int unsigned random_seed,
  input  logic        finish,
  output logic [3:0]  out_ready,
  output logic        done
);

  logic [3:0] valid_sample;
  logic [3:0] sof_sample;
  logic [55:0] data_sample;
  logic stat_valid_sample;
  logic stat_ref_sample;
  logic [13:0] stat_frame_sample;

  int record;
  int next_record;
  bit frame_reference;
  int pixel_count [STREAMS];
  bit [31:0] pixel_hash [STREAMS];
  bit [31:0] random_state;
  bit seeded;

  function automatic bit [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Compare a finished frame with the case file
  function automatic void close_frame(string cause);
    if (record < 0)
      return;
    if (checked(record)) begin
      for (int i = 0; i < STREAMS; i++) begin
        if (pixel_count[i] != expected_pixels(record, i))
          fail($sformatf("record %0d output stream %0d sent %0d pixels, expected %0d",
                         record, i, pixel_count[i], expected_pixels(record, i)));
        // Skip the hash of an empty stream, which the case file may hold as 0, and of
        // a stream whose reads the fabric damaged
        if (pixel_count[i] != 0 && !damaged_slices(record)[i]
            && pixel_hash[i] != expected_pixel_hash(record, i))
          fail($sformatf("record %0d output stream %0d hash 0x%08h, expected 0x%08h",
                         record, i, pixel_hash[i], expected_pixel_hash(record, i)));
      end
      $display("cycle %0d: record %0d output checked, %0d pixels a stream (%s)", edge_cycle,
               record, pixel_count[0], cause);
      if (damaged_slices(record) != 0)
        $display("cycle %0d: record %0d output streams %b damaged, counted but not hashed",
                 edge_cycle, record, damaged_slices(record));
    end else begin
      $display("cycle %0d: record %0d output not checked (%s)", edge_cycle, record, cause);
    end
    record = -1;
  endfunction

  function automatic string state();
    return $sformatf("record %0d output pixels %0d %0d %0d %0d", record, pixel_count[0],
                     pixel_count[1], pixel_count[2], pixel_count[3]);
  endfunction

  initial begin
    out_ready = 4'b0000;
    done = 1'b0;
    valid_sample = '0;
    sof_sample = '0;
    data_sample = '0;
    stat_valid_sample = 1'b0;
    stat_ref_sample = 1'b0;
    stat_frame_sample = '0;
    record = -1;
    next_record = 0;
    frame_reference = 1'b0;
    foreach (pixel_count[i]) begin
      pixel_count[i] = 0;
      pixel_hash[i] = HASH_START;
    end
    random_state = 32'h1;
    seeded = 1'b0;
  end

  // Sample the ports half a cycle before the edge
  always @(negedge clk) begin
    valid_sample <= out_valid;
    sof_sample <= out_sof;
    data_sample <= out_data;
    stat_valid_sample <= stat_valid;
    stat_ref_sample <= stat_ref;
    stat_frame_sample <= stat_frame;
  end

  always @(posedge clk) begin
    bit [13:0] value;
    int slot;

    if (!seeded) begin
      random_state = random_seed ^ 32'h5BD1_E995;
      if (random_state == 0)
        random_state = 32'h1;
      seeded = 1'b1;
    end

    // Open the frame of an applied packet
    if (edge_active && stat_valid_sample === 1'b1) begin
      close_frame("next packet applied");
      next_record = next_accepted(next_record);
      if (next_record >= record_count)
        fail($sformatf("cycle %0d: packet of frame %0d applied, but the case has no more accepted packets",
                       edge_cycle, stat_frame_sample));
      record = next_record;
      next_record++;
      if (stat_frame_sample !== frame_number(record))
        fail($sformatf("cycle %0d: applied frame number %0d, expected %0d of record %0d",
                       edge_cycle, stat_frame_sample, frame_number(record), record));
      if (stat_ref_sample !== reference(record))
        fail($sformatf("cycle %0d: record %0d applied with reference %0b, expected %0b",
                       edge_cycle, record, stat_ref_sample, reference(record)));
      frame_reference = stat_ref_sample;
      foreach (pixel_count[i]) begin
        pixel_count[i] = 0;
        pixel_hash[i] = HASH_START;
      end
      $display("cycle %0d: record %0d applied, frame %0d, reference %0b", edge_cycle, record,
               stat_frame_sample, stat_ref_sample);
    end

    // Take reference pixels
    for (int i = 0; i < STREAMS; i++) begin
      if (edge_active && valid_sample[i] === 1'b1 && out_ready[i]) begin
        value = data_sample[14 * i +: 14];
        if (record < 0)
          fail($sformatf("cycle %0d: output stream %0d sent a pixel with no frame applied",
                         edge_cycle, i));
        if (!frame_reference)
          fail($sformatf("cycle %0d: output stream %0d sent a pixel in record %0d, which has no reference",
                         edge_cycle, i, record));
        if (sof_sample[i] !== (pixel_count[i] == 0))
          fail($sformatf("cycle %0d: output stream %0d pixel %0d of record %0d has sof %0b",
                         edge_cycle, i, pixel_count[i], record, sof_sample[i]));
        pixel_hash[i] = hash_step(pixel_hash[i], {17'd0, sof_sample[i], value});
        pixel_count[i]++;
        if (checked(record) && pixel_count[i] > expected_pixels(record, i))
          fail($sformatf("cycle %0d: output stream %0d sent more than the %0d pixels of record %0d",
                         edge_cycle, i, expected_pixels(record, i), record));
        slot = record * STREAMS + i;
        if (output_first[slot] < 0)
          output_first[slot] = edge_cycle;
        output_last[slot] = edge_cycle;
      end
    end

    // Drop the frame that a reset cuts
    if (edge_reset_entry)
      close_frame("reset");

    // Close the last frame at the end of the run
    if (finish && !done) begin
      close_frame("end of run");
      next_record = next_accepted(next_record);
      if (next_record < record_count)
        fail($sformatf("record %0d was accepted in the case but never applied", next_record));
      done <= 1'b1;
    end

    // Offer ready for the next edge
    for (int i = 0; i < STREAMS; i++)
      out_ready[i] <= !random_ready || (random_next() % 100 < 70);
  end

endmodule
