diff -Naur a/tb/wfr_model.sv b/tb/wfr_model.sv
--- a/tb/wfr_model.sv	2026-12-20 23:54:22.495116734 +0000
+++ b/tb/wfr_model.sv	2026-12-20 23:54:27.378157935 +0000
@@ -15,8 +15,9 @@
   localparam logic [31:0] ST_LONG = 32'h0000_0004;
   localparam logic [31:0] ST_ILLEGAL = 32'h0000_0008;
   localparam logic [31:0] ST_FRAMING = 32'h0000_0010;
+  localparam logic [31:0] ST_SATURATED = 32'h0000_0020;
   localparam logic [31:0] ST_FLUSH_DONE = 32'h0000_0100;
-  localparam logic [31:0] ST_STICKY = 32'h0000_011F;
+  localparam logic [31:0] ST_STICKY = 32'h0000_013F;
   localparam logic [31:0] ST_CORE_READY = 32'h0001_0000;
   localparam logic [31:0] ST_COEF_BUSY = 32'h0002_0000;
   localparam logic [31:0] ST_FLUSH_PENDING = 32'h0004_0000;
@@ -110,6 +111,8 @@
 
     logic [31:0] status;
     logic [31:0] unsure;       // bits that the specification leaves open for this batch
+    bit saturates;             // a hit finds its count at the limit wherever the flush commands fell
+    bit may_saturate;          // one may, where a flush command was given outside a quiet point
     span_t spans[$];
     int drawn;
     longint points;
@@ -276,6 +279,22 @@
       tile = b.tile;
     endfunction
 
+    // Counts a batch as the histogram does, and returns 1 where a hit finds its count at the limit.
+    function bit count(batch b);
+      bit saturated = 1'b0;
+      if (holds && (channel != b.channel || tile != b.tile)) clear();
+      foreach (b.spans[i])
+        for (int r = b.spans[i].low; r <= b.spans[i].high; r++) begin
+          if (counts[b.spans[i].column][r] >= COUNT_LIMIT) saturated = 1'b1;
+          else counts[b.spans[i].column][r]++;
+        end
+      if (b.spans.size() > 0) holds = 1'b1;
+      channel = b.channel;
+      tile = b.tile;
+      if (b.flush) clear();
+      return saturated;
+    endfunction
+
     function logic [63:0] beat(int index);
       logic [63:0] word;
       int column = index / 64;
@@ -529,6 +548,13 @@
     epoch epochs[$];
     bit reset_acting;           // a core reset may not have acted yet
 
+    // The histogram as batches close. The first state counts from the last flush that must have
+    // fallen, the second from the last one that may have, so a saturating hit is sure where both
+    // agree.
+    tile_state counted_most;
+    tile_state counted_least;
+    bit saturated_known;        // SATURATED came from a batch that a quiet point saw counted
+
     // counters since the last clear
     longint perf_points;
     longint perf_beats;
@@ -554,6 +580,9 @@
       first = new(0, decay);
       epochs.push_back(first);
       reset_acting = 1'b0;
+      counted_most = new;
+      counted_least = new;
+      saturated_known = 1'b0;
       clear_perf();
     endfunction
 
@@ -597,6 +626,10 @@
       epoch e = now();
       current.number = e.batches.size();
       current.decode(lanes);
+      current.may_saturate = counted_most.count(current);
+      current.saturates = counted_least.count(current);
+      if (current.saturates) current.status |= ST_SATURATED;
+      else if (current.may_saturate) current.unsure |= ST_SATURATED;
       events |= current.status;
       unsure |= current.unsure;
       perf_points += current.points;
