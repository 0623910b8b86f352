    // ONE-COLUMN SEGMENTS AT S = 1
    // With a unit tap at phase 0 and L = 1, point -1 is x[-1] and point 0 is x[0], so the span is set exactly.
    function void one_column(ref beat_t beats[$], input int column, input int low, input int high, input bit junk);
      int samples[$];
      segment_t segment;
      for (int i = 0; i < 9; i++) samples.push_back(rng.below(256));
      if (rng.chance(50)) begin
        samples[3] = low;
        samples[4] = high;
      end else begin
        samples[3] = high;
        samples[4] = low;
      end
      segment.start = column;
      segment.count = 1;
      segment.record_start = 1'b0;
      segment.origin = 4;
      add_segment(beats, samples, segment, 1, junk, rng);
    endfunction

    task column_batch(int channel, int tile, bit flush, int columns[$], int lows[$], int highs[$]);
      beat_t beats[$];
      start_batch(beats, channel, tile, columns.size(), flush, 1'b1, rng);
      foreach (columns[i]) one_column(beats, columns[i], lows[i], highs[i], 1'b1);
      end_batch(beats);
      send(beats);
    endtask

    // Spans of one to four beats on a few columns, whose words recur one, two and three beats apart.
    // A full-height span now and then backs the histogram up, so that the spans behind it follow
    // one another without a gap.
    task hazard_batch(int channel, int tile, bit flush, int segments);
      int columns[$];
      int lows[$];
      int highs[$];
      for (int i = 0; i < segments; i++) begin
        int beats = rng.chance(20) ? 16 : rng.range(1, 4);
        int group = rng.range(0, 16 - beats);
        columns.push_back(rng.range(5, 7));
        lows.push_back(16 * group + rng.below(16));
        highs.push_back(16 * (group + beats - 1) + rng.below(16));
        if (lows[i] > highs[i]) begin
          int swap = lows[i];
          lows[i] = highs[i];
          highs[i] = swap;
        end
      end
      column_batch(channel, tile, flush, columns, lows, highs);
    endtask

    // One span a segment on rows low to high of a column, in batches of 170 segments, every 64th of
    // them on the next column.
    task column_hits(int channel, int tile, int column, int low, int high, int hits);
      int columns[$];
      int lows[$];
      int highs[$];
      int placed = 0;
      while (placed < hits) begin
        if (columns.size() % 64 == 0) columns.push_back(column + 1);
        else begin
          columns.push_back(column);
          placed++;
        end
        lows.push_back(low);
        highs.push_back(high);
        if (columns.size() == 170 || placed == hits) begin
          column_batch(channel, tile, 1'b0, columns, lows, highs);
          columns.delete();
          lows.delete();
          highs.delete();
          wait (rec_queue.size() < 1200);
        end
      end
    endtask

    // Two full-height spans on column 6 back the histogram up, so that the one-beat spans queued
    // behind them reach the word at row low back to back.
    task burst_batch(int channel, int tile, bit flush, int column, int low, int groups, int hits);
      int columns[$];
      int lows[$];
      int highs[$];
      repeat (groups)
        for (int i = 0; i < 2 + hits; i++) begin
          columns.push_back(i < 2 ? 6 : column);
          lows.push_back(i < 2 ? 0 : low);
          highs.push_back(i < 2 ? 255 : low + 15);
        end
      column_batch(channel, tile, flush, columns, lows, highs);
    endtask

    task one_hit(int channel, int tile, int column, int low, int high);
      int columns[$];
      int lows[$];
      int highs[$];
      columns.push_back(column);
      lows.push_back(low);
      highs.push_back(high);
      column_batch(channel, tile, 1'b0, columns, lows, highs);
    endtask

    task wait_lasts(longint target);
      wait (rec_lasts >= target);
    endtask

    task wait_beats(logic [31:0] target);
      logic [31:0] beats;
      for (int i = 0; i < 2000; i++) begin
        read_reg(REG_PERF_BEATS, beats);
        if (beats >= target) return;
      end
      fail($sformatf("PERF_BEATS stayed at %0d, below %0d", beats, target));
    endtask

    // SATURATION
    // The model's SATURATED against what the step meant, then STATUS against the model.
    task saturation_check(string name, bit expected);
      if ((m.unsure & ST_SATURATED) || ((m.events & ST_SATURATED) != 0) != expected)
        fail($sformatf("model: %s gives SATURATED %0d (open %0d), expected %0d", name, (m.events & ST_SATURATED) != 0,
                       (m.unsure & ST_SATURATED) != 0, expected));
      check_status(name);
    endtask

    // A STATUS read that starts 16 cycles after PERF_BEATS shows the saturating beat must see the bit.
    task saturation_seen(logic [31:0] beats);
      wait_beats(beats);
      cycles(16);
      read_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
    endtask

    // Spans over words A and B, one every three core cycles, so that the histogram counts two saturating
    // beats in every three cycles and each AXI4-Lite edge takes a saturation event.
    task saturating_spans(int channel, int tile, int column, int low, int spans);
      int columns[$];
      int lows[$];
      int highs[$];
      repeat (spans) begin
        columns.push_back(column);
        lows.push_back(low);
        highs.push_back(low + 31);
      end
      column_batch(channel, tile, 1'b0, columns, lows, highs);
    endtask

    // Writes 1 to SATURATED and reads STATUS, whose data is taken the given number of AXI4-Lite edges
    // after the edge that takes the write. Both start together for 0, and otherwise the read is started
    // from awready.
    task clear_beside_read(int later, output logic [31:0] status);
      longint read_edge;
      fork
        write_expect(REG_STATUS, ST_SATURATED, 4'b0001, OKAY, 1'b0);
        begin
          if (later > 0) begin
            do begin
              @(posedge clk);
              #(half_ns / 2);
            end while (!(awvalid && awready));
            repeat (2 * (later - 1)) begin
              @(posedge clk);
              #(half_ns / 2);
            end
          end
          read_reg(REG_STATUS, status);
        end
        begin
          do begin
            @(posedge clk);
            #(half_ns / 2);
          end while (!(arvalid && arready));
          read_edge = lite_edges + 1;
        end
      join
      if (read_edge - wr_accept_edge != later)
        fail($sformatf("STATUS data taken %0d AXI4-Lite edges after the clear, meant %0d", read_edge - wr_accept_edge, later));
    endtask

    // WORKLOAD
    task test_workload();
      int words[4] = '{470, 280, 390, 150};
      logic [31:0] perf[5];
      real start_ns;
      longint start_cycle;
      real points_rate;
      real beats_rate;
      real draw_rate;
      setup(8'b0001_1110);
      set_config(0, 16, 4, 2, 60);
      set_config(1, 8, 8, 3, 80);
      set_config(2, 32, 2, 1, 40);
      set_config(3, 4, 16, 4, 100);
      quiet();
      clear_perf();
      step = "workload";
      rec_gap_percent = 10;
      rec_gap_longest = 3;
      start_ns = $realtime;
      start_cycle = cycle;
      for (int t = 0; t < 4; t++)
        for (int b = 0; b < 2; b++) random_batch(t, 100 + t, b == 1, words[t], 32, 32, WAVE_FULL, 1'b1, 30);
      quiet();
      for (int i = 0; i < 5; i++) read_reg(REG_PERF_POINTS + 12'(4 * i), perf[i]);
      points_rate = real'(perf[0]) / (lanes * real'(perf[1]));
      beats_rate = real'(perf[2]) / real'(perf[3]);
      draw_rate = m.perf_formula / real'(perf[4]);
      note($sformatf("workload: %0d points, %0d room cycles, %0d beats, %0d span cycles, %0d draw cycles, %0.1f predicted",
                     perf[0], perf[1], perf[2], perf[3], perf[4], m.perf_formula));
      note($sformatf("workload: a span generator at half rate would need %0.1f clocks, a draw_rate of %0.4f at most",
                     m.perf_formula_half, m.perf_formula / m.perf_formula_half));
      $display("FIGURE points_per_lane_cycle %0.4f", points_rate);
      $display("FIGURE beats_per_cycle %0.4f", beats_rate);
      $display("FIGURE draw_rate %0.4f", draw_rate);
      $display("FIGURE cycles %0d", cycle - start_cycle);
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      check_perf("workload");
      if (points_rate < 0.98) fail($sformatf("points_per_lane_cycle %0.4f below 0.98", points_rate));
      if (beats_rate < 0.98) fail($sformatf("beats_per_cycle %0.4f below 0.98", beats_rate));
      if (draw_rate < 0.98) fail($sformatf("draw_rate %0.4f below 0.98", draw_rate));
    endtask

    // Fails unless the counters show batch number first still being drawn, so that the batches after it wait.
    task still_drawing(int first);
      logic [31:0] points;
      read_reg(REG_PERF_POINTS, points);
      if (points >= m.now().batches[first].points)
        fail($sformatf("batch %0d was drawn before the step that should overtake it (%0d points)", first, points));
    endtask

    // SETTINGS AND RATES
    // Drawing clocks a segment, taken as the difference between runs of long and of one-segment batches,
    // since a batch adds a few clocks of pipeline that the rates leave out.
    task rate_run(string name, int channel, int samples, int interp, int coef_set, int batches, int words, int count,
                  int start_percent, int kind);
      logic [31:0] draw[2];
      real bound[2];
      longint segments[2];
      real measured;
      real predicted;
      step = name;
      set_config(channel, samples, interp, coef_set, 255);
      rec_gap_percent = 0;
      for (int run = 0; run < 2; run++) begin
        quiet();
        clear_perf();
        for (int b = 0; b < batches; b++)
          random_batch(channel, 12, 1'b0, run == 0 ? words : 1 + segment_words(count, samples), count, count, kind, 1'b1, start_percent);
        quiet();
        read_reg(REG_PERF_DRAW, draw[run]);
        bound[run] = m.perf_bound;
        segments[run] = m.perf_segments;
        check_perf(name);
      end
      measured = real'(draw[0] - draw[1]) / real'(segments[0] - segments[1]);
      predicted = (bound[0] - bound[1]) / real'(segments[0] - segments[1]);
      note($sformatf("RATE %s: %0.2f clocks a segment, %0.2f predicted, ratio %0.4f; %0.1f clocks a batch beside its segments",
                     name, measured, predicted, predicted / measured, (real'(draw[1]) - bound[1]) / batches));
      if (predicted / measured < 0.98) fail($sformatf("%s: %0.2f clocks a segment against %0.2f predicted", name, measured, predicted));
      // At L = 1 the rate is the greater of the read bound and the column sum, exactly.
      if (interp == 1 && measured / predicted < 0.98)
        fail($sformatf("%s: %0.2f clocks a segment, below the %0.2f that the reads and columns need", name, measured, predicted));
    endtask

    // Short batches overlap in the pipeline, so a counter that counted each batch would run ahead of
    // the clock.
    task draw_cycles_once();
      logic [31:0] draw[2];
      longint asked;
      longint elapsed;
      longint headers;
      step = "PERF_DRAW_CYCLES under overlapping batches";
      set_config(2, 1, 1, 0, 255);
      rec_gap_percent = 0;
      flush_quiet();
      quiet();
      clear_perf();
      headers = rec_headers;
      for (int b = 0; b < 80; b++) random_batch(2, 13, 1'b0, 3, 1, 1, WAVE_SLOW);
      wait (rec_headers >= headers + 4);
      asked = cycle;
      read_reg(REG_PERF_DRAW, draw[0]);
      stream_idle();
      cycles(40);
      read_reg(REG_PERF_DRAW, draw[1]);
      elapsed = cycle - asked;
      note($sformatf("RATE overlapping batches: PERF_DRAW_CYCLES grew by %0d in %0d clocks", draw[1] - draw[0], elapsed));
      if (draw[1] == draw[0]) fail("PERF_DRAW_CYCLES stood still while batches were drawn");
      if (longint'(draw[1] - draw[0]) > elapsed) fail($sformatf("PERF_DRAW_CYCLES grew by %0d in %0d clocks", draw[1] - draw[0], elapsed));
      quiet();
      check_perf(step);
    endtask

    task test_sweep();
      beat_t beats[$];
      segment_t segments[$];
      segment_t segment;
      setup(8'hFF);

      step = "every interpolation";
      rec_gap_percent = 20;
      for (int l = 1; l <= 16; l++) begin
        int samples = (l == 1) ? 1 : (l == 2) ? 64 : rng.range(1, 12);
        int threshold = (l % 3 == 0) ? 255 : (l % 3 == 1) ? rng.range(0, 80) : 0;
        int widest = (samples == 64) ? 6 : 32;
        set_config(0, samples, l, rng.below(8), threshold);
        random_batch(0, 10, l == 8 || l == 16, rng.range(30, 160), 1, widest, WAVE_MIXED);
      end
      set_config(1, 64, 16, 4, 30);
      random_batch(1, 11, 1'b0, 40, 1, 2, WAVE_MIXED);
      set_config(1, 64, 3, 6, 255);
      random_batch(1, 11, 1'b1, 120, 1, 5, WAVE_SINE);
      set_config(1, 1, 16, 4, 20);
      random_batch(1, 11, 1'b1, 100, 1, 32, WAVE_MIXED);

      rate_run("S=1 L=1", 2, 1, 1, 0, 2, 510, 32, 30, WAVE_SINE);
      rate_run("S=16 L=1 count 32", 2, 16, 1, 0, 4, 462, 32, 30, WAVE_SLOW);
      rate_run("S=4 L=8", 2, 4, 8, 3, 2, 504, 32, 30, WAVE_SLOW);
      rate_run("one-column S=16 L=2", 2, 16, 2, 1, 3, 508, 1, 0, WAVE_SLOW);
      rate_run("one-column S=8 L=2", 2, 8, 2, 1, 3, 510, 1, 0, WAVE_SLOW);

      draw_cycles_once();

      step = "short batches of two tiles";
      rec_gap_percent = 0;
      set_config(1, 4, 2, 1, 50);
      for (int i = 0; i < 3; i++) random_batch(1, 20 + (i % 2), 1'b0, rng.range(3, 12), 1, 3, WAVE_MIXED);

      step = "join across a tile boundary";
      set_config(3, 4, 1, 0, 255);
      record.delete();
      for (int i = 0; i < 132; i++) record.push_back(40);
      for (int i = 0; i < 200; i++) record.push_back(220);
      segment.start = 0;
      segment.count = 32;
      segment.record_start = 1'b1;
      segment.origin = 4;
      segments.delete();
      segments.push_back(segment);
      build(beats, 3, 30, 1'b1, segments, 4, 1'b1);
      send(beats);
      segment.record_start = 1'b0;
      segment.origin = 4 + 128;
      segments.delete();
      segments.push_back(segment);
      build(beats, 3, 31, 1'b1, segments, 4, 1'b1);
      send(beats);
      quiet();
      check_join(3, 31);

      step = "ringing beside an edge";
      set_config(3, 1, 2, 1, 40);
      record.delete();
      while (record.size() < 2000) begin
        int run = rng.range(4, 12);
        for (int i = 0; i < run; i++) record.push_back(50);
        run = rng.range(5, 12);
        for (int i = 0; i < run; i++) record.push_back(150);
      end
      segments.delete();
      for (int i = 0; i < 12; i++) begin
        segment.start = 0;
        segment.count = 32;
        segment.record_start = (i % 4) == 0;
        segment.origin = 8 + 32 * i;
        segments.push_back(segment);
      end
      build(beats, 3, 40, 1'b1, segments, 1, 1'b1);
      send(beats);
      quiet();
      begin
        batch last = m.now().batches[m.now().batches.size() - 1];
        if (last.low_value < 50 || last.high_value > 150)
          fail($sformatf("model: ringing batch drew rows %0d to %0d", last.low_value, last.high_value));
      end
      check_rows(3, 40, 50, 150);
    endtask

    // The flushed tile's first column must cover the whole edge from the last point of the tile before.
    task check_join(int channel, int tile);
      seen_tile seen = null;
      epoch current = m.now();
      foreach (current.tiles[i]) if (current.tiles[i].channel == channel && current.tiles[i].tile == tile) seen = current.tiles[i];
      if (seen == null) fail($sformatf("no tile of channel %0d tile %0d", channel, tile));
      for (int row = 40; row <= 220; row++)
        if (seen.data[row / 4][16 * (row % 4) +: 16] == 0) fail($sformatf("column 0 of tile %0d has a gap at row %0d", tile, row));
    endtask

    task check_rows(int channel, int tile, int low, int high);
      seen_tile seen = null;
      epoch current = m.now();
      foreach (current.tiles[i]) if (current.tiles[i].channel == channel && current.tiles[i].tile == tile) seen = current.tiles[i];
      if (seen == null) fail($sformatf("no tile of channel %0d tile %0d", channel, tile));
      foreach (seen.data[i])
        for (int r = 0; r < 4; r++) begin
          int row = (i % 64) * 4 + r;
          if ((row < low || row > high) && seen.data[i][16 * r +: 16] != 0)
            fail($sformatf("tile %0d column %0d row %0d counts %0d outside rows %0d to %0d", tile, i / 64, row, seen.data[i][16 * r +: 16], low, high));
        end
    endtask

    // HISTOGRAM HAZARDS, SATURATION AND DECAY
    task test_hazard();
      int decays[6] = '{255, 128, 1, 0, 300, 511};
      logic [31:0] beats[3];
      logic [31:0] beats_first;
      longint cycle_first;
      setup(8'b0000_0001);
      set_config(0, 1, 1, 0, 255);

      step = "hits on one word";
      rec_gap_percent = 0;
      for (int b = 0; b < 3; b++) hazard_batch(0, 2, b == 2, 170);

      // Rows 96 to 111 and 112 to 127 of column 17 are words A and B.
      step = "saturation";
      column_hits(0, 3, 17, 96, 127, COUNT_LIMIT - 3);
      quiet();
      saturation_check("counts at 65,532", 1'b0);

      step = "hits back to back up to 65,535";
      burst_batch(0, 3, 1'b0, 17, 96, 1, 3);
      quiet();
      saturation_check("word A at 65,535", 1'b0);

      step = "one hit on a count at 65,535";
      read_reg(REG_PERF_BEATS, beats[0]);
      one_hit(0, 3, 17, 96, 111);
      saturation_seen(beats[0] + 1);
      write_expect(REG_STATUS, ST_SATURATED, 4'b1110, OKAY);
      write_expect(REG_STATUS, ~ST_SATURATED, 4'hF, OKAY);
      read_expect(REG_STATUS, ST_SATURATED, ST_STICKY);
      quiet();
      saturation_check("one hit on word A", 1'b1);

      step = "hit right behind the one that reaches 65,535";
      burst_batch(0, 3, 1'b0, 17, 112, 1, 4);
      quiet();
      saturation_check("word B", 1'b1);

      // single rows, at both phases of the AXI4-Lite clock
      step = "one hit on each row of word A";
      for (int row = 96; row < 112; row++) begin
        read_reg(REG_PERF_BEATS, beats[0]);
        cycles(row % 2);
        one_hit(0, 3, 17, row, row);
        saturation_seen(beats[0] + 1);
        saturation_check($sformatf("one hit on row %0d", row), 1'b1);
      end

      // The histogram must not wait on a saturated word either.
      step = "hits back to back on a saturated word";
      clear_perf();
      for (int b = 0; b < 2; b++) burst_batch(0, 3, 1'b0, 17, 96, 21, 6);
      quiet();
      read_reg(REG_PERF_BEATS, beats[0]);
      read_reg(REG_PERF_SPAN, beats[1]);
      if (beats[0] != 2 * 21 * 38 || beats[1] != beats[0])
        fail($sformatf("saturated bursts: %0d beats in %0d span cycles, expected %0d in as many", beats[0], beats[1], 2 * 21 * 38));
      saturation_check("bursts on word A", 1'b1);

      // Hits go on for a few hundred clocks after the clear, so the bit must come back.
      step = "SATURATED cleared while hits go on";
      read_reg(REG_PERF_BEATS, beats[0]);
      for (int b = 0; b < 2; b++) burst_batch(0, 3, 1'b0, 17, 96, 21, 6);
      stream_idle();
      wait_beats(beats[0] + 200);
      write_expect(REG_STATUS, ST_SATURATED, 4'b0001, OKAY, 1'b0);
      cycles(80);
      read_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
      read_reg(REG_PERF_BEATS, beats[1]);
      if (beats[1] > beats[0] + 2 * 21 * 38 - 76)
        fail($sformatf("only %0d beats of the bursts were left after the STATUS read", beats[0] + 2 * 21 * 38 - beats[1]));
      quiet();
      read_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);

      // The set must win over a clear in the same AXI4-Lite cycle. With a saturation event at every edge,
      // STATUS must read the bit as 1 at the edge of the clear, at the next edge and later on.
      step = "SATURATED cleared as every edge sets it";
      read_reg(REG_PERF_BEATS, beats[0]);
      saturating_spans(0, 3, 17, 96, 170);
      stream_idle();
      wait_beats(beats[0] + 40);
      read_reg(REG_PERF_BEATS, beats[1]);
      beats_first = beats[1];
      cycle_first = cycle;
      for (int later = 0; later < 4; later++) begin
        logic [31:0] status;
        clear_beside_read(later, status);
        if (!status[5])
          fail($sformatf("STATUS data taken %0d AXI4-Lite edges after a clear of SATURATED reads %h, with an event at every edge",
                         later, status));
        read_reg(REG_PERF_BEATS, beats[2]);
        if (beats[2] <= beats[1] || beats[2] >= beats[0] + 2 * 170)
          fail($sformatf("saturating spans not under way around the clear: PERF_BEATS at %0d, then %0d of %0d", beats[1] - beats[0],
                         beats[2] - beats[0], 2 * 170));
        beats[1] = beats[2];
      end
      if (3 * (beats[2] - beats_first) < 2 * (cycle - cycle_first) - 6)
        fail($sformatf("saturating spans counted at %0d beats in %0d cycles, below two in three", beats[2] - beats_first, cycle - cycle_first));
      note($sformatf("clears of SATURATED beside saturating spans: %0d beats in %0d cycles", beats[2] - beats_first, cycle - cycle_first));
      quiet();
      read_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);

      step = "AXI4-Lite reset with SATURATED set";
      hazard_batch(0, 3, 1'b0, 170);
      stream_idle();
      read_reg(REG_PERF_BEATS, beats[0]);
      wait_beats(beats[0] + 20);
      fork
        lite_reset(4);
        begin
          wait (!lite_resetn);
          wait (lite_resetn);
          read_expect(REG_STATUS, ST_CORE_READY, ST_STICKY | ST_CORE_READY);
        end
      join
      quiet();
      read_reg(REG_PERF_BEATS, beats[0]);
      if (beats[0] == 0) fail("the batch was counted before the AXI4-Lite reset ended");
      saturation_check("after an AXI4-Lite reset", 1'b0);

      // Hits that commit once the reset has ended must set the bit again.
      step = "AXI4-Lite reset during saturating hits";
      read_reg(REG_PERF_BEATS, beats[0]);
      for (int b = 0; b < 2; b++) burst_batch(0, 3, 1'b0, 17, 96, 21, 6);
      stream_idle();
      wait_beats(beats[0] + 100);
      fork
        lite_reset(4);
        begin
          wait (!lite_resetn);
          wait (lite_resetn);
          read_expect(REG_STATUS, ST_CORE_READY, (ST_STICKY & ~ST_SATURATED) | ST_CORE_READY);
        end
      join
      cycles(20);
      read_reg(REG_PERF_BEATS, beats[1]);
      quiet();
      read_reg(REG_PERF_BEATS, beats[2]);
      if (beats[2] < beats[1] + 76) fail($sformatf("only %0d beats were counted after the AXI4-Lite reset", beats[2] - beats[1]));
      read_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
      check_status("after an AXI4-Lite reset during saturating hits");

      step = "flush of a saturated tile";
      hazard_batch(0, 3, 1'b1, 40);
      quiet();
      saturation_check("flush of a saturated tile", 1'b0);

      step = "decay";
      foreach (decays[i]) begin
        quiet();
        write_reg(REG_DECAY, decays[i]);
        hazard_batch(0, 4, 1'b1, 40);
      end
      quiet();
      write_reg(REG_DECAY, 256);
    endtask

    // FLUSH STREAM
    task test_flush();
      int lows[11] = '{1, 2, 3, 4, 5, 6, 7, 8, 3, 2, 1};
      int places[11] = '{0, 1, 2, 3, 62, 63, 64, 1023, 2045, 2046, 2047};
      longint tiles_before;
      real start_ns;
      real predicted;
      real elapsed;
      int first_batch;
      logic [31:0] beats;
      logic [31:0] span;
      setup(8'b0000_1111);

      step = "flush under random tready";
      set_config(1, 8, 2, 1, 30);
      sink_mode = SINK_BURSTS;
      sink_percent = 75;
      random_batch(1, 1, 1'b1, 200, 1, 32, WAVE_MIXED);
      random_batch(1, 2, 1'b1, 200, 1, 32, WAVE_MIXED);
      quiet();
      sink_mode = SINK_RANDOM;
      sink_percent = 50;
      random_batch(1, 3, 1'b1, 200, 1, 32, WAVE_MIXED);
      quiet();
      // FLUSH_PENDING while a flush stands still
      sink_mode = SINK_SCRIPT;
      script_beat.push_back(40);
      script_length.push_back(200);
      random_batch(1, 3, 1'b1, 60, 1, 32, WAVE_MIXED);
      flush_trigger_beat = 39;
      flush_trigger_hit = 1'b0;
      wait (flush_trigger_hit);
      read_expect(REG_STATUS, ST_FLUSH_PENDING, ST_FLUSH_PENDING);
      quiet();
      foreach (lows[i]) begin
        script_beat.push_back(places[i]);
        script_length.push_back(lows[i]);
      end
      random_batch(1, 4, 1'b1, 200, 1, 32, WAVE_MIXED);
      quiet();
      sink_mode = SINK_READY;

      // DECAY is taken when a flush starts, so a write during a flush reaches only the next one.
      step = "DECAY written during a flush";
      write_reg(REG_DECAY, 200);
      random_batch(1, 5, 1'b1, 120, 1, 32, WAVE_MIXED);
      flush_trigger_beat = 100;
      flush_trigger_hit = 1'b0;
      wait (flush_trigger_hit);
      write_reg(REG_DECAY, 50, 1'b0);
      random_batch(1, 5, 1'b1, 120, 1, 32, WAVE_MIXED);
      quiet();
      write_reg(REG_DECAY, 256);

      step = "full-height spans";
      set_config(2, 2, 4, 2, 20);
      quiet();
      clear_perf();
      record.delete();
      for (int i = 0; i < 1200; i++) record.push_back((i % 4) < 2 ? 0 : 255);
      begin
        beat_t batch_beats[$];
        segment_t segments[$];
        for (int i = 0; i < 6; i++) segments.push_back('{0, 32, 1'b0, 8 + 64 * i});
        build(batch_beats, 2, 7, 1'b1, segments, 2, 1'b1);
        send(batch_beats);
      end
      quiet();
      read_reg(REG_PERF_BEATS, beats);
      read_reg(REG_PERF_SPAN, span);
      note($sformatf("RATE full-height spans: %0d beats in %0d span cycles, %0.4f", beats, span, real'(beats) / real'(span)));
      if (real'(beats) / real'(span) < 0.98) fail($sformatf("full-height spans: %0d beats in %0d span cycles", beats, span));
      rate_check("full-height spans", m.perf_formula, 0.98);
      check_perf("full-height spans");

      step = "channel rotation";
      for (int c = 0; c < 4; c++) set_config(c, 16, 1, c, 255);
      flush_quiet();
      quiet();
      tiles_before = flush_tiles_done;
      first_batch = m.batches_now();
      start_ns = $realtime;
      for (int b = 0; b < 8; b++) random_batch(b % 4, 3, b == 7, 462, 32, 32, WAVE_SINE, 1'b1, 30);
      wait (flush_tiles_done >= tiles_before + 8);
      elapsed = ($realtime - start_ns) / period_ns;
      predicted = 0.0;
      for (int b = first_batch; b < m.batches_now(); b++)
        predicted += m.now().batches[b].bound + FLUSH_CLOCKS + LOAD_CLOCKS * m.now().batches[b].loads;
      note($sformatf("RATE channel rotation: predicted %0.1f clocks with flushes, took %0.1f, ratio %0.4f", predicted, elapsed, predicted / elapsed));
      if (predicted / elapsed < 0.98) fail($sformatf("channel rotation took %0.1f clocks against %0.1f predicted", elapsed, predicted));

      step = "flagged batch then another channel";
      quiet();
      random_batch(1, 5, 1'b1, 60, 1, 32, WAVE_MIXED);
      random_batch(2, 6, 1'b0, 60, 1, 32, WAVE_MIXED);
      quiet();

      step = "flush command mid-batch";
      set_config(0, 16, 4, 2, 60);
      quiet();
      random_batch(0, 8, 1'b0, 400, 32, 32, WAVE_FULL);
      random_batch(0, 8, 1'b0, 300, 32, 32, WAVE_FULL);
      rec_trigger_header = rec_headers + 2;
      rec_trigger_beat = 50;
      rec_trigger_hit = 1'b0;
      wait (rec_trigger_hit);
      write_reg(REG_CONTROL, 32'h1, 1'b0);
      random_batch(0, 8, 1'b0, 300, 32, 32, WAVE_FULL);
      flush_trigger_beat = 300;
      flush_trigger_hit = 1'b0;
      wait (flush_trigger_hit);
      write_reg(REG_CONTROL, 32'h1, 1'b0);
      quiet();

      // Batches drawn behind a running flush wait in the FIFOs, several at once. Every beat that the
      // histogram counts lies in a cycle of PERF_DRAW_CYCLES, however many batches are under way.
      step = "batches under way behind a flush";
      set_config(0, 1, 1, 0, 255);
      quiet();
      clear_perf();
      begin
        int columns[$];
        int lows[$];
        int highs[$];
        logic [31:0] draw;
        columns = {0};
        lows = {0};
        highs = {15};
        column_batch(0, 9, 1'b1, columns, lows, highs);
        for (int b = 0; b < 6; b++) begin
          columns = {b};
          lows = {0};
          highs = {255};
          column_batch(0, 9, b == 5, columns, lows, highs);
        end
        quiet();
        read_reg(REG_PERF_BEATS, beats);
        read_reg(REG_PERF_DRAW, draw);
        if (draw < beats) fail($sformatf("batches under way behind a flush: PERF_DRAW_CYCLES %0d below PERF_BEATS %0d", draw, beats));
        check_perf("batches under way behind a flush");
      end
    endtask

    // CORE RESET
    task test_core_reset();
      logic [31:0] value;
      logic [1:0] resp;
      bit dropped;
      logic [31:0] high_word;
      longint tiles;
      longint starts_before;
      setup(8'b1110_1001);

      step = "core reset at record beat 121";
      set_config(0, 8, 2, 3, 40);
      set_config(2, 4, 4, 0, 255);
      write_reg(REG_COEF_ADDR, 32'd200);
      random_batch(0, 1, 1'b0, 400, 1, 32, WAVE_MIXED);
      random_batch(0, 1, 1'b0, 300, 1, 32, WAVE_MIXED, 1'b0);
      random_batch(2, 7, 1'b1, 100, 1, 32, WAVE_MIXED);
      rec_trigger_header = rec_headers + 2;
      rec_trigger_beat = 121;
      rec_trigger_hit = 1'b0;
      wait (rec_trigger_hit);
      fork
        core_reset(60);
        begin
          cycles(5);
          write_expect(REG_COEF_HI, 32'h1234, 4'hF, SLVERR);
          write_expect(REG_CONTROL, 32'h1, 4'hF, SLVERR);
          read_expect(REG_STATUS, 32'h0, ST_CORE_READY);
          read_expect(REG_PERF_POINTS, 32'h0);
          read_expect(REG_CONFIG, config_of(8, 2, 3, 40));
        end
        // first cycle after the release
        begin
          wait (!rst_n);
          wait (rst_n);
          fork
            read_expect(REG_STATUS, 32'h0, ST_CORE_READY);
            write_expect(REG_COEF_HI, 32'h5678, 4'hF, SLVERR);
          join
          write_expect(REG_CONTROL, 32'h1, 4'hF, SLVERR);
          for (int i = 0; i < 5; i++) read_expect(REG_PERF_POINTS + 12'(4 * i), 32'h0);
          read_expect(REG_COEF_ADDR, 32'd200);
        end
      join
      wait_ready();
      quiet();
      check_status("after core reset");
      // the clear pass takes 512 cycles, with a few for the synchronizer and pipeline
      note($sformatf("first record beat taken %0d cycles after rst_n rose", rec_first_after_release));
      if (rec_first_after_release > 560) fail($sformatf("record beats were refused for %0d cycles after rst_n rose", rec_first_after_release));

      step = "core reset at flush beat 1000";
      sink_mode = SINK_RANDOM;
      sink_percent = 70;
      random_batch(2, 8, 1'b1, 200, 1, 32, WAVE_MIXED);
      flush_trigger_beat = 1000;
      flush_trigger_hit = 1'b0;
      wait (flush_trigger_hit);
      core_reset(6);
      wait_ready();
      quiet();
      check_status("after core reset");
      random_batch(2, 9, 1'b1, 100, 1, 32, WAVE_MIXED);
      quiet();
      sink_mode = SINK_READY;

      step = "set 0 after core reset";
      set_config(1, 2, 4, 3, 255);
      random_batch(1, 9, 1'b0, 80, 1, 32, WAVE_MIXED);
      quiet();
      core_reset(8);
      wait_ready();
      quiet();
      check_status("after core reset");
      set_config(1, 2, 4, 0, 255);
      random_batch(1, 9, 1'b1, 80, 1, 32, WAVE_MIXED);
      quiet();

      step = "core reset with a coefficient write waiting";
      for (int attempt = 0; attempt < 3; attempt++) begin
        longint lasts;
        set_config(3, 2, 2, 5 + (attempt % 2), 255);
        quiet();
        write_reg(REG_COEF_ADDR, 32'd250);
        write_reg(REG_COEF_LO, 32'(rng.word()));
        lasts = rec_lasts;
        random_batch(3, 11, 1'b0, 12, 1, 4, WAVE_MIXED);
        wait_lasts(lasts + 1);
        cycles(2 * attempt);
        wr_accept_edge = -1;
        high_word = 32'(rng.word());
        fork
          begin
            axi_write(REG_COEF_HI, high_word, 4'hF, resp, dropped);
            if (dropped) fail("coefficient write dropped by a core reset");
            // OKAY where the commit came before the reset acted, SLVERR where it was still waiting
            if (resp !== OKAY && resp !== SLVERR) fail($sformatf("coefficient write answered %0d", resp));
            note($sformatf("coefficient write at a core reset answered %s", resp == OKAY ? "OKAY" : "SLVERR"));
          end
          begin
            wait (wr_accept_edge >= 0);
            cycles(1);
            core_reset(6);
          end
        join
        if (resp == OKAY) written(REG_COEF_HI, high_word, 4'hF, 1'b1);
        wait_ready();
        quiet();
        check_status("after core reset");
        // a refused commit leaves COEF_ADDR and word 250 (set 7, phase 13) as they were
        read_expect(REG_COEF_ADDR, resp == OKAY ? 32'd251 : 32'd250);
        set_config(2, 1, 16, 7, 255);
        random_batch(2, 12, 1'b1, 24, 1, 4, WAVE_MIXED);
        quiet();
        load_word(250);
      end

      step = "flush command pending at a core reset";
      set_config(0, 16, 4, 3, 60);
      quiet();
      clear_perf();
      random_batch(0, 2, 1'b0, 460, 32, 32, WAVE_FULL);
      stream_idle();
      do begin
        cycles(8);
        read_reg(REG_PERF_BEATS, value);
      end while (value == 0);
      write_reg(REG_CONTROL, 32'h1, 1'b0);
      read_expect(REG_STATUS, ST_FLUSH_PENDING, ST_FLUSH_PENDING);
      still_drawing(m.batches_now() - 1);
      tiles = flush_tiles_started;
      core_reset(6);
      wait_ready();
      read_expect(REG_STATUS, ST_CORE_READY, ST_CORE_READY | ST_FLUSH_PENDING);
      quiet();
      if (flush_tiles_started != tiles) fail("a flush command pending at a core reset was carried out after it");
      check_status("after core reset");
      random_batch(0, 2, 1'b1, 60, 1, 32, WAVE_MIXED);
      quiet();

      // Groups still in the lanes at a short reset must not reach the histogram after it.
      step = "one-clock core reset during drawing";
      for (int attempt = 0; attempt < 3; attempt++) begin
        logic [31:0] perf[5];
        if (attempt == 0) set_config(0, 8, 2, 3, 40);
        else if (attempt == 1) set_config(0, 16, 4, 0, 255);
        else set_config(0, 2, 1, 5, 30);
        quiet();
        clear_perf();
        random_batch(0, 3, 1'b0, 300, 8, 32, WAVE_MIXED);
        random_batch(0, 3, 1'b1, 100, 1, 32, WAVE_MIXED);
        stream_idle();
        do begin
          cycles(4 + 8 * attempt);
          read_reg(REG_PERF_POINTS, value);
        end while (value == 0);
        still_drawing(m.batches_now() - 2);
        core_pulse();
        wait_ready();
        for (int i = 0; i < 5; i++) read_reg(REG_PERF_POINTS + 12'(4 * i), perf[i]);
        note($sformatf("counters after a one-clock core reset: %0d %0d %0d %0d %0d", perf[0], perf[1], perf[2], perf[3], perf[4]));
        quiet();
        check_status("after a one-clock core reset");
        clear_perf();
        random_batch(0, 4, 1'b1, 120, 1, 32, WAVE_MIXED);
        quiet();
        check_perf("after a one-clock core reset");
      end

      // The flush starts at once from rest, and rst_n falls 0 to 17 clocks after the command is taken.
      // At some spacing the flush starts after rst_n falls and before the reset has acted.
      step = "flush command beside a core reset";
      set_config(1, 4, 2, 3, 255);
      starts_before = flush_starts_at_reset;
      for (int spacing = 0; spacing < 18; spacing++) begin
        random_batch(1, 20 + spacing, 1'b0, 40, 1, 32, WAVE_MIXED);
        quiet();
        wr_accept_edge = -1;
        fork
          write_reg(REG_CONTROL, 32'h1);
          begin
            wait (wr_accept_edge >= 0);
            cycles(spacing);
            core_reset(6);
          end
        join
        wait_ready();
        quiet();
        check_status($sformatf("flush command %0d clocks before a core reset", spacing));
      end
      note($sformatf("flush command beside a core reset: %0d of 18 flushes started while the reset was acting",
                     flush_starts_at_reset - starts_before));
      if (flush_starts_at_reset == starts_before) fail("no flush started between the fall of rst_n and the reset acting");

      // Rows 192 to 207 of column 9 reach the limit, and the reset meets a batch of hits on them.
      step = "core reset with SATURATED set";
      set_config(2, 1, 1, 0, 255);
      quiet();
      column_hits(2, 50, 9, 192, 207, COUNT_LIMIT);
      quiet();
      saturation_check("count at 65,535", 1'b0);
      read_reg(REG_PERF_BEATS, value);
      one_hit(2, 50, 9, 192, 207);
      saturation_seen(value + 1);
      quiet();
      burst_batch(2, 50, 1'b0, 9, 192, 21, 6);
      stream_idle();
      read_reg(REG_PERF_BEATS, value);
      wait_beats(value + 100);
      fork
        core_reset(20);
        begin
          wait (!rst_n);
          wait (rst_n);
          fork
            read_expect(REG_STATUS, ST_SATURATED, ST_SATURATED | ST_CORE_READY);
            burst_batch(2, 50, 1'b0, 9, 192, 2, 6);
          join
        end
      join
      wait_ready();
      quiet();
      if (rec_first_after_release > 560) fail($sformatf("record beats were refused for %0d cycles after rst_n rose", rec_first_after_release));
      saturation_check("after a core reset", 1'b1);
      burst_batch(2, 50, 1'b1, 9, 192, 2, 6);
      quiet();
      saturation_check("hits after the clear pass", 1'b0);
    endtask

    // Rewrites one word with the bench's own taps.
    task load_word(int address);
      logic [47:0] word = coef_word(taps[address / 32], (address % 32) / 2, address % 2);
      write_reg(REG_COEF_ADDR, 32'(address));
      write_reg(REG_COEF_LO, word[31:0]);
      write_reg(REG_COEF_HI, {16'h0, word[47:32]});
    endtask

    // AXI4-LITE RESET
    task test_lite_reset();
      setup(8'b1000_0111);

      step = "settings changed between acceptance and drawing";
      set_config(0, 16, 4, 2, 60);
      quiet();
      clear_perf();
      random_batch(0, 1, 1'b0, 462, 32, 32, WAVE_FULL);
      random_batch(0, 1, 1'b0, 100, 1, 32, WAVE_MIXED);
      stream_idle();
      write_reg(REG_CONFIG, config_of(3, 5, 1, 10), 1'b0);
      still_drawing(m.batches_now() - 2);
      random_batch(0, 1, 1'b1, 100, 1, 32, WAVE_MIXED);
      quiet();

      step = "AXI4-Lite reset between acceptance and drawing";
      set_config(1, 4, 8, 2, 70);
      quiet();
      clear_perf();
      random_batch(1, 2, 1'b0, 500, 32, 32, WAVE_FULL);
      random_batch(1, 2, 1'b1, 100, 1, 32, WAVE_MIXED);
      stream_idle();
      still_drawing(m.batches_now() - 2);
      fork
        lite_reset(5);
        begin
          wait (!lite_resetn);
          wait (lite_resetn);
          fork
            read_expect(REG_STATUS, ST_CORE_READY, ST_STICKY | ST_CORE_READY);
            write_reg(REG_CONFIG + 12'h4, config_of(2, 3, 2, 90), 1'b0);
          join
        end
      join
      read_expect(REG_DECAY, 32'd256);
      read_expect(REG_CONFIG, CONFIG_RESET);
      read_expect(REG_CONFIG + 12'h8, CONFIG_RESET);
      read_expect(REG_COEF_ADDR, 32'h0);
      read_expect(REG_COEF_LO, 32'h0);
      read_expect(REG_COEF_HI, 32'h0);
      quiet();
      clear_perf();
      random_batch(0, 1, 1'b0, 60, 1, 32, WAVE_MIXED);
      random_batch(1, 1, 1'b1, 60, 1, 32, WAVE_MIXED);
      quiet();

      step = "AXI4-Lite reset mid-flush";
      write_reg(REG_DECAY, 100);
      set_config(2, 8, 2, 1, 30);
      random_batch(2, 3, 1'b1, 200, 1, 32, WAVE_MIXED);
      flush_trigger_beat = 500;
      flush_trigger_hit = 1'b0;
      wait (flush_trigger_hit);
      lite_reset(4);
      quiet();
      clear_perf();
      random_batch(2, 3, 1'b1, 60, 1, 32, WAVE_MIXED);
      quiet();

      step = "flush command waiting through an AXI4-Lite reset";
      set_config(2, 16, 4, 2, 50);
      random_batch(2, 4, 1'b0, 462, 32, 32, WAVE_FULL);
      stream_idle();
      cycles(300);
      write_reg(REG_CONTROL, 32'h1, 1'b0);
      cycles(20);
      lite_reset(3);
      quiet();
      clear_perf();

      step = "coefficient write dropped by an AXI4-Lite reset";
      set_config(3, 2, 4, 2, 255);
      write_reg(REG_COEF_ADDR, 32'd240);
      write_reg(REG_COEF_LO, 32'(rng.word()));
      begin
        longint lasts = rec_lasts;
        random_batch(3, 5, 1'b1, 40, 1, 8, WAVE_MIXED);
        wait_lasts(lasts + 1);
      end
      wr_accept_edge = -1;
      fork
        begin
          logic [1:0] resp;
          bit dropped;
          axi_write(REG_COEF_HI, 32'(rng.word()), 4'hF, resp, dropped);
          note($sformatf("coefficient write at an AXI4-Lite reset was %s", dropped ? "dropped" : "answered"));
        end
        begin
          wait (wr_accept_edge >= 0);
          lite_reset(3);
        end
      join
      load_word(240);
      quiet();

      step = "counters after an AXI4-Lite reset";
      random_batch(0, 6, 1'b1, 40, 1, 32, WAVE_MIXED);
      quiet();
      lite_reset(4);
      for (int i = 0; i < 5; i++) read_expect(REG_PERF_POINTS + 12'(4 * i), 32'h0);
      m.clear_perf();
      perf_unsure = 1'b0;

      // During reset a master drives AWVALID and WVALID low and the rest of the bus is free. The reset falls
      // while awready and wready are high for a DECAY write, and the bus then holds a CONTROL.FLUSH: with no
      // handshake no write takes effect, so the tile, which holds data, is not flushed.
      step = "AXI4-Lite reset at a write's accepting edge, VALIDs low";
      set_config(0, 8, 1, 0, 255);
      random_batch(0, 7, 1'b0, 40, 1, 8, WAVE_MIXED);
      quiet();
      begin
        longint started = flush_tiles_started;
        logic [1:0] resp;
        bit dropped;
        fork
          axi_write(REG_DECAY, 32'd128, 4'hF, resp, dropped);
        join_none
        wait (awvalid && wvalid && awready && wready);
        lite_resetn = 1'b0;
        lite_event_window = 1'b1;
        lite_assert_edge = lite_edges;
        drop_transactions();
        awaddr = REG_CONTROL;
        wdata = 32'h1;
        wstrb = 4'h1;
        m.lite_reset();
        perf_unsure = 1'b1;
        coef_addr = '0;
        coef_lo = '0;
        coef_hi = '0;
        decay_reg = 9'd256;
        wait (lite_edges >= lite_assert_edge + 4);
        lite_release_request = 1'b1;
        wait (lite_resetn);
        cycles(3000);
        if (flush_tiles_started != started) fail("a flush followed an AXI4-Lite reset that met a write with its VALIDs low");
      end
      m.clear_perf();
      random_batch(0, 7, 1'b1, 40, 1, 8, WAVE_MIXED);
      quiet();
      perf_unsure = 1'b0;
    endtask

    // MALFORMED BATCHES
    // At S = 8 a segment of COUNT columns takes COUNT + 2 words with its header.
    task malformed(string name, beat_t beats[$], logic [31:0] expected);
      step = name;
      send(beats);
      quiet();
      if ((m.events & ~m.unsure & ST_STICKY) !== expected)
        fail($sformatf("model: %s gives STATUS %h, expected %h", name, m.events & ~m.unsure, expected));
      check_status(name);
    endtask

    function void counted_batch(ref beat_t beats[$], input int segment_field, input int counts[$], input int starts[$]);
      int origin = 4;
      beats.delete();
      fresh_record(WAVE_MIXED, 20000);
      start_batch(beats, 0, 50, segment_field, 1'b0, 1'b1, rng);
      foreach (counts[i]) begin
        segment_t segment;
        segment.start = starts[i];
        segment.count = counts[i];
        segment.record_start = rng.chance(30);
        segment.origin = origin;
        origin += counts[i] * 8 + 8;
        add_segment(beats, record, segment, 8, 1'b1, rng);
      end
      end_batch(beats);
    endfunction

    function void fill(ref int counts[$], ref int starts[$], input int number, input int count);
      for (int i = 0; i < number; i++) begin
        counts.push_back(count);
        starts.push_back(32 - count);
      end
    endfunction

    // Words of no segment between the last one and tlast.
    function void trail(ref beat_t beats[$], input int extra);
      beats[beats.size() - 1].last = 1'b0;
      for (int i = 0; i < extra; i++) beats.push_back('{rng.word(), rng.chance(20), 1'b0, 1'b0});
      end_batch(beats);
    endfunction

    task test_malformed();
      beat_t beats[$];
      int counts[$];
      int starts[$];
      setup(8'b0000_0010);
      set_config(0, 8, 2, 1, 30);
      ready_percent = 60;

      fill(counts, starts, 16, 30);
      counted_batch(beats, 16, counts, starts);
      malformed("512 stored words", beats, 0);

      counts.delete(); starts.delete();
      counted_batch(beats, 3, counts, starts);
      malformed("tlast on the header", beats, ST_SHORT);

      counts.delete(); starts.delete();
      fill(counts, starts, 2, 10);
      counted_batch(beats, 2, counts, starts);
      beats = beats[0:beats.size() - 10];
      end_batch(beats);
      malformed("tlast inside a segment", beats, ST_SHORT);

      counts.delete(); starts.delete();
      fill(counts, starts, 2, 10);
      counted_batch(beats, 3, counts, starts);
      beats = beats[0:beats.size() - 12];
      end_batch(beats);
      malformed("tlast on a segment header", beats, ST_SHORT);

      counts.delete(); starts.delete();
      fill(counts, starts, 2, 7);
      counted_batch(beats, 3, counts, starts);
      malformed("fewer segments than SEGMENTS", beats, ST_SHORT);

      counts = {3, 40};
      starts = {0, 0};
      counted_batch(beats, 2, counts, starts);
      beats = beats[0:beats.size() - 20];
      end_batch(beats);
      malformed("tlast inside a COUNT 40 segment", beats, ST_SHORT | ST_ILLEGAL);

      counts = {3, 0};
      starts = {0, 6};
      counted_batch(beats, 2, counts, starts);
      beats = beats[0:beats.size() - 2];
      end_batch(beats);
      malformed("tlast on a COUNT 0 header", beats, ST_SHORT | ST_ILLEGAL);

      counts.delete(); starts.delete();
      fill(counts, starts, 2, 7);
      counted_batch(beats, 1, counts, starts);
      malformed("more segments than SEGMENTS", beats, ST_LONG);

      counts.delete(); starts.delete();
      fill(counts, starts, 1, 5);
      counted_batch(beats, 0, counts, starts);
      malformed("no segment and extra beats", beats, ST_LONG);

      counts.delete(); starts.delete();
      counted_batch(beats, 0, counts, starts);
      malformed("header alone", beats, 0);

      counts = {4, 32, 6};
      starts = {0, 31, 10};
      counted_batch(beats, 3, counts, starts);
      malformed("START 31 with COUNT 32", beats, ST_ILLEGAL);

      counts = {0, 40, 13, 5, 32};
      starts = {3, 0, 20, 27, 0};
      counted_batch(beats, 5, counts, starts);
      malformed("COUNT 0, COUNT 40 and START 20 COUNT 13", beats, ST_ILLEGAL);

      counts = {3};
      starts = {1};
      counted_batch(beats, 1, counts, starts);
      begin
        beat_t junk[$];
        for (int i = 0; i < 4; i++) junk.push_back('{rng.word(), 1'b0, i == 2, 1'b0});
        beats = {junk, beats};
      end
      malformed("beats without tuser between batches", beats, ST_FRAMING);

      // L5: the same event at both core-cycle parities, and a flush command after each
      for (int k = 0; k < 8; k++) begin
        longint tiles_before;
        counts = {2, 3};
        starts = {0, 5};
        counted_batch(beats, 3, counts, starts);
        cycles(k);
        malformed($sformatf("event at offset %0d", k), beats, ST_SHORT);
        tiles_before = flush_tiles_done;
        flush_quiet();
        quiet();
        if (flush_tiles_done != tiles_before + 1) fail($sformatf("a flush command gave %0d tiles", flush_tiles_done - tiles_before));
        check_status($sformatf("flush command at offset %0d", k));
        if (k == 3) begin
          core_reset(4, 1 - setup_parity);
          wait_ready();
          quiet();
          check_status("after core reset");
        end
      end

      // OVERFLOW BESIDE SHORT AND LONG
      counts.delete(); starts.delete();
      fill(counts, starts, 16, 30);
      counted_batch(beats, 16, counts, starts);
      trail(beats, 1);
      malformed("segments end on the 512th word, one word after", beats, ST_OVERFLOW | ST_LONG);

      // The COUNT 0 header after the tenth segment is an extra word, not a segment.
      counts.delete(); starts.delete();
      fill(counts, starts, 10, 30);
      counts.push_back(0);
      starts.push_back(3);
      fill(counts, starts, 8, 30);
      counted_batch(beats, 10, counts, starts);
      malformed("segments end at word 320 of 578", beats, ST_OVERFLOW | ST_LONG);

      counts.delete(); starts.delete();
      fill(counts, starts, 15, 30);
      fill(counts, starts, 1, 31);
      counted_batch(beats, 16, counts, starts);
      malformed("513 stored words", beats, ST_OVERFLOW | ST_SHORT);

      counts.delete(); starts.delete();
      fill(counts, starts, 18, 30);
      fill(counts, starts, 1, 22);
      counted_batch(beats, 19, counts, starts);
      malformed("600 words", beats, ST_OVERFLOW | ST_SHORT);

      counts = {0};
      starts = {4};
      fill(counts, starts, 16, 30);
      counted_batch(beats, 17, counts, starts);
      malformed("COUNT 0 inside an overflowing batch", beats, ST_OVERFLOW | ST_SHORT | ST_ILLEGAL);

      counts.delete(); starts.delete();
      fill(counts, starts, 16, 30);
      counts.push_back(5);
      starts.push_back(9);
      counted_batch(beats, 17, counts, starts);
      malformed("segment header on the 513th word", beats, ST_OVERFLOW | ST_SHORT);

      counts.delete(); starts.delete();
      fill(counts, starts, 18, 30);
      fill(counts, starts, 1, 22);
      counted_batch(beats, 19, counts, starts);
      beats = beats[0:560];
      end_batch(beats);
      malformed("tlast on word 560 inside a segment", beats, ST_OVERFLOW | ST_SHORT);

      counts.delete(); starts.delete();
      fill(counts, starts, 15, 30);
      counts.push_back(40);
      starts.push_back(0);
      counted_batch(beats, 16, counts, starts);
      malformed("COUNT 40 header on word 481, cut by the limit", beats, ST_OVERFLOW | ST_SHORT | ST_ILLEGAL);

      // LONG is left open here, since the segments end past the 512th word.
      counts.delete(); starts.delete();
      fill(counts, starts, 18, 30);
      fill(counts, starts, 1, 22);
      counted_batch(beats, 19, counts, starts);
      trail(beats, 5);
      malformed("segments end on word 600 of 605", beats, ST_OVERFLOW | ST_SHORT);

      // A header that comes while one batch is drawn and a second waits finds both buffers taken. It is
      // taken once a buffer is free, and its SHORT reaches STATUS within a few cycles of its acceptance.
      step = "header behind two held batches";
      begin
        beat_t waiting[$];
        longint headers_before;
        logic [31:0] status;
        counts.delete(); starts.delete();
        fill(counts, starts, 16, 30);
        counted_batch(beats, 16, counts, starts);
        counts = {2, 3};
        starts = {0, 5};
        counted_batch(waiting, 2, counts, starts);
        beats = {beats, waiting};
        counts.delete(); starts.delete();
        counted_batch(waiting, 3, counts, starts);
        beats = {beats, waiting};
        headers_before = rec_headers;
        send(beats);
        wait (rec_headers == headers_before + 3);
        cycles(16);
        read_reg(REG_STATUS, status);
        if ((status & ST_SHORT) == 0) fail("a header-only batch taken behind two held batches shows no SHORT 16 cycles after its header was taken");
        quiet();
        check_status("header behind two held batches");
      end
    endtask

    // COEFFICIENTS AND REGISTERS
    task test_coef();
      logic [31:0] value;
      longint base;
      logic [11:0] bad[9] = '{12'h02C, 12'h044, 12'h048, 12'h0FC, 12'h800, 12'hFFC, 12'h011, 12'h026, 12'h003};
      longint latency[40];
      int rewritten_sets[2] = '{4, 1};
      longint shortest;
      int waited;
      setup(8'hFF);

      step = "register access";
      write_expect(REG_DECAY, 32'hFFFF_FE12, 4'b1111, OKAY);
      read_expect(REG_DECAY, 32'h0000_0012);
      write_expect(REG_DECAY, 32'hFFFF_0134, 4'b0010, OKAY);
      read_expect(REG_DECAY, 32'h0000_0112);
      write_reg(REG_DECAY, 256);
      write_expect(REG_CONFIG + 12'h4, 32'hFFFF_FFFF, 4'b0101, OKAY);
      read_expect(REG_CONFIG + 12'h4, 32'hFF07_003F);
      write_reg(REG_CONFIG + 12'h4, CONFIG_RESET);
      write_reg(REG_COEF_LO, 32'hDEAD_BEEF);
      read_expect(REG_COEF_LO, 32'hDEAD_BEEF);
      foreach (bad[i]) begin
        read_error(bad[i]);
        write_expect(bad[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      end
      write_expect(12'h00D, 32'hFFFF_FFFF, 4'hF, SLVERR);
      read_expect(REG_DECAY, 32'd256);
      write_expect(REG_ID, 32'h0, 4'hF, OKAY);
      read_expect(REG_ID, {ID_UPPER[31:8], 8'(lanes)});
      write_expect(REG_CONTROL, 32'hFFFF_FFFE, 4'hF, OKAY);
      read_expect(REG_CONTROL, 32'h0);

      // writes without a strobe
      write_reg(REG_COEF_ADDR, 32'd17);
      write_expect(REG_COEF_HI, 32'hFFFF, 4'b0000, OKAY);
      read_expect(REG_COEF_ADDR, 32'd17);
      write_expect(REG_COEF_ADDR, 32'd99, 4'b0000, OKAY);
      write_expect(REG_COEF_LO, 32'h1234_5678, 4'b0000, OKAY);
      write_expect(REG_DECAY, 32'd5, 4'b0000, OKAY);
      write_expect(REG_CONFIG + 12'h8, 32'h0102_0304, 4'b0000, OKAY);
      read_expect(REG_COEF_ADDR, 32'd17);
      read_expect(REG_COEF_LO, 32'hDEAD_BEEF);
      read_expect(REG_DECAY, 32'd256);
      read_expect(REG_CONFIG + 12'h8, CONFIG_RESET);
      write_reg(REG_COEF_ADDR, 32'd254);
      load_word(254);
      load_word(255);
      read_expect(REG_COEF_ADDR, 32'd0);
      write_reg(REG_COEF_ADDR, 32'd255);
      write_reg(REG_COEF_LO, 32'h0);
      write_reg(REG_COEF_HI, 32'h0);
      read_expect(REG_COEF_ADDR, 32'd0);
      load_word(255);

      write_reg(REG_COEF_ADDR, 32'hFFFF_FF05);
      read_expect(REG_COEF_ADDR, 32'h05);
      write_reg(REG_COEF_ADDR, 32'd255);
      write_reg(REG_COEF_LO, 32'h9876_5432);
      write_reg(REG_COEF_HI, 32'hABCD_1234);
      read_expect(REG_COEF_HI, 32'h1234);
      read_expect(REG_COEF_LO, 32'h9876_5432);
      read_expect(REG_COEF_ADDR, 32'h0);
      load_word(255);

      // A commit with one strobe keeps the other byte of COEF_DATA_HI; set 2 phase 1 is then drawn at L = 4.
      write_reg(REG_COEF_ADDR, 32'(2 * 32 + 2));
      write_reg(REG_COEF_LO, 32'(rng.word()));
      write_expect(REG_COEF_HI, 32'(rng.word()), 4'b0010, OKAY);
      write_expect(REG_COEF_HI, 32'(rng.word()), 4'b0001, OKAY);
      read_expect(REG_COEF_ADDR, 32'(2 * 32 + 4));
      set_config(3, 3, 4, 2, 255);
      random_batch(3, 9, 1'b1, 60, 1, 32, WAVE_MIXED);
      quiet();

      // The flushed tile leaves FLUSH_DONE set and the counters standing.
      step = "writes that change nothing";
      begin
        logic [31:0] perf[5];
        longint tiles = flush_tiles_started;
        for (int i = 0; i < 5; i++) read_reg(REG_PERF_POINTS + 12'(4 * i), perf[i]);
        for (int i = 0; i < 5; i++) write_expect(REG_PERF_POINTS + 12'(4 * i), 32'hFFFF_FFFF, 4'hF, OKAY);
        for (int i = 0; i < 5; i++) read_expect(REG_PERF_POINTS + 12'(4 * i), perf[i]);
        write_expect(REG_STATUS, 32'hFFFF_FEC0, 4'hF, OKAY);
        write_expect(REG_STATUS, ST_STICKY, 4'b0000, OKAY);
        read_expect(REG_STATUS, ST_FLUSH_DONE | ST_CORE_READY);
        write_expect(REG_CONTROL, 32'h3, 4'b0000, OKAY);
        quiet();
        if (flush_tiles_started != tiles) fail("a CONTROL write without strobes started a flush");
        for (int i = 0; i < 5; i++) read_expect(REG_PERF_POINTS + 12'(4 * i), perf[i]);
        check_status("writes that change nothing");
      end

      // Set n is rewritten while it is the active set, with the set of n + 2 loaded since its own
      // last write, and the next batch of set n must load the new taps.
      step = "rewrite of the active set";
      foreach (rewritten_sets[i]) begin
        int coef_set = rewritten_sets[i];
        int one[16][8];
        set_config(1, 3, 2, coef_set + 2, 255);
        random_batch(1, 15, 1'b0, 30, 1, 32, WAVE_MIXED);
        set_config(1, 3, 2, coef_set, 255);
        random_batch(1, 15, 1'b0, 30, 1, 32, WAVE_MIXED);
        quiet();
        one = taps[coef_set];
        foreach (one[f, k]) one[f][k] = one[f][k] / 2;
        taps[coef_set] = one;
        load_set(coef_set);
        random_batch(1, 15, 1'b1, 30, 1, 32, WAVE_MIXED);
        quiet();
      end

      step = "coefficient writes during drawing";
      set_config(0, 2, 16, 4, 255);
      quiet();
      read_reg(REG_PERF_POINTS, value);
      base = value;
      random_batch(0, 1, 1'b0, 200, 32, 32, WAVE_MIXED);
      do begin
        cycles(8);
        read_reg(REG_PERF_POINTS, value);
      end while (value == base);
      begin
        int one[16][8];
        random_set(one, rng);
        taps[4] = one;
      end
      write_reg(REG_COEF_ADDR, 32'(4 * 32), 1'b0);
      for (int phase = 0; phase < 16; phase++)
        for (int half = 0; half < 2; half++) begin
          logic [47:0] word = coef_word(taps[4], phase, half);
          longint answer;
          write_reg(REG_COEF_LO, word[31:0], 1'b0);
          write_reg(REG_COEF_HI, {16'h0, word[47:32]}, 1'b0);
          answer = 2 * (wr_answer_edge - wr_accept_edge);
          if (answer > LOAD_CLOCKS + 16) fail($sformatf("coefficient write answered after %0d clocks", answer));
        end
      read_reg(REG_PERF_POINTS, value);
      note($sformatf("set 4 rewritten while %0d points of the batch were drawn", value - base));
      random_batch(0, 1, 1'b1, 100, 1, 32, WAVE_MIXED);
      quiet();

      // The write may land before the load of the batch ahead of it or wait for the load to end. The batch
      // reads phase 0 only and the word is in a later phase, so either order draws the same, and the
      // batch behind must see the word.
      step = "coefficient write at each load cycle";
      waited = 0;
      for (int offset = 0; offset < 40; offset++) begin
        int coef_set = 6 + (offset % 2);
        int address = coef_set * 32 + rng.range(2, 31);
        longint lasts;
        quiet();
        set_config(0, 1, 1, coef_set, 255);
        write_reg(REG_COEF_ADDR, 32'(address));
        write_reg(REG_COEF_LO, 32'(rng.word()));
        lasts = rec_lasts;
        random_batch(0, 60, 1'b0, 3, 2, 2, WAVE_MIXED);
        wait_lasts(lasts + 1);
        cycles(offset);
        wr_accept_edge = -1;
        fork
          write_reg(REG_COEF_HI, 32'(rng.word()), 1'b0);
          begin
            wait (wr_accept_edge >= 0);
            read_reg(REG_STATUS, value);
          end
        join
        latency[offset] = 2 * (wr_answer_edge - wr_accept_edge);
        if (latency[offset] >= 20 && !value[17])
          fail($sformatf("STATUS.COEF_BUSY read 0 while a coefficient write waited %0d clocks", latency[offset]));
        set_config(0, 1, 16, coef_set, 255);
        random_batch(0, 60, offset == 39, 6, 4, 4, WAVE_MIXED);
      end
      shortest = latency[0];
      foreach (latency[i]) if (latency[i] < shortest) shortest = latency[i];
      foreach (latency[i]) if (latency[i] > shortest) waited++;
      note($sformatf("coefficient writes 0 to 39 clocks after a batch: %0d of 40 waited for its load, answered after %0d to %0d clocks",
                     waited, shortest, latency.max()[0]));
      quiet();

      // A read beside a write of the same register may give the old or the new value.
      step = "read beside a write";
      fork
        write_reg(REG_DECAY, 32'd77);
        read_reg(REG_DECAY, value);
      join
      if (value != 32'd256 && value != 32'd77) fail($sformatf("DECAY read beside its write gave %0d", value));
      write_reg(REG_DECAY, 32'd256);
    endtask

    // RANDOM TRAFFIC
    task test_random();
      int channel = 0;
      int tile = 0;
      int batches = 0;
      int resets = 0;
      int open_resets = 0;
      bit with_resets = $test$plusargs("resets");
      setup(8'hFF);
      step = "random traffic";
      for (int c = 0; c < 4; c++) set_config(c, rng.range(1, 16), rng.range(1, 16), rng.below(8), rng.chance(30) ? 255 : rng.below(120));
      while (cycle < 100000) begin
        int action = rng.below(100);
        rec_gap_percent = rng.chance(50) ? 0 : rng.range(5, 50);
        ready_percent = rng.chance(50) ? 100 : rng.range(30, 90);
        if (action < 55) begin
          beat_t beats[$];
          segment_t segments[$];
          settings_t settings = settings_of(m.config_reg[channel]);
          int origin = 4;
          int words = rng.chance(10) ? rng.range(400, 560) : rng.range(2, 200);
          fresh_record(WAVE_MIXED, 64);
          void'(random_segments(segments, settings.samples, words, 1, 32, WAVE_MIXED, 30, origin));
          build(beats, channel, tile, rng.chance(15), segments, settings.samples, 1'b1);
          if (rng.chance(8)) begin
            int cut = rng.range(1, beats.size());
            beats = beats[0:cut - 1];
            end_batch(beats);
          end else if (rng.chance(8)) begin
            int extra = rng.range(1, 5);
            beats[beats.size() - 1].last = 1'b0;
            for (int i = 0; i < extra; i++) beats.push_back('{rng.word(), rng.chance(20), 1'b0, 1'b0});
            end_batch(beats);
          end else if (rng.chance(5) && beats.size() > 1) begin
            beats[1].data[13:8] = 6'(rng.below(64));
          end
          if (rng.chance(5)) beats.push_front('{rng.word(), 1'b0, rng.chance(30), 1'b0});
          send(beats);
          batches++;
        end else if (action < 67) begin
          channel = rng.below(4);
          tile = rng.below(256);
        end else if (action < 74) begin
          stream_idle();
          set_config(rng.below(4), rng.range(1, 64), rng.range(1, 16), rng.below(8), rng.chance(30) ? 255 : rng.below(120));
        end else if (action < 79) begin
          write_reg(REG_CONTROL, 32'h1, 1'b0);
        end else if (action < 84) begin
          sink_mode = rng.below(3);
          sink_percent = rng.range(30, 95);
        end else if (action < 88) begin
          quiet();
          check_status("random");
          check_perf("random");
          clear_perf();
        end else if (action < 91) begin
          // DECAY stays at its reset value where an AXI4-Lite reset may fall beside a flush
          quiet();
          if (!with_resets) write_reg(REG_DECAY, rng.chance(50) ? rng.range(0, 300) : 256);
        end else if (action < 93) begin
          int coef_set = rng.below(8);
          int one[16][8];
          quiet();
          if (rng.chance(50)) lanczos_set(one, rng.range(1, 16), rng);
          else random_set(one, rng);
          taps[coef_set] = one;
          load_set(coef_set);
        end else if (action < 100 && with_resets && rng.chance(50)) begin
          // A flush command still pending at the reset is dropped, and one that has started is cut
          // without FLUSH_DONE. Error bits of batches not yet drawn may be lost.
          // an open command gets a few clocks to reach the core first
          if (floating_open) begin
            cycles(8);
            open_resets++;
          end
          core_reset(rng.range(1, 40));
          floating_open = 1'b0;
          m.unsure |= ST_STICKY & ~ST_FLUSH_DONE;
          wait_ready();
          resets++;
        end else if (action < 100 && with_resets) begin
          // Any beat may be taken as a header after a core reset or a framing error, so the stream
          // stops while the settings are reset.
          rec_hold = 1'b1;
          wait (!rec_tvalid);
          lite_reset(rng.range(4, 10));
          cycles(8);
          rec_hold = 1'b0;
          resets++;
        end else begin
          cycles(rng.range(1, 300));
        end
        wait (rec_queue.size() < 1500);
      end
      note($sformatf("random traffic: %0d batches, %0d resets, %0d of them with a flush command open", batches, resets, open_resets));
      sink_mode = SINK_READY;
    endtask
