--- a/rtl/maracas_wfr.sv
+++ b/rtl/maracas_wfr.sv
@@ -78,6 +78,7 @@
   logic        core_ready;
   logic        flush_pending;
   logic        flush_done;
+  logic        saturated;
   logic [4:0]  ingest_event;
   logic [3:0]  perf_points;
   logic        perf_room;
@@ -119,7 +120,7 @@
     .coef_done      (coef_done),
     .core_ready     (core_ready),
     .flush_pending  (flush_pending),
-    .status_event   ({flush_done, ingest_event}),
+    .status_event   ({saturated, flush_done, ingest_event}),
     .perf_points    (perf_points),
     .perf_room      (perf_room),
     .perf_beat      (perf_beat),
@@ -326,6 +327,7 @@
     .hist_busy     (hist_busy),
     .perf_beat     (perf_beat),
     .perf_draw     (perf_draw),
+    .saturated     (saturated),
     .flush_start   (flush_start),
     .flush_decay   (flush_decay),
     .flush_channel (flush_channel),
--- a/rtl/wfr_hist.sv
+++ b/rtl/wfr_hist.sv
@@ -24,6 +24,7 @@
   output logic            hist_busy,
   output logic            perf_beat,
   output logic            perf_draw,
+  output logic            saturated,
 
   // FLUSH
   output logic            flush_start,
@@ -158,6 +159,8 @@
     end
   end
 
+  logic [7:0]  bank_saturated;
+
   for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
     wfr_hist_bank u_bank (
       .clk        (clk),
@@ -165,10 +168,21 @@
       .mask       (take_points ? input_mask[2 * bank +: 2] : 2'b00),
       .flush      (flush_read && flush_pair == 2'(bank / 2)),
       .clear      (clearing),
-      .flush_data (flush_data[bank])
+      .flush_data (flush_data[bank]),
+      .saturated  (bank_saturated[bank])
     );
   end
 
+  // SATURATION EVENTS
+  // The banks sit east and the registers north, so the eight events meet in two registered stages.
+  logic [1:0]  saturated_half;
+
+  always_ff @(posedge clk) begin
+    saturated_half[0] <= |bank_saturated[3:0];
+    saturated_half[1] <= |bank_saturated[7:4];
+    saturated <= |saturated_half;
+  end
+
   // OUTPUTS
   assign core_ready = !clearing;
   assign hist_busy = clearing || flushing;
--- a/rtl/wfr_hist_bank.sv
+++ b/rtl/wfr_hist_bank.sv
@@ -5,7 +5,8 @@
   input  logic [1:0]  mask,         // beat rows of this bank, zero for a bubble
   input  logic        flush,        // read the word out, then clear it
   input  logic        clear,        // clear the word
-  output logic [31:0] flush_data    // word of a flush read, zero in other clocks
+  output logic [31:0] flush_data,   // word of a flush read, zero in other clocks
+  output logic        saturated     // a beat hit a count that held 65,535
 );
 
   // DISTRIBUTION REGISTER
@@ -92,6 +93,13 @@
   assign update[15:0] = base[15:0] + {15'd0, increment_low};
   assign update[31:16] = base[31:16] + {15'd0, increment_high};
 
+  // SATURATION EVENT
+  // Taken from the add's own enables, so each count's compare gains one load and the bypass
+  // mux none.
+  always_ff @(posedge clk) begin
+    saturated <= (mask_3[0] && !increment_low) || (mask_3[1] && !increment_high);
+  end
+
   // WRITE AND HISTORY REGISTERS
   always_ff @(posedge clk) begin
     write_enable <= zero_1 || |mask_3;
--- a/rtl/wfr_regs.sv
+++ b/rtl/wfr_regs.sv
@@ -43,7 +43,7 @@
   // CORE STATUS
   input  logic                   core_ready,
   input  logic                   flush_pending,
-  input  logic [5:0]             status_event,
+  input  logic [6:0]             status_event,
 
   // COUNT ENABLES
   input  logic [3:0]             perf_points,
@@ -264,12 +264,12 @@
 
   // A core event waits in its pending flop until the next AXI4-Lite edge has taken it. The flop clears
   // itself within two core cycles, so it needs no reset.
-  logic [5:0] pending;
-  logic [5:0] sticky;
-  logic [5:0] sticky_clear;
+  logic [6:0] pending;
+  logic [6:0] sticky;
+  logic [6:0] sticky_clear;
 
   always_ff @(posedge clk) begin
-    pending <= status_event | (pending & {6{!lite_phase}});
+    pending <= status_event | (pending & {7{!lite_phase}});
   end
 
   always_comb begin
@@ -277,6 +277,7 @@
     if (write_done && write_word == WORD_STATUS) begin
       sticky_clear[4:0] = {5{s_axil_wstrb[0]}} & s_axil_wdata[4:0];
       sticky_clear[5] = s_axil_wstrb[1] && s_axil_wdata[8];
+      sticky_clear[6] = s_axil_wstrb[0] && s_axil_wdata[5];
     end
   end
 
@@ -324,7 +325,7 @@
     read_data = '0;
     case (read_word)
       WORD_ID: read_data = {24'h574652, 8'(LANES)};
-      WORD_STATUS: read_data = {13'd0, flush_pending_lite, coef_req, core_ready_lite, 7'd0, sticky[5], 3'd0, sticky[4:0]};
+      WORD_STATUS: read_data = {13'd0, flush_pending_lite, coef_req, core_ready_lite, 7'd0, sticky[5], 2'd0, sticky[6], sticky[4:0]};
       WORD_DECAY: read_data = {23'd0, decay_value};
       WORD_CHANNEL: read_data = channel_word(ch_config[0]);
       WORD_CHANNEL + 10'd1: read_data = channel_word(ch_config[1]);