@@ -650,10 +683,33 @@
         if (low < e.quiet_boundary) low = e.quiet_boundary;
         e.floating.push_back('{low, high, time_ns});
       end
+      if (taken_in == epochs.size() - 1) begin
+        if (quiet) counted_most.clear();
+        counted_least.clear();
+      end
     endfunction
 
     function void mark_quiet();
       now().quiet_boundary = batches_now();
+      if (events & ~unsure & ST_SATURATED) saturated_known = 1'b1;
+    endfunction
+
+    // A batch that may not be counted yet may still set SATURATED.
+    function bit saturation_ahead();
+      epoch e = now();
+      for (int k = e.quiet_boundary; k < e.batches.size(); k++)
+        if (e.batches[k].may_saturate) return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // Sticky bits written with 1.
+    function void status_cleared(logic [31:0] cleared);
+      events &= ~cleared;
+      unsure &= ~cleared;
+      if (cleared & ST_SATURATED) begin
+        saturated_known = 1'b0;
+        if (saturation_ahead()) unsure |= ST_SATURATED;
+      end
     endfunction
 
     // DECAY in force for flushes that start from here on.
@@ -668,8 +724,12 @@
       written[address / 32] = 1'b1;
     endfunction
 
+    // SATURATED keeps its value, but the batches that meet the reset may or may not set it.
     function void core_reset();
       epoch next;
+      if (!saturated_known && saturation_ahead()) unsure |= ST_SATURATED;
+      counted_most = new;
+      counted_least = new;
       now().cut = 1'b1;
       next = new(epochs.size(), decay);
       epochs.push_back(next);
@@ -684,6 +744,8 @@
       set_decay(256, $realtime);
       events = '0;
       unsure = '0;
+      saturated_known = 1'b0;
+      if (saturation_ahead()) unsure |= ST_SATURATED;
     endfunction
 
     // A flushed beat; a first-beat flag opens a tile in the current epoch. Until a core reset has acted
diff -Naur a/tb/wfr_tb.sv b/tb/wfr_tb.sv
--- a/tb/wfr_tb.sv	2026-12-20 23:54:22.495233829 +0000
+++ b/tb/wfr_tb.sv	2026-12-20 23:54:27.378267012 +0000
@@ -560,11 +560,7 @@
           end
           if (strobes[0] && data[1]) m.clear_perf();
         end
-        REG_STATUS: begin
-          logic [31:0] cleared = merge(32'h0, data, strobes) & ST_STICKY;
-          m.events &= ~cleared;
-          m.unsure &= ~cleared;
-        end
+        REG_STATUS: m.status_cleared(merge(32'h0, data, strobes) & ST_STICKY);
         REG_DECAY: begin
           logic [31:0] value = merge({23'h0, decay_reg}, data, strobes);
           decay_reg = value[8:0];
@@ -869,7 +865,7 @@
       if (lanes != 4 && lanes != 8) fail($sformatf("ID gives %0d lanes", lanes));
       m.lanes = lanes;
       wait_ready();
-      read_expect(REG_STATUS, ST_CORE_READY, 32'h0007_011F | ST_CORE_READY);
+      read_expect(REG_STATUS, ST_CORE_READY, 32'h0007_0000 | ST_STICKY | ST_CORE_READY);
       read_expect(REG_DECAY, 32'd256);
       for (int c = 0; c < 4; c++) read_expect(REG_CONFIG + 12'(4 * c), CONFIG_RESET);
       read_expect(REG_COEF_ADDR, 32'h0);
@@ -981,9 +977,9 @@
     case (test_name)
       "workload": watchdog = 80000;
       "sweep": watchdog = 200000;
-      "hazard": watchdog = 500000;
+      "hazard": watchdog = 600000;
       "flush": watchdog = 160000;
-      "core_reset": watchdog = 140000;
+      "core_reset": watchdog = 700000;
       "lite_reset": watchdog = 120000;
       "malformed": watchdog = 160000;
       "coef": watchdog = 100000;
diff -Naur a/tb/wfr_tests.svh b/tb/wfr_tests.svh
--- a/tb/wfr_tests.svh	2026-12-20 23:54:22.497737971 +0000
+++ b/tb/wfr_tests.svh	2026-12-20 23:54:27.378380755 +0000
@@ -48,10 +48,131 @@
       column_batch(channel, tile, flush, columns, lows, highs);
     endtask
 
+    // One span a segment on rows low to high of a column, in batches of 170 segments, every 64th of
+    // them on the next column.
+    task column_hits(int channel, int tile, int column, int low, int high, int hits);
+      int columns[$];
+      int lows[$];
+      int highs[$];
+      int placed = 0;
+      while (placed < hits) begin
+        if (columns.size() % 64 == 0) columns.push_back(column + 1);
+        else begin
+          columns.push_back(column);
+          placed++;
+        end
+        lows.push_back(low);
+        highs.push_back(high);
+        if (columns.size() == 170 || placed == hits) begin
+          column_batch(channel, tile, 1'b0, columns, lows, highs);
+          columns.delete();
+          lows.delete();
+          highs.delete();
+          wait (rec_queue.size() < 1200);
+        end
+      end
+    endtask
+
+    // Two full-height spans on column 6 back the histogram up, so that the one-beat spans queued
+    // behind them reach the word at row low back to back.
+    task burst_batch(int channel, int tile, bit flush, int column, int low, int groups, int hits);
+      int columns[$];
+      int lows[$];
+      int highs[$];
+      repeat (groups)
+        for (int i = 0; i < 2 + hits; i++) begin
+          columns.push_back(i < 2 ? 6 : column);
+          lows.push_back(i < 2 ? 0 : low);
+          highs.push_back(i < 2 ? 255 : low + 15);
+        end
+      column_batch(channel, tile, flush, columns, lows, highs);
+    endtask
+
+    task one_hit(int channel, int tile, int column, int low, int high);
+      int columns[$];
+      int lows[$];
+      int highs[$];
+      columns.push_back(column);
+      lows.push_back(low);
+      highs.push_back(high);
+      column_batch(channel, tile, 1'b0, columns, lows, highs);
+    endtask
+
     task wait_lasts(longint target);
       wait (rec_lasts >= target);
     endtask
 
+    task wait_beats(logic [31:0] target);
+      logic [31:0] beats;
+      for (int i = 0; i < 2000; i++) begin
+        read_reg(REG_PERF_BEATS, beats);
+        if (beats >= target) return;
+      end
+      fail($sformatf("PERF_BEATS stayed at %0d, below %0d", beats, target));
+    endtask
+
+    // SATURATION
+    // The model's SATURATED against what the step meant, then STATUS against the model.
+    task saturation_check(string name, bit expected);
+      if ((m.unsure & ST_SATURATED) || ((m.events & ST_SATURATED) != 0) != expected)
+        fail($sformatf("model: %s gives SATURATED %0d (open %0d), expected %0d", name, (m.events & ST_SATURATED) != 0,
+                       (m.unsure & ST_SATURATED) != 0, expected));
+      check_status(name);
+    endtask
+
+    // A STATUS read that starts 16 cycles after PERF_BEATS shows the saturating beat must see the bit.
+    task saturation_seen(logic [31:0] beats);
+      wait_beats(beats);
+      cycles(16);
+      read_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
+    endtask
+
+    // Spans over words A and B, one every three core cycles, so that the histogram counts two saturating
+    // beats in every three cycles and each AXI4-Lite edge takes a saturation event.
+    task saturating_spans(int channel, int tile, int column, int low, int spans);
+      int columns[$];
+      int lows[$];
+      int highs[$];
+      repeat (spans) begin
+        columns.push_back(column);
+        lows.push_back(low);
+        highs.push_back(low + 31);
+      end
+      column_batch(channel, tile, 1'b0, columns, lows, highs);
+    endtask
+
+    // Writes 1 to SATURATED and reads STATUS, whose data is taken the given number of AXI4-Lite edges
+    // after the edge that takes the write. Both start together for 0, and otherwise the read is started
+    // from awready.
+    task clear_beside_read(int later, output logic [31:0] status);
+      longint read_edge;
+      fork
+        write_expect(REG_STATUS, ST_SATURATED, 4'b0001, OKAY, 1'b0);
+        begin
+          if (later > 0) begin
+            do begin
+              @(posedge clk);
+              #(half_ns / 2);
+            end while (!(awvalid && awready));
+            repeat (2 * (later - 1)) begin
+              @(posedge clk);
+              #(half_ns / 2);
+            end
+          end
+          read_reg(REG_STATUS, status);
+        end
+        begin
+          do begin
+            @(posedge clk);
+            #(half_ns / 2);
+          end while (!(arvalid && arready));
+          read_edge = lite_edges + 1;
+        end
+      join
+      if (read_edge - wr_accept_edge != later)
+        fail($sformatf("STATUS data taken %0d AXI4-Lite edges after the clear, meant %0d", read_edge - wr_accept_edge, later));
+    endtask
+
     // WORKLOAD
     task test_workload();
       int words[4] = '{470, 280, 390, 150};
@@ -278,6 +399,9 @@
     // HISTOGRAM HAZARDS, SATURATION AND DECAY
     task test_hazard();
       int decays[6] = '{255, 128, 1, 0, 300, 511};
+      logic [31:0] beats[3];
+      logic [31:0] beats_first;
+      longint cycle_first;
       setup(8'b0000_0001);
       set_config(0, 1, 1, 0, 255);
 
@@ -285,19 +409,140 @@
       rec_gap_percent = 0;
       for (int b = 0; b < 3; b++) hazard_batch(0, 2, b == 2, 170);
 
+      // Rows 96 to 111 and 112 to 127 of column 17 are words A and B.
       step = "saturation";
-      for (int b = 0; b < 395; b++) begin
-        int columns[$];
-        int lows[$];
-        int highs[$];
-        for (int i = 0; i < 170; i++) begin
-          columns.push_back((i % 64) == 0 ? 18 : 17);
-          lows.push_back(96);
-          highs.push_back(111);
-        end
-        column_batch(0, 3, b == 394, columns, lows, highs);
-        wait (rec_queue.size() < 1200);
+      column_hits(0, 3, 17, 96, 127, COUNT_LIMIT - 3);
+      quiet();
+      saturation_check("counts at 65,532", 1'b0);
+
+      step = "hits back to back up to 65,535";
+      burst_batch(0, 3, 1'b0, 17, 96, 1, 3);
+      quiet();
+      saturation_check("word A at 65,535", 1'b0);
+
+      step = "one hit on a count at 65,535";
+      read_reg(REG_PERF_BEATS, beats[0]);
+      one_hit(0, 3, 17, 96, 111);
+      saturation_seen(beats[0] + 1);
+      write_expect(REG_STATUS, ST_SATURATED, 4'b1110, OKAY);
+      write_expect(REG_STATUS, ~ST_SATURATED, 4'hF, OKAY);
+      read_expect(REG_STATUS, ST_SATURATED, ST_STICKY);
+      quiet();
+      saturation_check("one hit on word A", 1'b1);
+
+      step = "hit right behind the one that reaches 65,535";
+      burst_batch(0, 3, 1'b0, 17, 112, 1, 4);
+      quiet();
+      saturation_check("word B", 1'b1);
+
+      // single rows, at both phases of the AXI4-Lite clock
+      step = "one hit on each row of word A";
+      for (int row = 96; row < 112; row++) begin
+        read_reg(REG_PERF_BEATS, beats[0]);
+        cycles(row % 2);
+        one_hit(0, 3, 17, row, row);
+        saturation_seen(beats[0] + 1);
+        saturation_check($sformatf("one hit on row %0d", row), 1'b1);
+      end
+
+      // The histogram must not wait on a saturated word either.
+      step = "hits back to back on a saturated word";
+      clear_perf();
+      for (int b = 0; b < 2; b++) burst_batch(0, 3, 1'b0, 17, 96, 21, 6);
+      quiet();
+      read_reg(REG_PERF_BEATS, beats[0]);
+      read_reg(REG_PERF_SPAN, beats[1]);
+      if (beats[0] != 2 * 21 * 38 || beats[1] != beats[0])
+        fail($sformatf("saturated bursts: %0d beats in %0d span cycles, expected %0d in as many", beats[0], beats[1], 2 * 21 * 38));
+      saturation_check("bursts on word A", 1'b1);
+
+      // Hits go on for a few hundred clocks after the clear, so the bit must come back.
+      step = "SATURATED cleared while hits go on";
+      read_reg(REG_PERF_BEATS, beats[0]);
+      for (int b = 0; b < 2; b++) burst_batch(0, 3, 1'b0, 17, 96, 21, 6);
+      stream_idle();
+      wait_beats(beats[0] + 200);
+      write_expect(REG_STATUS, ST_SATURATED, 4'b0001, OKAY, 1'b0);
+      cycles(80);
+      read_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
+      read_reg(REG_PERF_BEATS, beats[1]);
+      if (beats[1] > beats[0] + 2 * 21 * 38 - 76)
+        fail($sformatf("only %0d beats of the bursts were left after the STATUS read", beats[0] + 2 * 21 * 38 - beats[1]));
+      quiet();
+      read_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
+
+      // The set must win over a clear in the same AXI4-Lite cycle. With a saturation event at every edge,
+      // STATUS must read the bit as 1 at the edge of the clear, at the next edge and later on.
+      step = "SATURATED cleared as every edge sets it";
+      read_reg(REG_PERF_BEATS, beats[0]);
+      saturating_spans(0, 3, 17, 96, 170);
+      stream_idle();
+      wait_beats(beats[0] + 40);
+      read_reg(REG_PERF_BEATS, beats[1]);
+      beats_first = beats[1];
+      cycle_first = cycle;
+      for (int later = 0; later < 4; later++) begin
+        logic [31:0] status;
+        clear_beside_read(later, status);
+        if (!status[5])
+          fail($sformatf("STATUS data taken %0d AXI4-Lite edges after a clear of SATURATED reads %h, with an event at every edge",
+                         later, status));
+        read_reg(REG_PERF_BEATS, beats[2]);
+        if (beats[2] <= beats[1] || beats[2] >= beats[0] + 2 * 170)
+          fail($sformatf("saturating spans not under way around the clear: PERF_BEATS at %0d, then %0d of %0d", beats[1] - beats[0],
+                         beats[2] - beats[0], 2 * 170));
+        beats[1] = beats[2];
       end
+      if (3 * (beats[2] - beats_first) < 2 * (cycle - cycle_first) - 6)
+        fail($sformatf("saturating spans counted at %0d beats in %0d cycles, below two in three", beats[2] - beats_first, cycle - cycle_first));
+      note($sformatf("clears of SATURATED beside saturating spans: %0d beats in %0d cycles", beats[2] - beats_first, cycle - cycle_first));
+      quiet();
+      read_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
+
+      step = "AXI4-Lite reset with SATURATED set";
+      hazard_batch(0, 3, 1'b0, 170);
+      stream_idle();
+      read_reg(REG_PERF_BEATS, beats[0]);
+      wait_beats(beats[0] + 20);
+      fork
+        lite_reset(4);
+        begin
+          wait (!lite_resetn);
+          wait (lite_resetn);
+          read_expect(REG_STATUS, ST_CORE_READY, ST_STICKY | ST_CORE_READY);
+        end
+      join
+      quiet();
+      read_reg(REG_PERF_BEATS, beats[0]);
+      if (beats[0] == 0) fail("the batch was counted before the AXI4-Lite reset ended");
+      saturation_check("after an AXI4-Lite reset", 1'b0);
+
+      // Hits that commit once the reset has ended must set the bit again.
+      step = "AXI4-Lite reset during saturating hits";
+      read_reg(REG_PERF_BEATS, beats[0]);
+      for (int b = 0; b < 2; b++) burst_batch(0, 3, 1'b0, 17, 96, 21, 6);
+      stream_idle();
+      wait_beats(beats[0] + 100);
+      fork
+        lite_reset(4);
+        begin
+          wait (!lite_resetn);
+          wait (lite_resetn);
+          read_expect(REG_STATUS, ST_CORE_READY, (ST_STICKY & ~ST_SATURATED) | ST_CORE_READY);
+        end
+      join
+      cycles(20);
+      read_reg(REG_PERF_BEATS, beats[1]);
+      quiet();
+      read_reg(REG_PERF_BEATS, beats[2]);
+      if (beats[2] < beats[1] + 76) fail($sformatf("only %0d beats were counted after the AXI4-Lite reset", beats[2] - beats[1]));
+      read_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
+      check_status("after an AXI4-Lite reset during saturating hits");
+
+      step = "flush of a saturated tile";
+      hazard_batch(0, 3, 1'b1, 40);
+      quiet();
+      saturation_check("flush of a saturated tile", 1'b0);
 
       step = "decay";
       foreach (decays[i]) begin
@@ -617,6 +862,40 @@
       note($sformatf("flush command beside a core reset: %0d of 18 flushes started while the reset was acting",
                      flush_starts_at_reset - starts_before));
       if (flush_starts_at_reset == starts_before) fail("no flush started between the fall of rst_n and the reset acting");
+
+      // Rows 192 to 207 of column 9 reach the limit, and the reset meets a batch of hits on them.
+      step = "core reset with SATURATED set";
+      set_config(2, 1, 1, 0, 255);
+      quiet();
+      column_hits(2, 50, 9, 192, 207, COUNT_LIMIT);
+      quiet();
+      saturation_check("count at 65,535", 1'b0);
+      read_reg(REG_PERF_BEATS, value);
+      one_hit(2, 50, 9, 192, 207);
+      saturation_seen(value + 1);
+      quiet();
+      burst_batch(2, 50, 1'b0, 9, 192, 21, 6);
+      stream_idle();
+      read_reg(REG_PERF_BEATS, value);
+      wait_beats(value + 100);
+      fork
+        core_reset(20);
+        begin
+          wait (!rst_n);
+          wait (rst_n);
+          fork
+            read_expect(REG_STATUS, ST_SATURATED, ST_SATURATED | ST_CORE_READY);
+            burst_batch(2, 50, 1'b0, 9, 192, 2, 6);
+          join
+        end
+      join
+      wait_ready();
+      quiet();
+      if (rec_first_after_release > 560) fail($sformatf("record beats were refused for %0d cycles after rst_n rose", rec_first_after_release));
+      saturation_check("after a core reset", 1'b1);
+      burst_batch(2, 50, 1'b1, 9, 192, 2, 6);
+      quiet();
+      saturation_check("hits after the clear pass", 1'b0);
     endtask
 
     // Rewrites one word with the bench's own taps.
@@ -1026,7 +1305,7 @@
         for (int i = 0; i < 5; i++) read_reg(REG_PERF_POINTS + 12'(4 * i), perf[i]);
         for (int i = 0; i < 5; i++) write_expect(REG_PERF_POINTS + 12'(4 * i), 32'hFFFF_FFFF, 4'hF, OKAY);
         for (int i = 0; i < 5; i++) read_expect(REG_PERF_POINTS + 12'(4 * i), perf[i]);
-        write_expect(REG_STATUS, 32'hFFFF_FEE0, 4'hF, OKAY);
+        write_expect(REG_STATUS, 32'hFFFF_FEC0, 4'hF, OKAY);
         write_expect(REG_STATUS, ST_STICKY, 4'b0000, OKAY);
         read_expect(REG_STATUS, ST_FLUSH_DONE | ST_CORE_READY);
         write_expect(REG_CONTROL, 32'h3, 4'b0000, OKAY);
