// Four-word asynchronous FIFO from sample_clk to core_clk, reset as one unit.
// The write pointer is cleared only by the core reset, which clears the read side at the same time,
// so the read side never sees the Gray pointer move by more than one step. A sample reset stops
// the writer and flushes the read side, which then restarts the stream.
module vpt_sample_fifo (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  output logic        front_rst_n,
  output logic        front_ready,
  input  logic        write_valid,
  input  logic [31:0] write_data,

  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        stream_flush
);

  logic        pointer_rst_n;
  logic [2:0]  write_pointer;
  logic [2:0]  write_count;
  logic [2:0]  write_pointer_core;
  logic [2:0]  read_pointer;
  logic [2:0]  read_count;
  logic [2:0]  read_pointer_sample;
  logic        full;
  logic        sample_run;
  logic        read_ready;
  logic        not_empty;
  logic [31:0] storage [4];

  // sample-side resets
  vpt_reset_sync u_pointer_reset (
    .clk(sample_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pointer_rst_n)
  );

  vpt_reset_sync u_front_reset (
    .clk(sample_clk),
    .rst_n_in(core_rst_n & sample_rst_n),
    .test_mode(test_mode),
    .rst_n_out(front_rst_n)
  );

  // read side ready into sample_clk
  vpt_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ready_sync (
    .clk(sample_clk),
    .rst_n(front_rst_n),
    .d(read_ready),
    .q(front_ready)
  );

  // write side
  vpt_sync #(
    .WIDTH(3),
    .RESET_VALUE(3'b000)
  ) u_read_pointer_sync (
    .clk(sample_clk),
    .rst_n(pointer_rst_n),
    .d(read_pointer),
    .q(read_pointer_sample)
  );

  assign write_count = write_pointer ^ {1'b0, write_pointer[2:1]} ^ {2'b00, write_pointer[2]};
  assign full = (write_pointer == {~read_pointer_sample[2:1], read_pointer_sample[0]});

  always_ff @(posedge sample_clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      write_pointer <= '0;
    end else if (write_valid && !full) begin
      write_pointer <= (write_count + 3'd1) ^ ((write_count + 3'd1) >> 1);
    end
  end

  always_ff @(posedge sample_clk) begin
    if (write_valid && !full) begin
      storage[write_count[1:0]] <= write_data;
    end
  end

  // sample reset level into core_clk
  vpt_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sample_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(sample_rst_n),
    .q(sample_run)
  );

  assign read_ready = sample_run;
  assign stream_flush = !sample_run;

  // read side
  vpt_sync #(
    .WIDTH(3),
    .RESET_VALUE(3'b000)
  ) u_write_pointer_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(write_pointer),
    .q(write_pointer_core)
  );

  assign read_count = read_pointer ^ {1'b0, read_pointer[2:1]} ^ {2'b00, read_pointer[2]};
  assign not_empty = (read_pointer != write_pointer_core);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else if (!sample_run) begin
      read_pointer <= write_pointer_core;
      read_valid <= 1'b0;
    end else begin
      if (not_empty) begin
        read_pointer <= (read_count + 3'd1) ^ ((read_count + 3'd1) >> 1);
      end
      read_valid <= not_empty;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sample_run && not_empty) begin
      read_data <= storage[read_count[1:0]];
    end
  end

endmodule
