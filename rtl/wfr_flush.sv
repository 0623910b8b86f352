// Flush: reads the tile out a bank pair a clock, decays the counts and streams them.
module wfr_flush (
  input  logic            clk,
  input  logic            rst_n,

  // HISTOGRAM SIDE
  input  logic            flush_start,
  input  logic [8:0]      flush_decay,
  input  logic [1:0]      flush_channel,
  input  logic [7:0]      flush_tile,
  output logic            flush_read,
  output logic [8:0]      flush_address,
  output logic [1:0]      flush_pair,
  input  logic [7:0][31:0] flush_data,  // zero but for the pair read three clocks earlier
  output logic            flush_end,

  // FLUSH STREAM
  output logic [63:0]     m_axis_flush_tdata,
  output logic            m_axis_flush_tvalid,
  input  logic            m_axis_flush_tready,
  output logic            m_axis_flush_tlast,
  output logic [10:0]     m_axis_flush_tuser
);

  // A read takes five clocks from the address flops to the buffer, so a full-rate stream
  // needs six entries.
  localparam int DEPTH = 6;

  logic [DEPTH-1:0]        occupied;       // thermometer, entry 0 drives the stream
  logic [DEPTH-1:0][63:0]  entry;
  logic [10:0]             sent;           // beats sent in this tile
  logic                    send;
  logic                    first;          // sent is 0
  logic                    last;           // sent is 2047
  logic [1:0]              channel;
  logic [7:0]              tile;

  assign send = occupied[0] && m_axis_flush_tready;

  // READ ISSUE
  // A read is issued only when the buffer has a place for it and for every read ahead of it.
  logic [11:0] read_index;                 // next beat to read, 2048 when idle
  logic [2:0]  outstanding;                // beats read and not yet sent
  logic        issue;

  assign issue = !read_index[11] && (outstanding < 3'(DEPTH) || send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 12'd2048;
      flush_read <= 1'b0;
      outstanding <= '0;
    end else begin
      if (flush_start) begin
        read_index <= '0;
      end else if (issue) begin
        read_index <= read_index + 12'd1;
      end
      flush_read <= issue;
      outstanding <= outstanding + {2'd0, issue} - {2'd0, send};
    end
  end

  // ADDRESS AND DECAY
  logic [8:0]  decay;

  always_ff @(posedge clk) begin
    flush_address <= {read_index[5:2], read_index[10:6]};
    flush_pair <= read_index[1:0];
    if (flush_start) begin
      decay <= flush_decay;
    end
  end

  // READS IN FLIGHT
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= flush_read;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // PAIR MERGE
  // Only the pair that was read drives its data, so the pairs are ORed. A pair select would fan out
  // to all 64 bits at the far end of wires that cross the bank array.
  logic [63:0] word;

  // The word loads only with a read's data; the buffer takes it under valid_4.
  always_ff @(posedge clk) begin
    if (valid_3)
      word <= {flush_data[1] | flush_data[3] | flush_data[5] | flush_data[7],
               flush_data[0] | flush_data[2] | flush_data[4] | flush_data[6]};
  end

  // DECAY
  logic [63:0] decayed;

  for (genvar count = 0; count < 4; count++) begin : gen_decay
    logic [24:0] product;

    assign product = word[16 * count +: 16] * decay;
    assign decayed[16 * count +: 16] = product[23:8];
  end

  // OUTPUT BUFFER
  logic [DEPTH:0] shifted;                 // occupancy after this cycle's send

  assign shifted = send ? {1'b0, occupied[DEPTH-1:1], 1'b1} : {occupied, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      sent <= '0;
      first <= 1'b1;
      last <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        occupied[i] <= shifted[i + 1] || (valid_4 && shifted[i]);
      end
      if (send) begin
        sent <= sent + 11'd1;
        first <= &sent;
        last <= sent == 11'd2046;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (send && occupied[i + 1]) begin
        entry[i] <= entry[i + 1];
      end else if (valid_4 && shifted[i] && !shifted[i + 1]) begin
        entry[i] <= decayed;
      end
    end
    if (valid_4 && shifted[DEPTH-1] && !shifted[DEPTH]) begin
      entry[DEPTH-1] <= decayed;
    end
  end

  always_ff @(posedge clk) begin
    flush_end <= send && last;
  end

  // STREAM
  // The tile and channel are copied every clock to give the port its own flops. The copy lags the
  // histogram by one clock, which is never seen on a beat, because they hold still from the flush
  // request until two clocks after the last beat.
  always_ff @(posedge clk) begin
    channel <= flush_channel;
    tile <= flush_tile;
  end

  assign m_axis_flush_tvalid = occupied[0];
  assign m_axis_flush_tdata = entry[0];
  assign m_axis_flush_tlast = last;
  assign m_axis_flush_tuser = {tile, channel, first};

endmodule
