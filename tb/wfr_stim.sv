package wfr_stim;

  // ONE STREAM BEAT
  typedef struct {
    logic [63:0] data;
    bit          user;
    bit          last;
    bit          header;   // meant as a batch header by the stimulus
  } beat_t;

  // SEGMENT REQUEST
  typedef struct {
    int start;
    int count;             // written to the header as given, legal or not
    bit record_start;
    int origin;            // record index of the segment's sample 0
  } segment_t;

  // PSEUDO-RANDOM NUMBERS
  // xorshift64* so that a run repeats exactly from its seed on any simulator.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [63:0] word();
      return next();
    endfunction
  endclass

  // RECORDS
  localparam int WAVE_FLAT = 0;
  localparam int WAVE_SINE = 1;
  localparam int WAVE_SQUARE = 2;
  localparam int WAVE_NOISE = 3;
  localparam int WAVE_MIXED = 4;
  localparam int WAVE_FULL = 5;   // full-scale square with sine pieces, for tall spans
  localparam int WAVE_SLOW = 6;   // slow sine of small swing, for spans of one or two beats

  function automatic int clip(int value);
    if (value < 0) return 0;
    if (value > 255) return 255;
    return value;
  endfunction

  function automatic void add_wave(ref int samples[$], input int kind, input int length, random_source rng);
    real pi = 3.141592653589793;
    int level = rng.range(20, 235);
    int amplitude = rng.range(5, 120);
    int period = rng.range(4, 400);
    int low = rng.range(0, 60);
    int high = rng.range(190, 255);
    int noise = rng.range(0, 6);
    real phase = rng.below(1000) / 159.0;
    for (int i = 0; i < length; i++) begin
      int value;
      case (kind)
        WAVE_FLAT: value = level;
        WAVE_SINE: value = level + int'($rtoi(amplitude * $sin(2.0 * pi * i / period + phase)));
        WAVE_SQUARE: value = ((i / (period / 2 + 1)) % 2) ? high : low;
        WAVE_NOISE: value = rng.below(256);
        WAVE_FULL: value = ((i / (period / 20 + 2)) % 2) ? 255 : 0;
        WAVE_SLOW: value = 120 + int'($rtoi(6.0 * $sin(2.0 * pi * samples.size() / 997.0)));
        default: value = level;
      endcase
      if (noise > 0 && kind != WAVE_FULL && kind != WAVE_SLOW) value += rng.range(-noise, noise);
      samples.push_back(clip(value));
    end
  endfunction

  // A record of at least length samples, in pieces of random kinds where kind is WAVE_MIXED.
  function automatic void make_record(ref int samples[$], input int kind, input int length, random_source rng);
    samples.delete();
    while (samples.size() < length) begin
      int piece = rng.range(16, 600);
      int this_kind = kind;
      if (kind == WAVE_MIXED) this_kind = rng.below(4);
      if (kind == WAVE_FULL) this_kind = rng.chance(50) ? WAVE_FULL : WAVE_SINE;
      add_wave(samples, this_kind, piece, rng);
    end
  endfunction

  function automatic int sample_at(ref int samples[$], input int index);
    if (index < 0) return samples[0];
    if (index >= samples.size()) return samples[samples.size() - 1];
    return samples[index];
  endfunction

  // BATCH BUILDING
  // Bits that the block ignores are filled at random where junk is set.
  function automatic logic [63:0] batch_header(int channel, int tile, int segments, bit flush, bit junk, random_source rng);
    logic [63:0] word = junk ? rng.word() : 64'h0;
    word[1:0] = channel[1:0];
    word[15:8] = tile[7:0];
    word[23:16] = segments[7:0];
    word[24] = flush;
    return word;
  endfunction

  function automatic logic [63:0] segment_header(segment_t segment, bit junk, random_source rng);
    logic [63:0] word = junk ? rng.word() : 64'h0;
    word[4:0] = segment.start[4:0];
    word[13:8] = segment.count[5:0];
    word[16] = segment.record_start;
    return word;
  endfunction

  function automatic int segment_words(int count, int samples_per_column);
    return (count * samples_per_column + 8 + 7) / 8;
  endfunction

  // Header beat and sample beats of one segment; samples run from four before origin.
  function automatic void add_segment(ref beat_t beats[$], ref int samples[$], input segment_t segment, input int samples_per_column,
                                      input bit junk, input random_source rng);
    beat_t beat;
    int total = segment_words(segment.count, samples_per_column) * 8;
    int used = segment.count * samples_per_column + 8;
    beat.user = junk ? rng.chance(20) : 1'b0;
    beat.last = 1'b0;
    beat.header = 1'b0;
    beat.data = segment_header(segment, junk, rng);
    beats.push_back(beat);
    for (int i = 0; i < total; i += 8) begin
      for (int b = 0; b < 8; b++) begin
        int value = (i + b < used) ? sample_at(samples, segment.origin - 4 + i + b) : rng.below(256);
        beat.data[8 * b +: 8] = value[7:0];
      end
      beat.user = junk ? rng.chance(10) : 1'b0;
      beats.push_back(beat);
    end
  endfunction

  function automatic void start_batch(ref beat_t beats[$], input int channel, input int tile, input int segments, input bit flush,
                                      input bit junk, input random_source rng);
    beat_t beat;
    beat.data = batch_header(channel, tile, segments, flush, junk, rng);
    beat.user = 1'b1;
    beat.last = 1'b0;
    beat.header = 1'b1;
    beats.push_back(beat);
  endfunction

  function automatic void end_batch(ref beat_t beats[$]);
    beats[beats.size() - 1].last = 1'b1;
  endfunction

  // COEFFICIENT SETS
  // Lanczos-windowed sinc (a = 4) for an interpolation of l, each phase summing to exactly 1024.
  // Phases from l up are filled at random so that a wrong phase select shows.
  function automatic void lanczos_set(ref int taps[16][8], input int l, input random_source rng);
    real pi = 3.141592653589793;
    for (int f = 0; f < 16; f++) begin
      int sum = 0;
      if (f >= l) begin
        for (int k = 0; k < 8; k++) taps[f][k] = rng.range(-300, 700);
        continue;
      end
      for (int k = 0; k < 8; k++) begin
        real d = (k - 3) - real'(f) / l;
        real value;
        if (d == 0.0) value = 1.0;
        else if (d >= 4.0 || d <= -4.0) value = 0.0;
        else value = ($sin(pi * d) / (pi * d)) * ($sin(pi * d / 4.0) / (pi * d / 4.0));
        taps[f][k] = $rtoi(value * 1024.0 + (value >= 0.0 ? 0.5 : -0.5));
        sum += taps[f][k];
      end
      taps[f][3] += 1024 - sum;
    end
  endfunction

  // Taps over the whole 12-bit range, so that the sums overflow the output range both ways.
  function automatic void random_set(ref int taps[16][8], input random_source rng);
    for (int f = 0; f < 16; f++)
      for (int k = 0; k < 8; k++)
        taps[f][k] = rng.chance(15) ? (rng.chance(50) ? -2048 : 2047) : rng.range(-2048, 2047);
  endfunction

  function automatic logic [47:0] coef_word(ref int taps[16][8], input int phase, input int half);
    logic [47:0] word;
    for (int i = 0; i < 4; i++) begin
      int value = taps[phase][4 * half + i];
      word[12 * i +: 12] = value[11:0];
    end
    return word;
  endfunction

endpackage
