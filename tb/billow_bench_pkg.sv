// Billow-RFC testbench package

package billow_bench_pkg;

  localparam int STREAMS = 4;
  localparam int COLUMNS = 2048;
  localparam int TILE_HEIGHT = 32;
  localparam int NOISE_SEGMENTS = billow_pkg::NOISE_SEGMENTS;
  localparam int CASE_WORDS = 1 << 18;
  localparam int RECORDS = 1024;
  localparam int RECORD_FIXED_WORDS = 22;
  localparam bit [31:0] CASE_MAGIC = 32'hB111_0001;
  localparam longint unsigned REGION_BYTES = 64'd11_010_048;
  localparam longint unsigned BUFFER_BYTES = 64'd44_040_192;
  localparam bit [31:0] HASH_START = 32'h811C_9DC5;

  // Case file contents
  bit [31:0] case_words [CASE_WORDS];
  int record_start [RECORDS];
  int record_count;

  // Run setting for pauses before tile rows
  bit tile_row_pauses;

  // Pixel spans of every record and stream, for the throughput figures
  longint input_first [RECORDS * STREAMS];
  longint input_last [RECORDS * STREAMS];
  longint output_first [RECORDS * STREAMS];
  longint output_last [RECORDS * STREAMS];

  // Edge at which each stream first offered the record's first pixel
  longint input_offered [RECORDS * STREAMS];

  function automatic void fail(string reason);
    $display("BENCH FAIL: %s", reason);
    $fatal(1, "BENCH FAIL");
  endfunction

  function automatic bit [31:0] mix(bit [31:0] value);
    bit [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7FEB_352D;
    v = v ^ (v >> 15);
    v = v * 32'h846C_A68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic bit [31:0] hash_step(bit [31:0] hash, bit [31:0] value);
    return mix(hash ^ value);
  endfunction

  function automatic bit [31:0] smooth_pixel(bit [31:0] seed, bit [31:0] x, bit [31:0] y,
                                             bit [31:0] noise);
    bit [31:0] plane;
    plane = 2 * (y % 2) + (x % 2);
    return 32'd4096 + ((3 * x + 5 * y + (seed & 32'hFFF)) & 32'h1FFF) + 512 * plane
           + (noise & 32'd63);
  endfunction

  function automatic bit [13:0] pixel(int style, bit [31:0] seed, int stream, bit [31:0] x,
                                      bit [31:0] y);
    bit [31:0] noise;
    bit [31:0] value;
    noise = mix(seed ^ (stream * 32'h27D4_EB2F) ^ (y * 32'h1656_67B1) ^ (x * 32'h9E37_79B1));
    case (style)
      0: value = smooth_pixel(seed, x, y, noise);
      1: value = noise & 32'h3FFF;
      2: value = seed & 32'h3FFF;
      default: begin
        if (((x / 128) + (y / 32)) % 3 == 0)
          value = noise & 32'h3FFF;
        else
          value = smooth_pixel(seed, x, y, noise);
      end
    endcase
    return value[13:0];
  endfunction

  // Cycles for which a stream holds valid low before a pixel. The first pixels of tile
  // rows 1 to 4 wait 1 to 16 cycles over the four streams, and the lengths repeat from
  // tile row 5. Some length then brings a tile's index write and the next tile row's
  // index read to the slice's request queue in the same cycle.
  function automatic int pause_cycles(int stream, int pixel_index);
    int row;
    if (!tile_row_pauses || pixel_index % COLUMNS != 0)
      return 0;
    row = pixel_index / COLUMNS;
    if (row == 0 || row % TILE_HEIGHT != 0)
      return 0;
    return 4 * ((row / TILE_HEIGHT - 1) % 4) + stream + 1;
  endfunction

  function automatic longint frame_pauses(int stream, int rows);
    longint total;
    total = 0;
    for (int row = TILE_HEIGHT; row < rows; row += TILE_HEIGHT)
      total += pause_cycles(stream, row * COLUMNS);
    return total;
  endfunction

  // Record fields
  function automatic bit [31:0] record_word(int record, int offset);
    return case_words[record_start[record] + offset];
  endfunction

  function automatic bit [31:0] flags(int record);
    return record_word(record, 0);
  endfunction

  function automatic bit accepted(int record);
    return flags(record)[0];
  endfunction

  function automatic bit reference(int record);
    return flags(record)[1];
  endfunction

  function automatic bit checked(int record);
    return flags(record)[2];
  endfunction

  function automatic int style(int record);
    return int'(flags(record)[15:8]);
  endfunction

  // Read damage: the slices whose read data the fabric replaces, those that get all
  // ones rather than all zeros, and the first damaged 4-beat burst of each
  function automatic bit [3:0] damaged_slices(int record);
    return flags(record)[19:16];
  endfunction

  function automatic bit [3:0] damage_ones(int record);
    return flags(record)[23:20];
  endfunction

  function automatic int damage_burst(int record);
    return int'(flags(record)[31:24]);
  endfunction

  function automatic bit [31:0] seed(int record);
    return record_word(record, 1);
  endfunction

  function automatic int rows(int record);
    return int'(record_word(record, 2));
  endfunction

  function automatic bit [13:0] header(int record);
    return record_word(record, 3)[13:0];
  endfunction

  function automatic int reset_point(int record);
    return int'(record_word(record, 4));
  endfunction

  function automatic int packet_length(int record);
    return int'(record_word(record, 5));
  endfunction

  function automatic bit [14:0] packet_word(int record, int index);
    return record_word(record, 6 + index)[14:0];
  endfunction

  function automatic int expected_pixels(int record, int stream);
    return int'(record_word(record, 6 + packet_length(record) + stream));
  endfunction

  function automatic bit [31:0] expected_pixel_hash(int record, int stream);
    return record_word(record, 10 + packet_length(record) + stream);
  endfunction

  function automatic int expected_words(int record, int slice);
    return int'(record_word(record, 14 + packet_length(record) + slice));
  endfunction

  function automatic bit [31:0] expected_word_hash(int record, int slice);
    return record_word(record, 18 + packet_length(record) + slice);
  endfunction

  function automatic bit [13:0] frame_number(int record);
    return packet_word(record, 1)[13:0];
  endfunction

  function automatic bit [39:0] buffer_base(int record, int buffer);
    bit [13:0] low;
    bit [13:0] high;
    low = packet_word(record, 5 + 2 * buffer)[13:0];
    high = packet_word(record, 6 + 2 * buffer)[13:0];
    return {high, low, 12'h000};
  endfunction

  // First accepted record at or after the given one, or record_count
  function automatic int next_accepted(int record);
    int r;
    r = record;
    while (r < record_count && !accepted(r))
      r++;
    return r;
  endfunction

  // Read and index a case file
  function automatic string load_case(string path);
    int handle;
    int offset;
    int length;
    handle = $fopen(path, "r");
    if (handle == 0)
      return $sformatf("case file %s cannot be opened", path);
    $fclose(handle);

    foreach (case_words[i])
      case_words[i] = '0;
    $readmemh(path, case_words);
    if (case_words[0] != CASE_MAGIC)
      return $sformatf("case file %s starts with 0x%08h, not 0x%08h", path, case_words[0],
                       CASE_MAGIC);
    if (case_words[2] != NOISE_SEGMENTS)
      return $sformatf("case file %s is for %0d noise segments, the design has %0d", path,
                       case_words[2], NOISE_SEGMENTS);
    record_count = int'(case_words[1]);
    if (record_count < 1 || record_count > RECORDS)
      return $sformatf("case file %s holds %0d records", path, record_count);

    offset = 3;
    for (int r = 0; r < record_count; r++) begin
      record_start[r] = offset;
      if (offset + 6 > CASE_WORDS)
        return $sformatf("record %0d runs past the case file", r);
      length = packet_length(r);
      if (length < 1 || offset + RECORD_FIXED_WORDS + length > CASE_WORDS)
        return $sformatf("record %0d has a packet of %0d words", r, length);
      if (style(r) > 3)
        return $sformatf("record %0d has image style %0d", r, style(r));
      if (damaged_slices(r) != 0 && !(accepted(r) && reference(r) && checked(r)))
        return $sformatf("record %0d damages reads in a frame without checked reference output", r);
      offset += RECORD_FIXED_WORDS + length;
    end

    foreach (input_first[i]) begin
      input_first[i] = -1;
      input_last[i] = -1;
      input_offered[i] = -1;
      output_first[i] = -1;
      output_last[i] = -1;
    end
    return "";
  endfunction

endpackage
