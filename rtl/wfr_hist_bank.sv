// Histogram bank: two 16-bit saturating counts a word, updated by read-modify-write.
module wfr_hist_bank (
  input  logic        clk,
  input  logic [8:0]  address,      // {group, column}
  input  logic [1:0]  mask,         // beat rows of this bank, zero for a bubble
  input  logic        flush,        // read the word out, then clear it
  input  logic        clear,        // clear the word
  output logic [31:0] flush_data,   // word of a flush read, zero in other clocks
  output logic        saturated     // a beat hit a count that held 65,535
);

  // DISTRIBUTION REGISTER
  logic        read_enable;
  logic [8:0]  read_address;
  logic [1:0]  mask_1;
  logic        flush_1;
  logic        zero_1;

  // The address loads only for a read or a clear, the only clocks that use it.
  always_ff @(posedge clk) begin
    read_enable <= |mask || flush;
    if (|mask || flush || clear)
      read_address <= address;
    mask_1 <= mask;
    flush_1 <= flush;
    zero_1 <= flush || clear;
  end

  // READ IN FLIGHT
  logic [8:0]  address_2;
  logic [1:0]  mask_2;
  logic [8:0]  address_3;
  logic [1:0]  mask_3;
  logic        flush_2;
  logic        flush_3;             // read_data holds a flush read
  logic [31:0] memory_data;
  logic [31:0] read_data;

  // Addresses and read data move only with a read; a bubble leaves them as they were, and
  // nothing reads them under a bubble.
  always_ff @(posedge clk) begin
    mask_2 <= mask_1;
    flush_2 <= flush_1;
    mask_3 <= mask_2;
    flush_3 <= flush_2;
    if (|mask_1)
      address_2 <= read_address;
    if (|mask_2)
      address_3 <= address_2;
    if (|mask_2 || flush_2)
      read_data <= memory_data;
  end

  // FLUSH OUTPUT
  // The flush ORs the banks' outputs with no select, so each bank gates its own word beside its
  // flops. The gate follows the capture flops, which stay straight on DOUT.
  assign flush_data = flush_3 ? read_data : '0;

  // FORWARDING
  // The write register and both history registers hold the three words whose writes the
  // read missed. The oldest of them commits on the edge at which the read samples, and the
  // macro returns unknown data for that collision, so a match must never take read_data.
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        history1_enable;
  logic [8:0]  history1_address;
  logic [31:0] history1_data;
  logic        history2_enable;
  logic [8:0]  history2_address;
  logic [31:0] history2_data;
  logic        hit_write;
  logic        hit_history1;
  logic        hit_history2;
  logic [31:0] base;

  assign hit_write = write_enable && write_address == address_3;
  assign hit_history1 = history1_enable && history1_address == address_3;
  assign hit_history2 = history2_enable && history2_address == address_3;

  always_comb begin
    if (hit_write) begin
      base = write_data;
    end else if (hit_history1) begin
      base = history1_data;
    end else if (hit_history2) begin
      base = history2_data;
    end else begin
      base = read_data;
    end
  end

  // SATURATING ADD
  logic        increment_low;
  logic        increment_high;
  logic [31:0] update;

  assign increment_low = mask_3[0] && base[15:0] != 16'hFFFF;
  assign increment_high = mask_3[1] && base[31:16] != 16'hFFFF;
  assign update[15:0] = base[15:0] + {15'd0, increment_low};
  assign update[31:16] = base[31:16] + {15'd0, increment_high};

  // SATURATION EVENT
  // Taken from the add's own enables, so each count's compare gains one load and the bypass
  // mux none.
  always_ff @(posedge clk) begin
    saturated <= (mask_3[0] && !increment_low) || (mask_3[1] && !increment_high);
  end

  // WRITE AND HISTORY REGISTERS
  // Each word and address loads only with a write behind it: the enables say when they are read.
  always_ff @(posedge clk) begin
    write_enable <= zero_1 || |mask_3;
    if (zero_1) begin
      write_address <= read_address;
      write_data <= '0;
    end else if (|mask_3) begin
      write_address <= address_3;
      write_data <= update;
    end
    history1_enable <= write_enable;
    history2_enable <= history1_enable;
    if (write_enable) begin
      history1_address <= write_address;
      history1_data <= write_data;
    end
    if (history1_enable) begin
      history2_address <= history1_address;
      history2_data <= history1_data;
    end
  end

  // MEMORY
  wfr_sram_2p512x32 u_ram (
    .clk    (clk),
    .a_men  (read_enable),
    .a_wen  (1'b0),
    .a_ren  (read_enable),
    .a_addr (read_address),
    .a_din  (32'd0),
    .a_dout (memory_data),
    .b_men  (write_enable),
    .b_wen  (write_enable),
    .b_ren  (1'b0),
    .b_addr (write_address),
    .b_din  (write_data),
    .b_dout ()
  );

endmodule
