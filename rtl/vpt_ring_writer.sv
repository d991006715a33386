// Ring writer: stores stream words in the 3,072-word ring and finds epoch boundaries.
// An epoch is 10,230 samples, so it ends inside a word and the next epoch starts at the
// following sample of that word. A stream flush restarts the counts at the current write
// address without moving it, so an epoch that is being replayed stays intact.
module vpt_ring_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        stream_flush,

  output logic [5:0]  ring_write_enable,
  output logic [8:0]  ring_write_row,
  output logic [31:0] ring_write_data,

  output logic [11:0] stream_base,
  output logic [31:0] stream_words,
  output logic        epoch_complete,
  output logic [11:0] epoch_address,
  output logic [2:0]  epoch_offset
);

  localparam int unsigned RING_WORDS = 3072;
  localparam int unsigned EPOCH_SAMPLES = 10230;

  logic        write;
  logic [11:0] address;
  logic [11:0] address_next;
  logic [13:0] remaining;
  logic        epoch_end;
  logic [11:0] start_address;
  logic [2:0]  start_offset;
  logic        low_words_full;
  logic        count_update;
  logic        count_clk;

  assign write = word_valid && !stream_flush;
  assign address_next = (address == 12'(RING_WORDS - 1)) ? 12'd0 : address + 12'd1;
  assign epoch_end = (remaining <= 14'd8);

  // SRAM select and row
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      ring_write_enable[k] = write && (address[11:9] == 3'(k));
    end
  end

  assign ring_write_row = address[8:0];
  assign ring_write_data = word_data;

  // Address and counts load only with a word or a flush, so one gate serves them. The flush is a
  // synchronous clear and must open the gate, or a sample reset would not restart the epoch count.
  assign count_update = write || stream_flush;

  vpt_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_update),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  // write address, cleared only by the core reset
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (write) begin
      address <= address_next;
    end
  end

  // stream and epoch counts
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_base <= '0;
      stream_words <= '0;
      low_words_full <= 1'b0;
      remaining <= 14'(EPOCH_SAMPLES);
      start_address <= '0;
      start_offset <= '0;
      epoch_address <= '0;
      epoch_offset <= '0;
    end else if (stream_flush) begin
      stream_base <= address;
      stream_words <= '0;
      low_words_full <= 1'b0;
      remaining <= 14'(EPOCH_SAMPLES);
      start_address <= address;
      start_offset <= '0;
    end else if (write) begin
      // the word count carries between its halves through a flag, which keeps the adder short
      stream_words[15:0] <= stream_words[15:0] + 16'd1;
      low_words_full <= (stream_words[15:0] == 16'hFFFE);
      if (low_words_full) begin
        stream_words[31:16] <= stream_words[31:16] + 16'd1;
      end
      if (epoch_end) begin
        remaining <= remaining + 14'(EPOCH_SAMPLES - 8);
        epoch_address <= start_address;
        epoch_offset <= start_offset;
        start_address <= remaining[3] ? address_next : address;
        start_offset <= remaining[2:0];
      end else begin
        remaining <= remaining - 14'd8;
      end
    end
  end

  // One-cycle pulse on the free clock. Under the gate it would hold until the next word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_complete <= 1'b0;
    end else begin
      epoch_complete <= write && epoch_end;
    end
  end

endmodule
