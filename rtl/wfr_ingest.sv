// Record stream ingest into the two batch buffers.
module wfr_ingest
  import wfr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hist_ready,

  // RECORD STREAM
  input  logic [63:0]           s_axis_rec_tdata,
  input  logic                  s_axis_rec_tvalid,
  output logic                  s_axis_rec_tready,
  input  logic                  s_axis_rec_tlast,
  input  logic                  s_axis_rec_tuser,

  // CHANNEL SETTINGS
  input  channel_config_t [3:0] ch_config,

  // BATCHES
  output logic [1:0]            buf_full,
  output logic [1:0][9:0]       buf_words,
  output logic [1:0][8:0]       buf_segments,
  output batch_t [1:0]          buf_batch,
  input  logic [1:0]            buf_release,

  // READ PORT
  input  logic                  rd_en,
  input  logic                  rd_buf,
  input  logic [8:0]            rd_addr,
  output logic [63:0]           rd_data,

  output logic [4:0]            status_event
);

  // INPUT REGISTER

  logic        ready;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_user;
  channel_config_t [3:0] beat_config;

  // The synchronized reset also masks tready, so that no beat is taken in its first cycle.
  assign s_axis_rec_tready = ready & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_rec_tvalid & ready;
    end
  end

  // The settings of all channels are taken with each beat, so that a header keeps those of its acceptance.
  always_ff @(posedge clk) begin
    beat_data <= s_axis_rec_tdata;
    beat_last <= s_axis_rec_tlast;
    beat_user <= s_axis_rec_tuser;
    beat_config <= ch_config;
  end

  // BEAT DECODE

  logic       in_batch;          // a header was taken and its tlast not yet
  logic       fill_buf;
  logic       synced;            // a header was seen since reset
  logic [7:0] segments_left;
  logic       expect_header;     // the next parsed beat is a segment header
  logic [8:0] segment_words;     // sample words left in the segment
  logic       segments_in_time;  // the declared segments ended within the stored beats

  logic        header;
  logic        stray;
  logic        body;
  logic [9:0]  fill_words;
  logic        stored;
  logic        parsing;
  logic        segment_header;
  logic        segment_sample;
  logic        segment_done;
  logic [7:0]  segments_after;
  logic        segments_end;
  logic        ending;
  logic [5:0]  segment_count;
  logic [4:0]  segment_start;
  logic [6:0]  column_samples;
  logic [12:0] segment_samples;
  logic        segment_illegal;

  // A beat is taken only when its buffer is free (see READY), so a header always finds it free.
  assign header = beat_valid & ~in_batch & beat_user;
  assign stray = beat_valid & ~in_batch & ~beat_user;
  assign body = beat_valid & in_batch;

  assign fill_words = buf_words[fill_buf];
  assign stored = body & ~fill_words[9];

  assign parsing = body & (segments_left != 8'd0);
  assign segment_header = parsing & expect_header;
  assign segment_sample = parsing & ~expect_header;
  assign segment_done = segment_sample & (segment_words == 9'd1);
  assign segments_after = segments_left - 8'(segment_done);
  assign segments_end = segment_done & stored & (segments_after == 8'd0);

  assign ending = beat_last & (header | body);

  // SEGMENT LENGTH

  assign segment_count = beat_data[13:8];
  assign segment_start = beat_data[4:0];
  assign column_samples = 7'(buf_batch[fill_buf].s_minus1) + 7'd1;
  assign segment_samples = segment_count * column_samples;
  // START + COUNT above 32 also covers COUNT above 32.
  assign segment_illegal = (segment_count == 6'd0) | (7'(segment_start) + 7'(segment_count) > 7'd32);

  always_ff @(posedge clk) begin
    if (header) begin
      segments_left <= beat_data[23:16];
      segments_in_time <= beat_data[23:16] == 8'd0;
      expect_header <= 1'b1;
    end else if (segment_header) begin
      segment_words <= 9'((14'(segment_samples) + 14'd15) >> 3);
      expect_header <= 1'b0;
    end else if (segment_sample) begin
      segment_words <= segment_words - 9'd1;
      expect_header <= segment_done;
      segments_left <= segments_after;
      segments_in_time <= segments_in_time | segments_end;
    end
  end

  // BATCH STATE

  logic       in_batch_next;
  logic       fill_buf_next;
  logic [1:0] full_next;

  always_comb begin
    in_batch_next = in_batch;
    if (header) begin
      in_batch_next = ~beat_last;
    end
    if (body & beat_last) begin
      in_batch_next = 1'b0;
    end
    fill_buf_next = fill_buf ^ ending;
    for (int index = 0; index < 2; index++) begin
      full_next[index] = (buf_full[index] & ~buf_release[index]) | (ending & (fill_buf == 1'(index)));
    end
  end

  // READY

  // tready is a flop. It looks at the decoded beat's state and at the beat taken at the port in this cycle,
  // which is decoded in the next one: where that beat is a tlast that ends a batch while the other buffer
  // stays taken, tready is low from the next cycle, so no beat is taken while both buffers are taken.
  logic port_ends;

  assign port_ends = s_axis_rec_tvalid & ready & s_axis_rec_tlast & (in_batch_next | s_axis_rec_tuser);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_batch <= 1'b0;
      fill_buf <= 1'b0;
      synced <= 1'b0;
      buf_full <= 2'b00;
      ready <= 1'b0;
    end else begin
      in_batch <= in_batch_next;
      fill_buf <= fill_buf_next;
      synced <= synced | header;
      buf_full <= full_next;
      ready <= hist_ready & (in_batch_next | ~full_next[fill_buf_next])
             & ~(port_ends & full_next[~fill_buf_next]);
    end
  end

  // BUFFER DESCRIPTIONS

  channel_config_t settings;

  assign settings = beat_config[beat_data[1:0]];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (header & (fill_buf == 1'(index))) begin
        buf_batch[index].channel <= beat_data[1:0];
        buf_batch[index].tile <= beat_data[15:8];
        buf_batch[index].flush <= beat_data[24];
        buf_batch[index].s_minus1 <= settings.s_minus1;
        buf_batch[index].l_minus1 <= settings.l_minus1;
        buf_batch[index].coef_set <= settings.coef_set;
        buf_batch[index].step <= settings.step;
        buf_words[index] <= 10'd0;
        buf_segments[index] <= 9'd0;
      end else if (fill_buf == 1'(index)) begin
        buf_words[index] <= buf_words[index] + 10'(stored);
        buf_segments[index] <= buf_segments[index] + 9'(segment_done & stored);
      end
    end
  end

  // STATUS EVENTS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_event <= 5'd0;
    end else begin
      status_event[0] <= body & fill_words[9];
      // An overflowing batch is short where its segments end only past the stored beats.
      status_event[1] <= ((header & beat_last) & (beat_data[23:16] != 8'd0))
                       | ((body & beat_last) & ~(segments_in_time | segments_end));
      status_event[2] <= body & (segments_left == 8'd0);
      status_event[3] <= segment_header & segment_illegal;
      status_event[4] <= stray & synced;
    end
  end

  // MACRO PORTS

  logic [1:0]       mem_write;
  logic [1:0]       mem_read;
  logic [1:0]       mem_enable_q;
  logic [1:0]       mem_write_q;
  logic [1:0]       mem_read_q;
  logic [1:0][8:0]  mem_addr_q;
  logic [63:0]      mem_data_q;
  logic [1:0][63:0] mem_dout;
  logic [1:0][63:0] mem_dout_q;
  logic [1:0]       read_select;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      mem_write[index] = stored & (fill_buf == 1'(index));
      mem_read[index] = rd_en & (rd_buf == 1'(index));
    end
  end

  // Address and write word load only for an access of their buffer, the write word only on a write.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      mem_enable_q[index] <= mem_write[index] | mem_read[index];
      mem_write_q[index] <= mem_write[index];
      mem_read_q[index] <= mem_read[index];
      if (mem_write[index] | mem_read[index])
        mem_addr_q[index] <= mem_write[index] ? fill_words[8:0] : rd_addr;
    end
    if (stored)
      mem_data_q <= beat_data;
  end

  wfr_sram_1p512x64 u_buf0 (
    .clk  (clk),
    .men  (mem_enable_q[0]),
    .wen  (mem_write_q[0]),
    .ren  (mem_read_q[0]),
    .addr (mem_addr_q[0]),
    .din  (mem_data_q),
    .dout (mem_dout[0])
  );

  wfr_sram_1p512x64 u_buf1 (
    .clk  (clk),
    .men  (mem_enable_q[1]),
    .wen  (mem_write_q[1]),
    .ren  (mem_read_q[1]),
    .addr (mem_addr_q[1]),
    .din  (mem_data_q),
    .dout (mem_dout[1])
  );

  // READ DATA

  // Both DOUT buses are captured at the macro pins and chosen after the flops. A bus loads only in the clock
  // after its buffer sampled a read.
  logic [1:0] read_arrive;

  always_ff @(posedge clk) begin
    read_arrive <= mem_read_q;
    for (int index = 0; index < 2; index++) begin
      if (read_arrive[index])
        mem_dout_q[index] <= mem_dout[index];
    end
    read_select[0] <= mem_read_q[1];
    read_select[1] <= read_select[0];
  end

  assign rd_data = mem_dout_q[read_select[1]];

endmodule
