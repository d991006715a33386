// The lane proofs' result on the miter of two partitions whose lanes are black boxes:
// each copy's result words are free, and equal while the lane's results are ready and
// the lane is enabled, which is where the lane proof compares them
module rate_gate_part_rules (
  input  logic        reset_request_n,
  input  logic [1:0]  smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  input  logic        pass_start_choice,
  input  logic [6:0]  pass_slot,
  input  logic [1:0]  pass_enable,
  input  logic        ctx_valid_choice,
  input  logic        ctx_lane,
  input  logic [2:0]  ctx_op,
  input  logic [8:0]  ctx_addr,
  input  logic [31:0] ctx_wdata
);

  logic [1:0]       lane_enabled;
  logic [1:0]       lane_results_ready;
  logic [1:0][31:0] design_word;
  logic [1:0][31:0] copy_word;

  miter u_miter (
    .reset_request_n                (reset_request_n),
    .smp_valid                      (smp_valid),
    .smp_i                          (smp_i),
    .smp_q                          (smp_q),
    .pass_start_choice              (pass_start_choice),
    .pass_slot                      (pass_slot),
    .pass_enable                    (pass_enable),
    .ctx_valid_choice               (ctx_valid_choice),
    .ctx_lane                       (ctx_lane),
    .ctx_op                         (ctx_op),
    .ctx_addr                       (ctx_addr),
    .ctx_wdata                      (ctx_wdata),
    .\u_part.lane_enabled           (lane_enabled),
    .\u_part.lane_results_ready     (lane_results_ready),
    .\u_part.lane_result_word_gold  (design_word),
    .\u_part.lane_result_word_gate  (copy_word)
  );

  always @* begin
    for (int l = 0; l < 2; l++) begin
      if (lane_results_ready[l] && lane_enabled[l]) begin
        assume (design_word[l] == copy_word[l]);
      end
    end
  end

endmodule
