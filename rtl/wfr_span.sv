// Column spans from the lanes' points, and the 16-row beats that carry them to the histogram.
module wfr_span
  import wfr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // GROUP AT STAGE W+1
  input  logic                  grp_valid,
  input  kind_t                 grp_kind,
  input  batch_t                grp_batch,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      col_end,
  input  logic                  grp_join,
  input  logic                  seg_first,
  input  logic [4:0]            start_col,

  // LANE POINTS
  input  logic [LANES-1:0][7:0] lane_point,
  input  logic [LANES-1:0]      lane_point_valid,
  output logic                  span_room,

  // BEATS
  output logic                  beat_valid,
  input  logic                  beat_ready,
  output kind_t                 beat_kind,
  output logic [4:0]            beat_col,
  output logic [3:0]            beat_group,
  output logic [15:0]           beat_mask,
  output batch_t                beat_batch,

  // COUNTERS
  input  logic                  hist_busy,
  output logic                  perf_span,
  output logic [3:0]            perf_points
);

  // SIZES

  // A group issued while span_room is high takes its entry at W+1, one cycle later. span_room is a flop, so
  // it stays high only while the free entries also cover the groups issued in its own cycle and the one
  // before. At one group a clock the lane pipeline and the head keep LANE_LATENCY + 1 entries in use, which
  // still leaves room.
  localparam int ISSUE_LATENCY = 1;
  localparam int DEPTH = ISSUE_LATENCY + LANE_LATENCY + 2;
  localparam int ROOM_LIMIT = DEPTH - ISSUE_LATENCY - 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int BATCH_BITS = $bits(batch_t);

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [COUNT_BITS-1:0]   count_t;

  typedef struct packed {
    kind_t            kind;
    logic [LANES-1:0] col_end;
    logic             single;                     // ends at most one column
    logic             seg_first;
    logic [4:0]       start_col;
  } group_t;

  typedef struct packed {
    kind_t       kind;
    logic [4:0]  col;
    logic [3:0]  group;
    logic [15:0] mask;
    batch_t      batch;
  } beat_t;

  function automatic pointer_t next_entry(input pointer_t pointer);
    return (pointer == pointer_t'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [7:0] lower(input logic [7:0] a, input logic [7:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [7:0] upper(input logic [7:0] a, input logic [7:0] b);
    return (a < b) ? b : a;
  endfunction

  logic advance;                                  // every stage from the FIFO head to the span register moves

  // ARRIVAL OF THE LANE POINTS

  logic [LANE_LATENCY-1:0] arrive_valid;
  logic [LANE_LATENCY-1:0] arrive_points;
  logic                    fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
    end
    else begin
      arrive_valid[0] <= grp_valid;
      for (int i = 1; i < LANE_LATENCY; i++) begin
        arrive_valid[i] <= arrive_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    arrive_points[0] <= grp_kind == KIND_POINTS;
    for (int i = 1; i < LANE_LATENCY; i++) begin
      arrive_points[i] <= arrive_points[i-1];
    end
  end

  assign fill = arrive_valid[LANE_LATENCY-1];

  // POINT FIFO

  // A group takes its entry at W+1 and its points land in it LANE_LATENCY clocks later. A marker's batch
  // is kept in the point field, which the lanes never write for a marker.
  group_t               group_store [DEPTH];
  logic [LANES*8-1:0]   point_store [DEPTH];
  pointer_t             side_pointer;
  pointer_t             fill_pointer;
  pointer_t             read_pointer;
  count_t               used;                     // entries taken at W+1 and not yet read
  count_t               used_next;
  count_t               filled;                   // entries whose points have landed
  logic                 pop;
  logic [LANES-1:0]     join_lane;
  logic [LANES-1:0]     group_end;

  assign join_lane = {{(LANES - 1){1'b0}}, grp_join};
  assign group_end = col_end & lane_valid & ~join_lane;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (grp_valid && side_pointer == pointer_t'(e)) begin
        group_store[e].kind <= grp_kind;
        group_store[e].col_end <= group_end;
        group_store[e].single <= (group_end & (group_end - 1'b1)) == '0;
        group_store[e].seg_first <= seg_first;
        group_store[e].start_col <= start_col;
      end
      if (fill && arrive_points[LANE_LATENCY-1] && fill_pointer == pointer_t'(e)) begin
        point_store[e] <= lane_point;
      end
      else if (grp_valid && grp_kind != KIND_POINTS && side_pointer == pointer_t'(e)) begin
        point_store[e][BATCH_BITS-1:0] <= grp_batch;
      end
    end
  end

  assign used_next = used + count_t'(grp_valid) - count_t'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_pointer <= '0;
      fill_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
      filled <= '0;
      span_room <= 1'b0;
    end
    else begin
      if (grp_valid) begin
        side_pointer <= next_entry(side_pointer);
      end
      if (fill) begin
        fill_pointer <= next_entry(fill_pointer);
      end
      if (pop) begin
        read_pointer <= next_entry(read_pointer);
      end
      used <= used_next;
      filled <= filled + count_t'(fill) - count_t'(pop);
      span_room <= used_next <= count_t'(ROOM_LIMIT);
    end
  end

  // COLUMN SELECT

  // A group that ends several columns is read once for each, lowest first. The point at a column end
  // belongs both to that column and to the next one. Whether a read is the head's last comes from flops,
  // to keep the FIFO read out of the path to span_room.
  group_t             head_group;
  logic [LANES*8-1:0] head_point;
  logic               head_ready;
  logic               head_marker;
  logic [LANES-1:0]   done;                       // column ends of the head already issued
  logic [LANES-1:0]   remaining;
  logic [LANES-1:0]   first_end;
  logic [LANES-1:0]   upto_end;
  logic [LANES-1:0]   after_end;
  logic [LANES-1:0]   from_lane;
  logic [LANES-1:0]   later;                      // column ends left after this read
  logic               has_close;
  logic               last_close;
  logic               last_next;                  // the head's next read is its last
  logic               first_read;
  logic [4:0]         base_col;
  logic [4:0]         col_count;
  logic               seen;
  logic               above;

  always_comb begin
    head_group = group_store[read_pointer];
    head_point = point_store[read_pointer];
    head_ready = filled != '0;
    head_marker = head_group.kind != KIND_POINTS;
    remaining = head_group.col_end & ~done;
    first_end = remaining & (~remaining + 1'b1);
    later = remaining & ~first_end;
    has_close = remaining != '0;
    first_read = done == '0;
    last_close = first_read ? head_group.single : last_next;

    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      upto_end[i] = !seen;
      seen = seen | remaining[i];
      after_end[i] = seen;
    end

    above = 1'b0;
    for (int i = LANES - 1; i >= 0; i--) begin
      from_lane[i] = !above;
      above = above | done[i];
    end

    base_col = (first_read && head_group.seg_first) ? head_group.start_col : col_count;
  end

  assign pop = advance && head_ready && (head_marker || last_close);

  logic                  select_valid;
  kind_t                 select_kind;
  logic [LANES*8-1:0]    select_point;
  logic [LANES-1:0]      select_close;            // lanes of the column that ends
  logic [LANES-1:0]      select_tail;             // lanes of the column left open
  logic                  select_has_close;
  logic                  select_merge;            // the open column's bounds join this read
  logic [4:0]            select_col;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      done <= '0;
      last_next <= 1'b0;
    end
    else if (advance) begin
      select_valid <= head_ready;
      if (head_ready) begin
        done <= (head_marker || last_close) ? '0 : done | first_end;
        last_next <= (later & (later - 1'b1)) == '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && head_ready) begin
      select_kind <= head_group.kind;
      select_point <= head_point;
      select_close <= from_lane & upto_end;
      select_tail <= has_close ? after_end : from_lane;
      select_has_close <= has_close;
      select_merge <= first_read && !head_group.seg_first;
      select_col <= base_col;
      if (!head_marker) begin
        col_count <= base_col + 5'(has_close);
      end
    end
  end

  // MINIMUM AND MAXIMUM, FIRST LEVELS

  // Lanes outside a column take the neutral bound. The tree is cut after it reaches two values.
  logic [LANES-1:0][7:0] close_low_tree;
  logic [LANES-1:0][7:0] close_high_tree;
  logic [LANES-1:0][7:0] tail_low_tree;
  logic [LANES-1:0][7:0] tail_high_tree;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      close_low_tree[i] = select_close[i] ? select_point[8*i +: 8] : 8'hFF;
      close_high_tree[i] = select_close[i] ? select_point[8*i +: 8] : 8'h00;
      tail_low_tree[i] = select_tail[i] ? select_point[8*i +: 8] : 8'hFF;
      tail_high_tree[i] = select_tail[i] ? select_point[8*i +: 8] : 8'h00;
    end
    for (int width = LANES / 2; width >= 2; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        close_low_tree[i] = lower(close_low_tree[2*i], close_low_tree[2*i+1]);
        close_high_tree[i] = upper(close_high_tree[2*i], close_high_tree[2*i+1]);
        tail_low_tree[i] = lower(tail_low_tree[2*i], tail_low_tree[2*i+1]);
        tail_high_tree[i] = upper(tail_high_tree[2*i], tail_high_tree[2*i+1]);
      end
    end
  end

  logic                  reduce_valid;
  kind_t                 reduce_kind;
  logic                  reduce_has_close;
  logic                  reduce_merge;
  logic [4:0]            reduce_col;
  logic [1:0][7:0]       reduce_close_low;
  logic [1:0][7:0]       reduce_close_high;
  logic [1:0][7:0]       reduce_tail_low;
  logic [1:0][7:0]       reduce_tail_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
    end
    else if (advance) begin
      reduce_valid <= select_valid;
    end
  end

  // A marker's batch rides in the close bounds.
  always_ff @(posedge clk) begin
    if (advance && select_valid) begin
      reduce_kind <= select_kind;
      reduce_has_close <= select_has_close;
      reduce_merge <= select_merge;
      reduce_col <= select_col;
      reduce_tail_low <= tail_low_tree[1:0];
      reduce_tail_high <= tail_high_tree[1:0];
      if (select_kind == KIND_POINTS) begin
        reduce_close_low <= close_low_tree[1:0];
        reduce_close_high <= close_high_tree[1:0];
      end
      else begin
        {reduce_close_high, reduce_close_low} <= select_point[BATCH_BITS-1:0];
      end
    end
  end

  // MINIMUM AND MAXIMUM, LAST LEVEL AND OPEN COLUMN

  logic [7:0] close_low;
  logic [7:0] close_high;
  logic [7:0] tail_low;
  logic [7:0] tail_high;
  logic [7:0] open_low;
  logic [7:0] open_high;
  logic [7:0] column_low;
  logic [7:0] column_high;
  logic       tail_merge;

  assign close_low = lower(reduce_close_low[0], reduce_close_low[1]);
  assign close_high = upper(reduce_close_high[0], reduce_close_high[1]);
  assign tail_low = lower(reduce_tail_low[0], reduce_tail_low[1]);
  assign tail_high = upper(reduce_tail_high[0], reduce_tail_high[1]);
  assign column_low = reduce_merge ? lower(open_low, close_low) : close_low;
  assign column_high = reduce_merge ? upper(open_high, close_high) : close_high;
  assign tail_merge = reduce_merge && !reduce_has_close;

  always_ff @(posedge clk) begin
    if (advance && reduce_valid && reduce_kind == KIND_POINTS) begin
      open_low <= tail_merge ? lower(open_low, tail_low) : tail_low;
      open_high <= tail_merge ? upper(open_high, tail_high) : tail_high;
    end
  end

  // NEXT SPAN

  logic       span_valid;
  kind_t      span_kind;
  logic [7:0] span_low;
  logic [7:0] span_high;
  logic [4:0] span_col;
  batch_t     span_batch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end
    else if (advance) begin
      span_valid <= reduce_valid && (reduce_kind != KIND_POINTS || reduce_has_close);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && reduce_valid) begin
      span_kind <= reduce_kind;
      span_low <= column_low;
      span_high <= column_high;
      span_col <= reduce_col;
      span_batch <= {reduce_close_high, reduce_close_low};
    end
  end

  // BEAT GENERATOR

  logic        current_valid;
  kind_t       current_kind;
  logic [7:0]  current_low;
  logic [7:0]  current_high;
  logic [4:0]  current_col;
  logic [3:0]  current_group;
  batch_t      current_batch;
  logic        current_last;
  logic        issue;
  logic        load;
  logic        spare_valid;
  logic [3:0]  low_row;
  logic [3:0]  high_row;
  beat_t       fresh;

  // The next span is loaded in the clock that the last beat of this one issues.
  assign current_last = current_kind != KIND_POINTS || current_group == current_high[7:4];
  assign issue = current_valid && !spare_valid;
  assign load = span_valid && (!current_valid || (issue && current_last));
  assign advance = !span_valid || load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end
    else if (load) begin
      current_valid <= 1'b1;
    end
    else if (issue && current_last) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_kind <= span_kind;
      current_low <= span_low;
      current_high <= span_high;
      current_col <= span_col;
      current_group <= span_low[7:4];
      if (span_kind != KIND_POINTS) begin
        current_batch <= span_batch;
      end
    end
    else if (issue) begin
      current_group <= current_group + 1'b1;
    end
  end

  always_comb begin
    low_row = (current_group == current_low[7:4]) ? current_low[3:0] : 4'd0;
    high_row = (current_group == current_high[7:4]) ? current_high[3:0] : 4'd15;
    fresh.kind = current_kind;
    fresh.col = current_col;
    fresh.group = current_group;
    fresh.batch = current_batch;
    for (int r = 0; r < 16; r++) begin
      fresh.mask[r] = 4'(r) >= low_row && 4'(r) <= high_row;
    end
  end

  assign perf_span = current_valid && current_kind == KIND_POINTS && !hist_busy;

  // BEAT FIFO

  // Two entries: the output register, and a spare that takes a beat while the histogram holds the output.
  beat_t beat_out;
  beat_t spare;
  logic  out_free;

  assign out_free = !beat_valid || beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else if (out_free) begin
      beat_valid <= spare_valid || issue;
      spare_valid <= 1'b0;
    end
    else if (issue) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      beat_out <= spare_valid ? spare : fresh;
    end
    else if (issue) begin
      spare <= fresh;
    end
  end

  assign beat_kind = beat_out.kind;
  assign beat_col = beat_out.col;
  assign beat_group = beat_out.group;
  assign beat_mask = beat_out.mask;
  assign beat_batch = beat_out.batch;

  // POINT COUNT

  logic [3:0] point_count;

  always_comb begin
    point_count = '0;
    for (int i = 0; i < LANES; i++) begin
      point_count = point_count + 4'(lane_point_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perf_points <= '0;
    end
    else begin
      perf_points <= point_count;
    end
  end

endmodule
