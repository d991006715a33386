// The lane as the partition drives it: a gated lane clock, read data from flops on the
// rising edge, and resets of at least RESET_CYCLES core cycles (46 unless set)
module lane_part_env (
  input  logic        reset_request_n,
  input  logic        start_choice,
  input  logic        disable_choice,
  input  logic [6:0]  slot,
  input  logic [1:0]  valid_choice,
  input  logic [3:0]  beat_i,
  input  logic [3:0]  beat_q,
  input  logic        memory_grant,
  input  logic [63:0] memory_read_choice,
  input  logic [3:0]  result_index,
  output logic        memory_request,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [63:0] memory_write_data,
  output logic        done,
  output logic [31:0] result_word,
  output logic [31:0] visible_result
);

  // Core clock, low in the first step and one rising edge every second step
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // A core reset of at least RESET_CYCLES cycles. The interface asks 400 ns, 46 cycles
  // at the slow grade.
`ifndef RESET_CYCLES
`define RESET_CYCLES 46
`endif
  logic rst_n;

  core_reset #(
    .CYCLES (`RESET_CYCLES)
  ) u_reset (
    .reset_request_n (reset_request_n),
    .rst_n           (rst_n)
  );

  // Pass start, lane clock enable and result flags, as the partition makes them
  logic pass_start;
  logic pass_enable;
  logic start;
  logic clock_on;
  logic lane_clk;
  logic lane_enabled;
  logic results_ready;

  // RESULT_GATING starts a pass only once the results of the last one are ready,
  // since the sequencer sends no pass start before they are read, and also lets a
  // pass start leave the lane disabled
`ifdef RESULT_GATING
  assign pass_start = (start_choice || disable_choice) && results_ready;
  assign pass_enable = start_choice;
`else
  assign pass_start = start_choice;
  assign pass_enable = 1'b1;
`endif

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      clock_on <= 1'b0;
      lane_enabled <= 1'b0;
      results_ready <= 1'b1;
    end else begin
      start <= pass_start && pass_enable;
      if (pass_start && pass_enable) begin
        clock_on <= 1'b1;
      end else if (done) begin
        clock_on <= 1'b0;
      end
      if (pass_start) begin
        lane_enabled <= pass_enable;
        results_ready <= !pass_enable;
      end else if (done) begin
        results_ready <= 1'b1;
      end
    end
  end

  // Lane clock gate, written out since the lane's own wrapper is not read as a module
  logic clock_on_latched;

  always_latch begin
    if (!clk) begin
      clock_on_latched = clock_on;
    end
  end

  assign lane_clk = clk & clock_on_latched;

  // The context memory drives the read data from flops on the rising edge, so the
  // data holds for a whole core cycle. The control run takes free data in every step,
  // which no partition can give.
  logic [63:0] memory_read_data;

`ifdef FREE_READ_DATA
  assign memory_read_data = memory_read_choice;
`else
  always @(posedge clk) begin
    memory_read_data <= memory_read_choice;
  end
`endif

  // Thermometer valid mask (00, 01 or 11)
  logic [1:0] beat_valid;

  assign beat_valid = {valid_choice[1], valid_choice[1] | valid_choice[0]};

  vpt_lane u_lane (
    .clk               (lane_clk),
    .free_clk          (clk),
    .clock_on          (clock_on),
    .scan_en           (1'b0),
    .rst_n             (rst_n),
    .start             (start),
    .slot              (slot),
    .beat_valid        (beat_valid),
    .beat_i            (beat_i),
    .beat_q            (beat_q),
    .memory_request    (memory_request),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data),
    .memory_grant      (memory_grant),
    .memory_read_data  (memory_read_data),
    .done              (done),
    .result_index      (result_index),
    .result_word       (result_word)
  );

  // A RESULT streams the lane's words only while its results are ready, and a disabled
  // lane's words are 0
  assign visible_result = (results_ready && lane_enabled) ? result_word : 32'd0;

endmodule
