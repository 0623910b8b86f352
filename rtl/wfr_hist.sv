// Histogram: beat distribution over eight banks, flush decisions and the clear pass.
module wfr_hist
  import wfr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // BEATS
  input  logic            beat_valid,
  output logic            beat_ready,
  input  kind_t           beat_kind,
  input  logic [4:0]      beat_col,
  input  logic [3:0]      beat_group,
  input  logic [15:0]     beat_mask,
  input  batch_t          beat_batch,

  // CONTROL AND STATUS
  input  logic            flush_cmd,
  input  logic [8:0]      decay,
  input  logic            draw_start,
  output logic            core_ready,
  output logic            flush_pending,
  output logic            flush_done,
  output logic            hist_busy,
  output logic            perf_beat,
  output logic            perf_draw,
  output logic            saturated,

  // FLUSH
  output logic            flush_start,
  output logic [8:0]      flush_decay,
  output logic [1:0]      flush_channel,
  output logic [7:0]      flush_tile,
  input  logic            flush_read,
  input  logic [8:0]      flush_address,
  input  logic [1:0]      flush_pair,
  output logic [7:0][31:0] flush_data,
  input  logic            flush_end
);

  // STATE
  logic        clearing;
  logic [8:0]  clear_address;
  logic        flushing;
  logic        command_pending;
  logic        batch_open;
  logic        holds_data;
  logic [1:0]  held_channel;
  logic [7:0]  held_tile;
  // Batches drawn whose end is not yet taken. Each such batch but the window's and the open one holds
  // its start and end markers between the window's output register and this unit's input register, 17
  // places in all (window 1, group register 1, point FIFO 8, span stages 4, beat FIFO 2, input 1), so
  // at most nine are under way; four bits hold them.
  logic [3:0]  draws;

  // INPUT REGISTER
  logic        input_valid;
  kind_t       input_kind;
  logic [8:0]  input_address;
  logic [15:0] input_mask;
  logic [1:0]  input_channel;
  logic [7:0]  input_tile;
  logic        input_flush;

  // DECISIONS
  logic        running;
  logic        command_now;
  logic        start_blocked;
  logic        take;
  logic        take_points;
  logic        take_start;
  logic        take_end;
  logic        flush_request;

  assign running = !clearing && !flushing;
  assign command_now = command_pending && !batch_open;
  assign start_blocked = input_kind == KIND_START && holds_data
                         && (input_channel != held_channel || input_tile != held_tile);
  assign take = input_valid && running && !command_now && !start_blocked;
  assign take_points = take && input_kind == KIND_POINTS;
  assign take_start = take && input_kind == KIND_START;
  assign take_end = take && input_kind == KIND_END;
  assign flush_request = running && (command_now || (input_valid && start_blocked) || (take_end && input_flush));

  assign beat_ready = running && (!input_valid || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= (beat_valid && beat_ready) || (input_valid && !take);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_ready) begin
      input_kind <= beat_kind;
      input_address <= {beat_group, beat_col};
      input_mask <= beat_mask;
      input_channel <= beat_batch.channel;
      input_tile <= beat_batch.tile;
      input_flush <= beat_batch.flush;
    end
  end

  // TILE AND FLUSH CONTROL
  // The banks need no drain wait before a flush. flush_start rises at least one edge after the
  // last beat reaches the banks, and its first read samples four edges later, one edge after
  // that beat has committed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      command_pending <= 1'b0;
      batch_open <= 1'b0;
      holds_data <= 1'b0;
      held_channel <= '0;
      held_tile <= '0;
      draws <= '0;
      flush_start <= 1'b0;
      perf_beat <= 1'b0;
    end else begin
      flushing <= flush_request || (flushing && !flush_end);
      command_pending <= (command_pending || (flush_cmd && !flushing)) && !flush_request;
      if (take_start) begin
        batch_open <= 1'b1;
        held_channel <= input_channel;
        held_tile <= input_tile;
      end else if (take_end) begin
        batch_open <= 1'b0;
      end
      if (flush_request) begin
        holds_data <= 1'b0;
      end else if (take_points) begin
        holds_data <= 1'b1;
      end
      draws <= draws + 4'(draw_start) - 4'(take_end);
      flush_start <= flush_request;
      perf_beat <= take_points;
    end
  end

  // CLEAR PASS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing <= clear_address != 9'd511;
      clear_address <= clear_address + 9'd1;
    end
  end

  // BANKS
  logic [8:0]  bank_address;

  always_comb begin
    if (clearing) begin
      bank_address = clear_address;
    end else if (flushing) begin
      bank_address = flush_address;
    end else begin
      bank_address = input_address;
    end
  end

  logic [7:0]  bank_saturated;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    wfr_hist_bank u_bank (
      .clk        (clk),
      .address    (bank_address),
      .mask       (take_points ? input_mask[2 * bank +: 2] : 2'b00),
      .flush      (flush_read && flush_pair == 2'(bank / 2)),
      .clear      (clearing),
      .flush_data (flush_data[bank]),
      .saturated  (bank_saturated[bank])
    );
  end

  // SATURATION EVENTS
  // The banks sit east and the registers north, so the eight events meet in two registered stages.
  logic [1:0]  saturated_half;

  always_ff @(posedge clk) begin
    saturated_half[0] <= |bank_saturated[3:0];
    saturated_half[1] <= |bank_saturated[7:4];
    saturated <= |saturated_half;
  end

  // OUTPUTS
  assign core_ready = !clearing;
  assign hist_busy = clearing || flushing;
  assign flush_pending = command_pending || flushing;
  assign flush_done = flush_end;
  assign flush_decay = decay;
  assign flush_channel = held_channel;
  assign flush_tile = held_tile;
  assign perf_draw = draws != 4'd0 && !hist_busy;

endmodule
