// Window reader: walks the buffered batches and issues point groups to the lanes.
module wfr_window
  import wfr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // BATCH BUFFERS
  input  logic [1:0]            buf_full,
  input  logic [1:0][9:0]       buf_words,
  input  logic [1:0][8:0]       buf_segments,
  input  batch_t [1:0]          buf_batch,
  output logic [1:0]            buf_release,
  output logic                  rd_en,
  output logic                  rd_buf,
  output logic [8:0]            rd_addr,
  input  logic [63:0]           rd_data,

  // COEFFICIENT STORE
  output logic                  load_req,
  output logic [2:0]            load_set,
  input  logic                  coef_ready,
  output logic [LANES-1:0][3:0] lane_phase_w,
  output logic [3:0]            l_minus1_w,
  output logic [LANES-1:0]      lane_issue_w,

  input  logic                  span_room,

  // GROUPS
  output logic                  grp_valid,
  output kind_t                 grp_kind,
  output batch_t                grp_batch,
  output logic [14:0][7:0]      win_data,
  output logic [13:0]           win_pair,
  output logic [LANES-1:0][2:0] lane_offset,
  output logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0]      col_end,
  output logic                  grp_join,
  output logic                  seg_first,
  output logic [4:0]            start_col,

  // COUNTERS
  output logic                  perf_room,
  output logic                  draw_start
);

  localparam int DEPTH = 8;                        // prefetched words
  localparam int LANE_BITS = $clog2(LANES);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_COEF,
    STATE_DRAW,
    STATE_END
  } state_t;

  // Lane positions by table. For lane i, L and the phase f of lane 0, an entry holds (f + i) / L and
  // (f + i) mod L, and entry i = LANES with f = 0 gives the step from one group to the next.
  typedef logic [LANES:0][255:0][7:0] position_table_t;

  function automatic position_table_t build_positions();
    position_table_t positions;
    for (int lane = 0; lane <= LANES; lane++) begin
      for (int index = 0; index < 256; index++) begin
        positions[lane][index][7:4] = 4'((index % 16 + lane) / (index / 16 + 1));
        positions[lane][index][3:0] = 4'((index % 16 + lane) % (index / 16 + 1));
      end
    end
    return positions;
  endfunction

  localparam position_table_t POSITIONS = build_positions();

  // Lanes whose point ends a column when lane 0 is at distance 0, for S * L points a column.
  function automatic logic [LANES-1:0] pattern_of(input logic [9:0] points_minus1);
    logic [LANES-1:0] pattern;
    pattern = LANES'(1);
    for (int points = 1; points < LANES; points++) begin
      if (points_minus1 == 10'(points - 1)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          pattern[lane] = (lane % points) == 0;
        end
      end
    end
    return pattern;
  endfunction

  // Change of the column distance from one group to the next.
  function automatic logic [3:0] step_of(input logic [9:0] points_minus1);
    logic [3:0] step;
    step = 4'(LANES);
    for (int points = 1; points < LANES; points++) begin
      if (points_minus1 == 10'(points - 1)) begin
        step = 4'(LANES % points);
      end
    end
    return step;
  endfunction

  // BATCH

  state_t     state;
  logic       draw_buf;
  batch_t     batch;
  logic [9:0] batch_words;
  logic       batch_load;
  logic       reading;

  assign batch_load = (state == STATE_IDLE) & buf_full[draw_buf];
  assign reading = (state == STATE_START) | (state == STATE_COEF) | (state == STATE_DRAW);

  always_ff @(posedge clk) begin
    if (batch_load) begin
      batch <= buf_batch[draw_buf];
      batch_words <= buf_words[draw_buf];
    end
  end

  assign rd_buf = draw_buf;
  assign load_set = batch.coef_set;
  assign l_minus1_w = batch.l_minus1;

  // COLUMN CONSTANTS

  logic [6:0]       column_samples;          // S
  logic [9:0]       column_points_minus1;    // S * L - 1
  logic [LANES-1:0] column_pattern;
  logic [3:0]       column_step;
  logic [10:0]      column_wrap;             // S * L less column_step
  logic [3:0]       step_next;
  logic [3:0]       group_samples;           // LANES / L
  logic [3:0]       group_phase;             // LANES mod L

  assign step_next = step_of(column_points_minus1);

  // These settle a few clocks after a batch load, well before its first segment is decoded.
  always_ff @(posedge clk) begin
    column_samples <= 7'(batch.s_minus1) + 7'd1;
    column_points_minus1 <= 10'(12'(column_samples) * (12'(batch.l_minus1) + 12'd1) - 12'd1);
    column_pattern <= pattern_of(column_points_minus1);
    column_step <= step_next;
    column_wrap <= 11'(column_points_minus1) + 11'd1 - 11'(step_next);
    {group_samples, group_phase} <= POSITIONS[LANES][{batch.l_minus1, 4'd0}];
  end

  // READ ENGINE

  logic [DEPTH-1:0][63:0] fifo;
  logic [9:0]             read_addr;         // next word to request
  logic [9:0]             arrived;           // words received
  logic [2:0]             in_flight;
  logic [9:0]             head;              // oldest word still needed

  assign rd_en = reading & (read_addr < batch_words) & (11'(read_addr) < 11'(head) + 11'(DEPTH));
  assign rd_addr = read_addr[8:0];

  // A batch load drops the reads still in flight, which belong to the batch before.
  always_ff @(posedge clk) begin
    if (batch_load) begin
      in_flight <= 3'd0;
      read_addr <= 10'd0;
      arrived <= 10'd0;
    end else begin
      in_flight <= {in_flight[1:0], rd_en};
      read_addr <= read_addr + 10'(rd_en);
      arrived <= arrived + 10'(in_flight[2]);
    end
    if (in_flight[2]) begin
      fifo[arrived[2:0]] <= rd_data;
    end
  end

  // SEGMENT HEADER DECODE

  logic        header_valid;
  logic [9:0]  header_addr;
  logic [8:0]  header_left;                  // segments not yet decoded
  logic [4:0]  header_start;
  logic        header_join;                  // RECORD_START is 0
  logic        header_legal;
  logic [11:0] header_samples;               // COUNT * S
  logic [5:0]  header_count;
  logic [4:0]  header_column;
  logic        header_record;
  logic        header_fire;
  logic        header_done;
  logic [8:0]  header_words;                 // sample words of the segment
  logic        cursor_take;

  assign header_count = fifo[header_addr[2:0]][13:8];
  assign header_column = fifo[header_addr[2:0]][4:0];
  assign header_record = fifo[header_addr[2:0]][16];
  assign header_fire = reading & ~header_valid & (header_left != 9'd0) & (arrived > header_addr);
  assign header_words = 9'((13'(header_samples) + 13'd15) >> 3);
  assign header_done = header_valid & (~header_legal | cursor_take);

  always_ff @(posedge clk) begin
    if (batch_load) begin
      header_valid <= 1'b0;
    end else if (header_fire) begin
      header_valid <= 1'b1;
    end else if (header_done) begin
      header_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_load) begin
      header_addr <= 10'd0;
      header_left <= buf_segments[draw_buf];
    end else if (header_done) begin
      header_addr <= header_addr + 10'd1 + 10'(header_words);
      header_left <= header_left - 9'd1;
    end
    if (header_fire) begin
      header_start <= header_column;
      header_join <= ~header_record;
      // START + COUNT at most 32 also rules out COUNT above 32.
      header_legal <= (header_count != 6'd0) & (7'(header_column) + 7'(header_count) <= 7'd32);
      header_samples <= 12'(header_count * column_samples);
    end
  end

  // POINT CURSOR

  logic        cursor_active;
  logic [11:0] cursor_byte;                  // byte of x[b0 - 3]
  logic [3:0]  cursor_phase;                 // phase of lane 0
  logic [11:0] cursor_remaining;             // samples from b0 to the segment end
  logic [9:0]  cursor_column;                // lanes from lane 0 to the next column end
  logic [8:0]  cursor_last_word;
  logic [4:0]  cursor_start;
  logic        cursor_join;
  logic        cursor_first;

  logic [8:0]  cursor_word;
  logic [2:0]  cursor_shift;
  logic [9:0]  cursor_need;
  logic        cursor_ready;
  logic [4:0]  phase_sum;
  logic        phase_carry;
  logic [3:0]  advance_phase;
  logic [3:0]  advance;                      // samples to the next group
  logic        cursor_last;
  logic        produce_points;
  logic        produce_end;
  logic        w_free;

  assign cursor_word = cursor_byte[11:3];
  assign cursor_shift = cursor_byte[2:0];
  assign cursor_need = 10'(cursor_word) + ((cursor_shift >= 3'd2) ? 10'd2 : 10'd1);
  assign cursor_ready = (arrived > cursor_need) | (arrived > 10'(cursor_last_word));
  // The next group's phase is found by one compare, to keep the table out of the cursor's loop.
  assign phase_sum = 5'(cursor_phase) + 5'(group_phase);
  assign phase_carry = phase_sum > 5'(batch.l_minus1);
  assign advance_phase = phase_carry ? 4'(phase_sum - 5'(batch.l_minus1) - 5'd1) : phase_sum[3:0];
  assign advance = group_samples + 4'(phase_carry);
  assign cursor_last = phase_carry ? (cursor_remaining <= 12'(group_samples) + 12'd1) : (cursor_remaining <= 12'(group_samples));

  assign produce_points = (state == STATE_DRAW) & cursor_active & cursor_ready & w_free;
  assign produce_end = (state == STATE_DRAW) & ~cursor_active & ~header_valid & (header_left == 9'd0) & w_free;
  assign cursor_take = header_valid & header_legal & (~cursor_active | (produce_points & cursor_last));

  assign head = cursor_active ? 10'(cursor_word) : header_addr;

  always_ff @(posedge clk) begin
    if (batch_load) begin
      cursor_active <= 1'b0;
    end else if (cursor_take) begin
      cursor_active <= 1'b1;
    end else if (produce_points & cursor_last) begin
      cursor_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cursor_take) begin
      cursor_byte <= {header_addr[8:0] + 9'd1, 2'b00, ~header_join};
      cursor_phase <= header_join ? batch.l_minus1 : 4'd0;
      cursor_remaining <= header_samples + 12'(header_join);
      cursor_column <= header_join ? 10'd0 : column_points_minus1;
      cursor_last_word <= header_addr[8:0] + header_words;
      cursor_start <= header_start;
      cursor_join <= header_join;
      cursor_first <= 1'b1;
    end else if (produce_points) begin
      cursor_byte <= cursor_byte + 12'(advance);
      cursor_phase <= advance_phase;
      cursor_remaining <= cursor_remaining - 12'(advance);
      if (cursor_column >= 10'(column_step)) begin
        cursor_column <= cursor_column - 10'(column_step);
      end else begin
        cursor_column <= 10'(11'(cursor_column) + column_wrap);
      end
      cursor_first <= 1'b0;
    end
  end

  // LANE POSITIONS

  logic [LANES-1:0][2:0] next_offset;
  logic [LANES-1:0][3:0] next_phase;
  logic [LANES-1:0]      next_valid;
  logic [LANES-1:0]      next_col_end;
  logic [2*LANES-1:0]    column_shifted;

  assign column_shifted = (2*LANES)'(column_pattern) << cursor_column[LANE_BITS-1:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] position;
      position = POSITIONS[lane][{batch.l_minus1, cursor_phase}];
      next_offset[lane] = 3'(position[7:4]);
      next_phase[lane] = position[3:0];
      next_valid[lane] = cursor_remaining > 12'(position[7:4]);
      next_col_end[lane] = column_shifted[lane] & (cursor_column < 10'(LANES));
    end
  end

  // WINDOW SELECT

  logic [23:0][7:0] window_words;
  logic [14:0][7:0] next_window;

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      window_words[8*word +: 8] = fifo[3'(cursor_word[2:0] + 3'(word))];
    end
    for (int sample = 0; sample < 15; sample++) begin
      next_window[sample] = window_words[5'(cursor_shift) + 5'(sample)];
    end
  end

  // STAGE W

  logic                  w_valid;
  kind_t                 w_kind;
  logic [14:0][7:0]      w_window;
  logic [LANES-1:0][2:0] w_offset;
  logic [LANES-1:0]      w_lane_valid;
  logic [LANES-1:0]      w_col_end;
  logic                  w_join;
  logic                  w_first;
  logic [4:0]            w_start;
  logic                  w_issue;
  logic                  w_load;

  assign w_issue = w_valid & span_room;
  assign w_free = ~w_valid | span_room;
  assign w_load = batch_load | produce_points | produce_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_lane_valid <= '0;
    end else if (w_load) begin
      w_valid <= 1'b1;
      w_lane_valid <= produce_points ? next_valid : '0;
    end else if (w_issue) begin
      w_valid <= 1'b0;
      w_lane_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      w_kind <= produce_points ? KIND_POINTS : (produce_end ? KIND_END : KIND_START);
    end
    if (w_free) begin
      w_window <= next_window;
      w_offset <= next_offset;
      lane_phase_w <= next_phase;
      w_col_end <= next_col_end;
      w_join <= cursor_first & cursor_join;
      w_first <= cursor_first;
      w_start <= cursor_start;
    end
  end

  // STEP FLAGS

  logic [13:0] next_pair;

  always_comb begin
    for (int pair = 0; pair < 14; pair++) begin
      logic [8:0] difference;
      difference = 9'(w_window[pair + 1]) - 9'(w_window[pair]);
      if (difference[8]) begin
        difference = -difference;
      end
      next_pair[pair] = difference > 9'(batch.step);
    end
  end

  // STAGE W+1

  // Lanes that take a point from the group leaving stage W; the coefficient store loads their taps.
  assign lane_issue_w = span_room ? w_lane_valid : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      lane_valid <= '0;
    end else begin
      grp_valid <= w_issue;
      lane_valid <= lane_issue_w;
    end
  end

  // The group registers load only with a group; readers take them under grp_valid or lane_valid.
  always_ff @(posedge clk) begin
    if (w_issue) begin
      grp_kind <= w_kind;
      grp_batch <= batch;
      win_data <= w_window;
      win_pair <= next_pair;
      lane_offset <= w_offset;
      col_end <= w_col_end;
      grp_join <= w_join;
      seg_first <= w_first;
      start_col <= w_start;
    end
  end

  // BATCH SEQUENCE

  logic drawing;                             // from the first point group to the end marker
  logic w_points;
  logic w_end;

  assign w_points = w_valid & (w_kind == KIND_POINTS);
  assign w_end = w_valid & (w_kind == KIND_END);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      draw_buf <= 1'b0;
      load_req <= 1'b0;
      draw_start <= 1'b0;
      buf_release <= 2'b00;
      drawing <= 1'b0;
      perf_room <= 1'b0;
    end else begin
      load_req <= 1'b0;
      draw_start <= 1'b0;
      buf_release <= 2'b00;
      case (state)
        STATE_IDLE: begin
          if (batch_load) begin
            state <= STATE_START;
          end
        end
        STATE_START: begin
          if (w_issue) begin
            state <= STATE_COEF;
            load_req <= 1'b1;
          end
        end
        // coef_ready counts from the clock after load_req, once the store has seen the request.
        STATE_COEF: begin
          if (coef_ready & ~load_req) begin
            state <= STATE_DRAW;
            draw_start <= 1'b1;
          end
        end
        STATE_DRAW: begin
          if (produce_end) begin
            state <= STATE_END;
          end
        end
        default: begin
          if (w_issue) begin
            state <= STATE_IDLE;
            draw_buf <= ~draw_buf;
            buf_release[draw_buf] <= 1'b1;
          end
        end
      endcase
      drawing <= (drawing | (w_points & span_room)) & ~(w_end & span_room);
      perf_room <= span_room & (w_points | (drawing & ~w_end));
    end
  end

endmodule
