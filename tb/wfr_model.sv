package wfr_model;

  // TILE AND BATCH SIZES
  localparam int COLUMNS = 32;
  localparam int ROWS = 256;
  localparam int TILE_BEATS = 2048;
  localparam int BATCH_WORDS = 512;
  localparam int COUNT_LIMIT = 65535;
  localparam int FLUSH_CLOCKS = 2048;
  localparam int LOAD_CLOCKS = 40;

  // STATUS BITS
  localparam logic [31:0] ST_OVERFLOW = 32'h0000_0001;
  localparam logic [31:0] ST_SHORT = 32'h0000_0002;
  localparam logic [31:0] ST_LONG = 32'h0000_0004;
  localparam logic [31:0] ST_ILLEGAL = 32'h0000_0008;
  localparam logic [31:0] ST_FRAMING = 32'h0000_0010;
  localparam logic [31:0] ST_SATURATED = 32'h0000_0020;
  localparam logic [31:0] ST_FLUSH_DONE = 32'h0000_0100;
  localparam logic [31:0] ST_STICKY = 32'h0000_013F;
  localparam logic [31:0] ST_CORE_READY = 32'h0001_0000;
  localparam logic [31:0] ST_COEF_BUSY = 32'h0002_0000;
  localparam logic [31:0] ST_FLUSH_PENDING = 32'h0004_0000;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DECAY = 12'h00C;
  localparam logic [11:0] REG_CONFIG = 12'h010;
  localparam logic [11:0] REG_COEF_ADDR = 12'h020;
  localparam logic [11:0] REG_COEF_LO = 12'h024;
  localparam logic [11:0] REG_COEF_HI = 12'h028;
  localparam logic [11:0] REG_PERF_POINTS = 12'h030;
  localparam logic [11:0] REG_PERF_ROOM = 12'h034;
  localparam logic [11:0] REG_PERF_BEATS = 12'h038;
  localparam logic [11:0] REG_PERF_SPAN = 12'h03C;
  localparam logic [11:0] REG_PERF_DRAW = 12'h040;

  localparam logic [31:0] CONFIG_RESET = 32'hFF00_0000;
  localparam logic [31:0] CONFIG_FIELDS = 32'hFF07_0F3F;
  localparam logic [31:0] ID_UPPER = 32'h5746_5200;

  // CHANNEL SETTINGS
  typedef struct {
    int samples;     // S
    int interp;      // L
    int coef_set;
    int step;
  } settings_t;

  function automatic settings_t settings_of(logic [31:0] value);
    settings_t settings;
    settings.samples = int'(value[5:0]) + 1;
    settings.interp = int'(value[11:8]) + 1;
    settings.coef_set = int'(value[18:16]);
    settings.step = int'(value[31:24]);
    return settings;
  endfunction

  function automatic logic [31:0] config_of(int samples, int interp, int coef_set, int step);
    logic [31:0] value = '0;
    value[5:0] = 6'(samples - 1);
    value[11:8] = 4'(interp - 1);
    value[18:16] = 3'(coef_set);
    value[31:24] = 8'(step);
    return value;
  endfunction

  typedef struct {
    int column;
    int low;
    int high;
  } span_t;

  function automatic int beats_of(int low, int high);
    return (high >> 4) - (low >> 4) + 1;
  endfunction

  function automatic int ceil_div(int value, int divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  // COEFFICIENT MEMORY
  class coef_memory;
    logic [47:0] words[256];

    function new();
      foreach (words[i]) words[i] = '0;
    endfunction

    function int tap(int coef_set, int phase, int k);
      logic [47:0] word = words[coef_set * 32 + phase * 2 + k / 4];
      logic [11:0] field = word[12 * (k % 4) +: 12];
      return int'($signed(field));
    endfunction
  endclass

  // ONE BATCH AND WHAT IT DRAWS
  class batch;
    int number;                // order in its epoch
    int channel;
    int tile;
    int segment_field;
    bit flush;
    bit loads;                 // takes a coefficient load before drawing
    settings_t settings;
    int coef[16][8];
    logic [63:0] words[$];     // beats after the header, tlast included
    real accepted_ns;

    logic [31:0] status;
    logic [31:0] unsure;       // bits that the specification leaves open for this batch
    bit saturates;             // a hit finds its count at the limit wherever the flush commands fell
    bit may_saturate;          // one may, where a flush command was given outside a quiet point
    span_t spans[$];
    int drawn;
    longint points;
    longint groups;
    longint reads;
    longint beats;
    real formula;              // sum over columns of max(S * L / LANES, B)
    real formula_half;         // the same with two clocks a beat
    real bound;                // per segment the largest of that sum, its groups and its reads
    int low_value;
    int high_value;

    function int point(ref int x[], input int p);
      int l = settings.interp;
      int b = (p < 0) ? -1 : p / l;
      int f = (p < 0) ? l - 1 : p % l;
      int base = b + 1;        // index of tap 0, x[b - 3], with x[j] held at j + 4
      bit linear = 1'b0;
      int acc = 0;
      int value;
      for (int k = 0; k < 7; k++) begin
        int difference = x[base + k + 1] - x[base + k];
        if (difference < 0) difference = -difference;
        if (difference > settings.step) linear = 1'b1;
      end
      if (linear) begin
        int w = (f * 1024) / l;
        return (x[b + 4] * (1024 - w) + x[b + 5] * w + 512) >> 10;
      end
      for (int k = 0; k < 8; k++) acc += coef[f][k] * x[base + k];
      value = (acc + 512) >>> 10;
      if (value < 0) value = 0;
      if (value > 255) value = 255;
      return value;
    endfunction

    function void draw_segment(int first_word, int start, int count, bit record_start, int lanes);
      int s = settings.samples;
      int l = settings.interp;
      int n = count * s;
      int total = n * l;
      int x[];
      int value[];
      real columns = 0.0;
      real columns_half = 0.0;
      int segment_beats = 0;
      longint segment_groups;
      longint segment_reads;
      x = new[n + 8];
      for (int j = 0; j < n + 8; j++) x[j] = int'(words[first_word + j / 8][8 * (j % 8) +: 8]);
      value = new[total + 1];
      for (int p = record_start ? 0 : -1; p < total; p++) value[p + 1] = point(x, p);
      for (int c = 0; c < count; c++) begin
        int first = c * s * l;
        int low = 255;
        int high = 0;
        int lo_first = (c > 0 || !record_start) ? first - 1 : first;
        int b;
        for (int p = lo_first; p < first + s * l; p++) begin
          if (value[p + 1] < low) low = value[p + 1];
          if (value[p + 1] > high) high = value[p + 1];
        end
        spans.push_back('{start + c, low, high});
        if (low < low_value) low_value = low;
        if (high > high_value) high_value = high;
        b = beats_of(low, high);
        segment_beats += b;
        columns += (real'(s * l) / lanes > b) ? real'(s * l) / lanes : real'(b);
        columns_half += (real'(s * l) / lanes > 2 * b) ? real'(s * l) / lanes : real'(2 * b);
      end
      segment_groups = ceil_div(total + (record_start ? 0 : 1), lanes);
      segment_reads = 1 + ceil_div(n + 8, 8);
      points += total + (record_start ? 0 : 1);
      groups += segment_groups;
      reads += segment_reads;
      beats += segment_beats;
      formula += columns;
      formula_half += columns_half;
      if (segment_groups > columns) columns = segment_groups;
      if (segment_reads > columns) columns = segment_reads;
      bound += columns;
      drawn++;
    endfunction

    // Segment walk of the Malformed batches table.
    function void decode(int lanes);
      int total = words.size();
      int position = 0;
      int segment = 0;
      status = '0;
      unsure = '0;
      spans.delete();
      drawn = 0;
      points = 0;
      groups = 0;
      reads = 0;
      beats = 0;
      formula = 0.0;
      formula_half = 0.0;
      bound = 0.0;
      low_value = 255;
      high_value = 0;
      if (total > BATCH_WORDS) status |= ST_OVERFLOW;
      while (segment < segment_field) begin
        logic [63:0] head;
        int start;
        int count;
        int length;
        bit illegal;
        if (position >= total) begin
          status |= ST_SHORT;
          break;
        end
        head = words[position];
        start = int'(head[4:0]);
        count = int'(head[13:8]);
        length = ceil_div(count * settings.samples + 8, 8);
        illegal = count == 0 || count > 32 || start + count > 32;
        // Whether a header past the 512th word is decoded at all is not specified, so its ILLEGAL
        // stays open, and so does LONG after segments that end past that word.
        if (illegal && position < BATCH_WORDS) status |= ST_ILLEGAL;
        else if (illegal) unsure |= ST_ILLEGAL;
        if (position + 1 + length > total) begin
          status |= ST_SHORT;
          break;
        end
        if (position + 1 + length > BATCH_WORDS) status |= ST_SHORT;
        else if (!illegal) draw_segment(position + 1, start, count, head[16], lanes);
        position += 1 + length;
        segment++;
      end
      if (segment == segment_field && position < total) begin
        if (position <= BATCH_WORDS) status |= ST_LONG;
        else unsure |= ST_LONG;
      end
    endfunction
  endclass

  // HISTOGRAM
  class tile_state;
    int counts[COLUMNS][ROWS];
    bit holds;
    int channel;
    int tile;
    int decay;

    function new();
      clear();
      channel = 0;
      tile = 0;
      decay = 256;
    endfunction

    function void clear();
      foreach (counts[c, r]) counts[c][r] = 0;
      holds = 1'b0;
    endfunction

    function void add(batch b);
      foreach (b.spans[i])
        for (int r = b.spans[i].low; r <= b.spans[i].high; r++) counts[b.spans[i].column][r]++;
      if (b.spans.size() > 0) holds = 1'b1;
      channel = b.channel;
      tile = b.tile;
    endfunction

    // Counts a batch as the histogram does, and returns 1 where a hit finds its count at the limit.
    function bit count(batch b);
      bit saturated = 1'b0;
      if (holds && (channel != b.channel || tile != b.tile)) clear();
      foreach (b.spans[i])
        for (int r = b.spans[i].low; r <= b.spans[i].high; r++) begin
          if (counts[b.spans[i].column][r] >= COUNT_LIMIT) saturated = 1'b1;
          else counts[b.spans[i].column][r]++;
        end
      if (b.spans.size() > 0) holds = 1'b1;
      channel = b.channel;
      tile = b.tile;
      if (b.flush) clear();
      return saturated;
    endfunction

    function logic [63:0] beat(int index);
      logic [63:0] word;
      int column = index / 64;
      int row = (index % 64) * 4;
      for (int i = 0; i < 4; i++) begin
        int count = counts[column][row + i];
        int value;
        if (count > COUNT_LIMIT) count = COUNT_LIMIT;
        value = (count * decay) >> 8;
        word[16 * i +: 16] = value[15:0];
      end
      return word;
    endfunction
  endclass

  // A TILE AS THE FLUSH STREAM GAVE IT
  class seen_tile;
    int channel;
    int tile;
    bit complete;
    logic [63:0] data[$];
    real time_ns[$];
  endclass

  // FLUSH COMMANDS AND FIXED EVENTS
  localparam int EVENT_COMMAND = 0;
  localparam int EVENT_DECAY = 1;

  typedef struct {
    int low;       // earliest batch boundary at which the flush may fall
    int high;      // latest
    real time_ns;
  } command_t;

  typedef struct {
    int boundary;
    int kind;
    int value;
    real time_ns;
  } fixed_t;

  // ONE STRETCH BETWEEN CORE RESETS
  // The flushed tiles follow from the batches in order. A flush command that was not given at a quiet
  // point may fall at any boundary in its window and may merge with a flush at that boundary, since
  // the specification leaves that order free, so the search tries every placement.
  class epoch;
    int number;
    batch batches[$];
    command_t floating[$];
    fixed_t fixed[$];
    seen_tile tiles[$];
    bit cut;                    // ended by a core reset
    int first_decay;
    int quiet_boundary;         // batches known to be counted at the last quiet point

    int best_tile;
    int best_beat;
    string best_reason;
    int steps;

    function new(int number, int decay);
      this.number = number;
      first_decay = decay;
      cut = 1'b0;
      quiet_boundary = 0;
    endfunction

    function void note_failure(int tile, int beat, string reason);
      if (tile > best_tile || (tile == best_tile && beat > best_beat)) begin
        best_tile = tile;
        best_beat = beat;
        best_reason = reason;
      end
    endfunction

    // Compare a flush of state with the next seen tile; returns 1 where they agree.
    function bit emit(tile_state state, ref int cursor);
      seen_tile seen;
      if (cursor >= tiles.size()) begin
        if (cut) return 1'b1;
        note_failure(cursor, 0, $sformatf("epoch %0d: a flush of channel %0d tile %0d was expected after %0d tiles, and none came",
                                          number, state.channel, state.tile, tiles.size()));
        return 1'b0;
      end
      seen = tiles[cursor];
      if (seen.channel != state.channel || seen.tile != state.tile) begin
        note_failure(cursor, 0, $sformatf("epoch %0d tile %0d at %0.1f ns: channel %0d tile %0d, expected channel %0d tile %0d",
                                          number, cursor, seen.time_ns[0], seen.channel, seen.tile, state.channel, state.tile));
        return 1'b0;
      end
      if (!seen.complete && !(cut && cursor == tiles.size() - 1)) begin
        note_failure(cursor, seen.data.size(), $sformatf("epoch %0d tile %0d: %0d beats without tlast", number, cursor, seen.data.size()));
        return 1'b0;
      end
      for (int i = 0; i < seen.data.size(); i++) begin
        logic [63:0] expected = state.beat(i);
        if (seen.data[i] !== expected) begin
          note_failure(cursor, i, $sformatf("epoch %0d tile %0d (channel %0d tile %0d) beat %0d (column %0d rows %0d-%0d) at %0.1f ns: got %h, expected %h",
                                            number, cursor, seen.channel, seen.tile, i, i / 64, (i % 64) * 4, (i % 64) * 4 + 3,
                                            seen.time_ns[i], seen.data[i], expected));
          return 1'b0;
        end
      end
      cursor++;
      return 1'b1;
    endfunction

    // The j-th fixed event at boundary k, or -1.
    function int fixed_at(int k, int j);
      foreach (fixed[i]) begin
        if (fixed[i].boundary != k) continue;
        if (j == 0) return i;
        j--;
      end
      return -1;
    endfunction

    // Floating commands at stage j of boundary k, one at a time from index i. A command given before
    // a fixed event of the same boundary falls before it, since that event was given at a quiet point.
    function bit decide(tile_state state, int k, int j, int i, longint unsigned fired, int cursor, bit flushed_here);
      int next = fixed_at(k, j);
      real limit = (next < 0) ? 1.0e30 : fixed[next].time_ns;
      steps++;
      if (steps > 200000) begin
        note_failure(cursor, 0, $sformatf("epoch %0d: too many placements of flush commands to try", number));
        return 1'b0;
      end
      if (i >= floating.size()) return advance(state, k, j, fired, cursor, flushed_here);
      if (fired[i] || k < floating[i].low || k > floating[i].high || floating[i].time_ns > limit)
        return decide(state, k, j, i + 1, fired, cursor, flushed_here);
      begin
        longint unsigned now_fired = fired | (longint'(1) << i);
        tile_state copy;
        int place = cursor;
        // merge into a flush at this boundary
        if (flushed_here) begin
          copy = new state;
          if (decide(copy, k, j, i + 1, now_fired, cursor, 1'b1)) return 1'b1;
        end
        // a flush of its own here
        copy = new state;
        if (emit(copy, place)) begin
          copy.clear();
          if (decide(copy, k, j, i + 1, now_fired, place, 1'b1)) return 1'b1;
        end
        // later
        if (next < 0 && (k < floating[i].high || (cut && k == batches.size())))
          return decide(state, k, j, i + 1, fired, cursor, flushed_here);
        return 1'b0;
      end
    endfunction

    // The fixed event of stage j, or else batch k and on to the next boundary.
    function bit advance(tile_state state, int k, int j, longint unsigned fired, int cursor, bit flushed_here);
      int next = fixed_at(k, j);
      if (next >= 0) begin
        if (fixed[next].kind == EVENT_DECAY) state.decay = fixed[next].value;
        else begin
          if (!emit(state, cursor)) return 1'b0;
          state.clear();
          flushed_here = 1'b1;
        end
        return decide(state, k, j + 1, 0, fired, cursor, flushed_here);
      end
      if (k == batches.size()) begin
        foreach (floating[i])
          if (!fired[i] && !cut) begin
            note_failure(cursor, 0, $sformatf("epoch %0d: a flush command was never placed", number));
            return 1'b0;
          end
        if (cursor != tiles.size()) begin
          note_failure(cursor, 0, $sformatf("epoch %0d: %0d tiles flushed, %0d expected%0s", number, tiles.size(), cursor,
                                            cut ? " before the core reset" : ""));
          return 1'b0;
        end
        return 1'b1;
      end
      begin
        batch b = batches[k];
        bit flagged = 1'b0;
        if (state.holds && (state.channel != b.channel || state.tile != b.tile)) begin
          if (!emit(state, cursor)) return 1'b0;
          state.clear();
        end
        state.add(b);
        if (b.flush) begin
          if (!emit(state, cursor)) return 1'b0;
          state.clear();
          flagged = 1'b1;
        end
        return decide(state, k + 1, 0, 0, fired, cursor, flagged);
      end
    endfunction

    // The epoch in brief, for a failed check.
    function void describe();
      $display("epoch %0d: %0d batches, %0d seen tiles, %0s", number, batches.size(), tiles.size(), cut ? "ended by a core reset" : "to the end");
      foreach (batches[i])
        $display("  batch %0d at %0.1f ns: channel %0d tile %0d flush %0d, %0d spans, S %0d L %0d set %0d step %0d, status %h",
                 i, batches[i].accepted_ns, batches[i].channel, batches[i].tile, batches[i].flush, batches[i].spans.size(),
                 batches[i].settings.samples, batches[i].settings.interp, batches[i].settings.coef_set, batches[i].settings.step,
                 batches[i].status);
      foreach (floating[i]) $display("  flush command at %0.1f ns, between boundaries %0d and %0d", floating[i].time_ns, floating[i].low, floating[i].high);
      foreach (fixed[i]) $display("  %0s at boundary %0d, value %0d", fixed[i].kind == EVENT_DECAY ? "DECAY" : "flush command", fixed[i].boundary, fixed[i].value);
      foreach (tiles[i]) $display("  seen tile %0d at %0.1f ns: channel %0d tile %0d, %0d beats%0s", i, tiles[i].time_ns[0], tiles[i].channel,
                                  tiles[i].tile, tiles[i].data.size(), tiles[i].complete ? "" : ", cut");
    endfunction

    function bit check(output string reason);
      tile_state state = new;
      bit passed;
      if (floating.size() > 60) begin
        reason = $sformatf("epoch %0d has %0d unplaced flush commands", number, floating.size());
        return 1'b0;
      end
      state.decay = first_decay;
      best_tile = -1;
      best_beat = -1;
      best_reason = "";
      steps = 0;
      passed = decide(state, 0, 0, 0, 0, 0, 1'b0);
      reason = best_reason;
      return passed;
    endfunction
  endclass

  // THE BLOCK AS SEEN AT ITS PORTS
  localparam int PARSE_HEADER = 0;
  localparam int PARSE_BATCH = 1;
  localparam int PARSE_DROP = 2;

  class model;
    int lanes;
    coef_memory coefs;
    logic [31:0] config_reg[4];
    int decay;

    // active coefficient set
    bit active_valid;
    int active_set;
    bit written[8];

    // stream parse
    int mode;
    batch current;

    // sticky events since software last cleared them
    logic [31:0] events;
    logic [31:0] unsure;

    epoch epochs[$];
    bit reset_acting;           // a core reset may not have acted yet

    // The histogram as batches close. The first state counts from the last flush that must have
    // fallen, the second from the last one that may have, so a saturating hit is sure where both
    // agree.
    tile_state counted_most;
    tile_state counted_least;
    bit saturated_known;        // SATURATED came from a batch that a quiet point saw counted

    // counters since the last clear
    longint perf_points;
    longint perf_beats;
    longint perf_groups;
    longint perf_batches;
    longint perf_segments;
    real perf_formula;
    real perf_formula_half;
    real perf_bound;

    function new(int lanes);
      epoch first;
      this.lanes = lanes;
      coefs = new;
      foreach (config_reg[i]) config_reg[i] = CONFIG_RESET;
      decay = 256;
      active_valid = 1'b0;
      active_set = 0;
      foreach (written[i]) written[i] = 1'b0;
      mode = PARSE_DROP;
      events = '0;
      unsure = '0;
      first = new(0, decay);
      epochs.push_back(first);
      reset_acting = 1'b0;
      counted_most = new;
      counted_least = new;
      saturated_known = 1'b0;
      clear_perf();
    endfunction

    function epoch now();
      return epochs[epochs.size() - 1];
    endfunction

    function void clear_perf();
      perf_points = 0;
      perf_beats = 0;
      perf_groups = 0;
      perf_batches = 0;
      perf_segments = 0;
      perf_formula = 0.0;
      perf_formula_half = 0.0;
      perf_bound = 0.0;
    endfunction

    // A header accepted: settings and coefficients are captured here.
    function void open_batch(logic [63:0] data, real time_ns);
      settings_t settings;
      current = new;
      current.channel = int'(data[1:0]);
      current.tile = int'(data[15:8]);
      current.segment_field = int'(data[23:16]);
      current.flush = data[24];
      current.accepted_ns = time_ns;
      settings = settings_of(config_reg[current.channel]);
      current.settings = settings;
      for (int f = 0; f < 16; f++)
        for (int k = 0; k < 8; k++) current.coef[f][k] = coefs.tap(settings.coef_set, f, k);
      current.loads = !(active_valid && active_set == settings.coef_set && !written[settings.coef_set]);
      if (current.loads) begin
        active_valid = 1'b1;
        active_set = settings.coef_set;
        written[settings.coef_set] = 1'b0;
      end
    endfunction

    function void close_batch();
      epoch e = now();
      current.number = e.batches.size();
      current.decode(lanes);
      current.may_saturate = counted_most.count(current);
      current.saturates = counted_least.count(current);
      if (current.saturates) current.status |= ST_SATURATED;
      else if (current.may_saturate) current.unsure |= ST_SATURATED;
      events |= current.status;
      unsure |= current.unsure;
      perf_points += current.points;
      perf_beats += current.beats;
      perf_groups += current.groups;
      perf_batches++;
      perf_segments += current.drawn;
      perf_formula += current.formula;
      perf_formula_half += current.formula_half;
      perf_bound += current.bound;
      e.batches.push_back(current);
      mode = PARSE_HEADER;
    endfunction

    // Every accepted record beat, in order.
    function void record_beat(logic [63:0] data, bit user, bit last, real time_ns);
      case (mode)
        PARSE_BATCH: begin
          current.words.push_back(data);
          if (last) close_batch();
        end
        default: begin
          if (user) begin
            open_batch(data, time_ns);
            mode = PARSE_BATCH;
            if (last) close_batch();
          end else if (mode == PARSE_HEADER) begin
            events |= ST_FRAMING;
            mode = PARSE_DROP;
          end
        end
      endcase
    endfunction

    function int batches_now();
      return now().batches.size();
    endfunction

    function bit in_batch();
      return mode == PARSE_BATCH;
    endfunction

    // A flush command that answered OKAY, in the epoch in which the core took it. At a quiet point it
    // falls exactly there.
    function void flush_command(bit quiet, real time_ns, int taken_in);
      epoch e = epochs[taken_in];
      if (quiet) e.fixed.push_back('{e.batches.size(), EVENT_COMMAND, 0, time_ns});
      else begin
        int high = e.batches.size();
        int low = high - 6;
        if (low < e.quiet_boundary) low = e.quiet_boundary;
        e.floating.push_back('{low, high, time_ns});
      end
      if (taken_in == epochs.size() - 1) begin
        if (quiet) counted_most.clear();
        counted_least.clear();
      end
    endfunction

    function void mark_quiet();
      now().quiet_boundary = batches_now();
      if (events & ~unsure & ST_SATURATED) saturated_known = 1'b1;
    endfunction

    // A batch that may not be counted yet may still set SATURATED.
    function bit saturation_ahead();
      epoch e = now();
      for (int k = e.quiet_boundary; k < e.batches.size(); k++)
        if (e.batches[k].may_saturate) return 1'b1;
      return 1'b0;
    endfunction

    // Sticky bits written with 1.
    function void status_cleared(logic [31:0] cleared);
      events &= ~cleared;
      unsure &= ~cleared;
      if (cleared & ST_SATURATED) begin
        saturated_known = 1'b0;
        if (saturation_ahead()) unsure |= ST_SATURATED;
      end
    endfunction

    // DECAY in force for flushes that start from here on.
    function void set_decay(int value, real time_ns);
      epoch e = now();
      decay = value > 256 ? 256 : value;
      e.fixed.push_back('{e.batches.size(), EVENT_DECAY, decay, time_ns});
    endfunction

    function void coef_commit(int address, logic [47:0] word);
      coefs.words[address] = word;
      written[address / 32] = 1'b1;
    endfunction

    // SATURATED keeps its value, but the batches that meet the reset may or may not set it.
    function void core_reset();
      epoch next;
      if (!saturated_known && saturation_ahead()) unsure |= ST_SATURATED;
      counted_most = new;
      counted_least = new;
      now().cut = 1'b1;
      next = new(epochs.size(), decay);
      epochs.push_back(next);
      mode = PARSE_DROP;
      active_valid = 1'b0;
      reset_acting = 1'b1;
      clear_perf();
    endfunction

    function void lite_reset();
      foreach (config_reg[i]) config_reg[i] = CONFIG_RESET;
      set_decay(256, $realtime);
      events = '0;
      unsure = '0;
      saturated_known = 1'b0;
      if (saturation_ahead()) unsure |= ST_SATURATED;
    endfunction

    // A flushed beat; a first-beat flag opens a tile in the current epoch. Until a core reset has acted
    // the block runs on from its state before the reset, so a tile that starts then belongs to the
    // epoch that the reset cut.
    seen_tile open_tile;

    function void flush_beat(logic [63:0] data, logic [10:0] user, bit last, real time_ns);
      epoch e = reset_acting ? epochs[epochs.size() - 2] : now();
      if (user[0]) begin
        open_tile = new;
        open_tile.channel = int'(user[2:1]);
        open_tile.tile = int'(user[10:3]);
        open_tile.complete = 1'b0;
        e.tiles.push_back(open_tile);
      end
      if (open_tile == null) return;
      open_tile.data.push_back(data);
      open_tile.time_ns.push_back(time_ns);
      if (last) begin
        open_tile.complete = 1'b1;
        events |= ST_FLUSH_DONE;
        open_tile = null;
      end
    endfunction

    // The core reset has acted.
    function void cut_tile();
      open_tile = null;
      reset_acting = 1'b0;
    endfunction

    function int tiles_seen();
      int total = 0;
      foreach (epochs[i]) total += epochs[i].tiles.size();
      return total;
    endfunction
  endclass

endpackage
