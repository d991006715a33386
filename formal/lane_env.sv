// The lane with its inputs held to the interface rules, and a reset in the first cycle
module lane_env (
  input  logic        reset_request_n,
  input  logic        start,
  input  logic [6:0]  slot,
  input  logic [1:0]  valid_choice,
  input  logic [3:0]  beat_i,
  input  logic [3:0]  beat_q,
  input  logic        memory_grant,
  input  logic [63:0] memory_read_data,
  input  logic [3:0]  result_index,
  output logic        memory_request,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [63:0] memory_write_data,
  output logic        done,
  output logic [31:0] result_word
);

  logic       rst_n;
  logic [1:0] beat_valid;

  // Core clock, low in the first step and one rising edge every second step
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Every flop starts at any value, so rst_n is low in the first step and free after it
  assign rst_n = reset_request_n && !$initstate;

  // The valid mask of a beat is a thermometer code (00, 01 or 11). The control run
  // takes both bits as they come, which also allows 10.
`ifdef ANY_VALID_MASK
  assign beat_valid = valid_choice;
`else
  assign beat_valid = {valid_choice[1], valid_choice[1] | valid_choice[0]};
`endif

  vpt_lane u_lane (
    .clk               (clk),
    .free_clk          (clk),
    .clock_on          (1'b1),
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

endmodule
