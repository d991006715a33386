// Rules that relate the lane to its copy with the inverted rate clock, on the miter of
// the lane whose results are gated as the partition gates them. Stage 1 ties the lane's
// control to the harness, and each later rule names the lane states in which one
// register of the primary carrier's rate path may differ between the copies. The sums
// then agree wherever a RESULT can read them or FINISH wipes them, which gives the
// miter's comparisons of stage 7.
module rate_gate_rules (
  input  logic        reset_request_n,
  input  logic        start_choice,
  input  logic        disable_choice,
  input  logic [6:0]  slot,
  input  logic [1:0]  valid_choice,
  input  logic [3:0]  beat_i,
  input  logic [3:0]  beat_q,
  input  logic        memory_grant,
  input  logic [63:0] memory_read_choice,
  input  logic [3:0]  result_index
);

  // RULE_STAGE n asserts the rules of stage n and assumes those of the stages before
  // it, which have been proved without it. Without RULE_STAGE every rule is asserted.
`ifdef RULE_STAGE
`define RULE(stage, label, expression) \
  if (`RULE_STAGE > stage) begin \
    assume (expression); \
  end else if (`RULE_STAGE == stage) begin \
    label: assert (expression); \
  end
`else
`define RULE(stage, label, expression) label: assert (expression)
`endif

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] LOAD = 4'd1;
  localparam logic [3:0] LOAD_WAIT = 4'd2;
  localparam logic [3:0] PREPARE = 4'd3;

  // Signals of both copies
  logic [3:0]  state;
  logic        primary;
  logic        seen_beat;
  logic [2:0]  tag_valid;
  logic [11:0] tag_words;
  logic [2:0]  request_index;
  logic [2:0]  valid;
  logic        start;
  logic        clock_on;
  logic        results_ready;
  logic        lane_enabled;
  logic        clk;
  logic        primary_carrier_load;
  logic [63:0] memory_read_data;

  // Signals of each copy, design first
  logic [1:0][31:0]  rate;
  logic [1:0][31:0]  phase;
  logic [1:0][13:0]  sample_phase;
  logic [1:0][13:0]  primary_carrier;
  logic [1:0][21:0]  replica;
  logic [1:0][23:0]  residual;
  logic [1:0][23:0]  mix;
  logic [1:0][103:0] beats;
  logic [1:0][207:0] sums;
  logic [1:0][1:0]   kept_signs;

  // Replica and mixer products of sample 1: the design's, the copy's own, and the one
  // that the copy takes
  logic [1:0][17:0] replica_product;
  logic [1:0][18:0] mix_sum;
  logic [17:0]      copy_replica_own_i;
  logic [17:0]      copy_replica_own_q;
  logic [18:0]      copy_mix_own_i;
  logic [18:0]      copy_mix_own_q;
  logic [17:0]      copy_replica_i;
  logic [17:0]      copy_replica_q;
  logic [18:0]      copy_mix_i;
  logic [18:0]      copy_mix_q;

  miter u_miter (
    .reset_request_n                                     (reset_request_n),
    .start_choice                                        (start_choice),
    .disable_choice                                      (disable_choice),
    .slot                                                (slot),
    .valid_choice                                        (valid_choice),
    .beat_i                                              (beat_i),
    .beat_q                                              (beat_q),
    .memory_grant                                        (memory_grant),
    .memory_read_choice                                  (memory_read_choice),
    .result_index                                        (result_index),
    .\u_lane.state                                       (state),
    .\u_lane.primary                                     (primary),
    .\u_lane.seen_beat                                   (seen_beat),
    .\u_lane.tag_valid                                   (tag_valid),
    .\u_lane.tag_word[0]                                 (tag_words),
    .\u_lane.request_index                               (request_index),
    .\u_lane.g_sample[1].u_path.valid_1                  (valid[0]),
    .\u_lane.g_sample[1].u_path.valid_2                  (valid[1]),
    .\u_lane.g_sample[1].u_path.valid_3                  (valid[2]),
    .\start                                              (start),
    .\clock_on                                           (clock_on),
    .\results_ready                                      (results_ready),
    .\lane_enabled                                       (lane_enabled),
    .\clk                                                (clk),
    .\u_lane.load_primary_carrier                        (primary_carrier_load),
    .\memory_read_data                                   (memory_read_data),
    .\u_lane.u_primary_carrier.rate_gold                 (rate[0]),
    .\u_lane.u_primary_carrier.rate_gate                 (rate[1]),
    .\u_lane.u_primary_carrier.phase_gold                (phase[0]),
    .\u_lane.u_primary_carrier.phase_gate                (phase[1]),
    .\u_lane.u_primary_carrier.sample_phase_gold         (sample_phase[0]),
    .\u_lane.u_primary_carrier.sample_phase_gate         (sample_phase[1]),
    .\u_lane.g_sample[1].u_path.primary_sine_2_gold      (primary_carrier[0][6:0]),
    .\u_lane.g_sample[1].u_path.primary_cosine_2_gold    (primary_carrier[0][13:7]),
    .\u_lane.g_sample[1].u_path.primary_sine_2_gate      (primary_carrier[1][6:0]),
    .\u_lane.g_sample[1].u_path.primary_cosine_2_gate    (primary_carrier[1][13:7]),
    .\u_lane.g_sample[1].u_path.replica_i_3_gold         (replica[0][10:0]),
    .\u_lane.g_sample[1].u_path.replica_q_3_gold         (replica[0][21:11]),
    .\u_lane.g_sample[1].u_path.replica_i_3_gate         (replica[1][10:0]),
    .\u_lane.g_sample[1].u_path.replica_q_3_gate         (replica[1][21:11]),
    .\u_lane.g_sample[1].u_path.residual_i_4_gold        (residual[0][11:0]),
    .\u_lane.g_sample[1].u_path.residual_q_4_gold        (residual[0][23:12]),
    .\u_lane.g_sample[1].u_path.residual_i_4_gate        (residual[1][11:0]),
    .\u_lane.g_sample[1].u_path.residual_q_4_gate        (residual[1][23:12]),
    .\u_lane.g_sample[1].u_path.mix_i_gold               (mix[0][11:0]),
    .\u_lane.g_sample[1].u_path.mix_q_gold               (mix[0][23:12]),
    .\u_lane.g_sample[1].u_path.mix_i_gate               (mix[1][11:0]),
    .\u_lane.g_sample[1].u_path.mix_q_gate               (mix[1][23:12]),
    .\u_lane.u_correlator.early_i_beat_gold              (beats[0][12:0]),
    .\u_lane.u_correlator.early_q_beat_gold              (beats[0][25:13]),
    .\u_lane.u_correlator.late_i_beat_gold               (beats[0][38:26]),
    .\u_lane.u_correlator.late_q_beat_gold               (beats[0][51:39]),
    .\u_lane.u_correlator.prompt_i_a_beat_gold           (beats[0][64:52]),
    .\u_lane.u_correlator.prompt_q_a_beat_gold           (beats[0][77:65]),
    .\u_lane.u_correlator.prompt_i_b_beat_gold           (beats[0][90:78]),
    .\u_lane.u_correlator.prompt_q_b_beat_gold           (beats[0][103:91]),
    .\u_lane.u_correlator.early_i_beat_gate              (beats[1][12:0]),
    .\u_lane.u_correlator.early_q_beat_gate              (beats[1][25:13]),
    .\u_lane.u_correlator.late_i_beat_gate               (beats[1][38:26]),
    .\u_lane.u_correlator.late_q_beat_gate               (beats[1][51:39]),
    .\u_lane.u_correlator.prompt_i_a_beat_gate           (beats[1][64:52]),
    .\u_lane.u_correlator.prompt_q_a_beat_gate           (beats[1][77:65]),
    .\u_lane.u_correlator.prompt_i_b_beat_gate           (beats[1][90:78]),
    .\u_lane.u_correlator.prompt_q_b_beat_gate           (beats[1][103:91]),
    .\u_lane.u_correlator.early_i_sum_gold               (sums[0][25:0]),
    .\u_lane.u_correlator.early_q_sum_gold               (sums[0][51:26]),
    .\u_lane.u_correlator.late_i_sum_gold                (sums[0][77:52]),
    .\u_lane.u_correlator.late_q_sum_gold                (sums[0][103:78]),
    .\u_lane.u_correlator.prompt_i_a_gold                (sums[0][129:104]),
    .\u_lane.u_correlator.prompt_q_a_gold                (sums[0][155:130]),
    .\u_lane.u_correlator.prompt_i_b_gold                (sums[0][181:156]),
    .\u_lane.u_correlator.prompt_q_b_gold                (sums[0][207:182]),
    .\u_lane.u_correlator.early_i_sum_gate               (sums[1][25:0]),
    .\u_lane.u_correlator.early_q_sum_gate               (sums[1][51:26]),
    .\u_lane.u_correlator.late_i_sum_gate                (sums[1][77:52]),
    .\u_lane.u_correlator.late_q_sum_gate                (sums[1][103:78]),
    .\u_lane.u_correlator.prompt_i_a_gate                (sums[1][129:104]),
    .\u_lane.u_correlator.prompt_q_a_gate                (sums[1][155:130]),
    .\u_lane.u_correlator.prompt_i_b_gate                (sums[1][181:156]),
    .\u_lane.u_correlator.prompt_q_b_gate                (sums[1][207:182]),
    .\u_lane.kept_sign_a_negative_gold                   (kept_signs[0][0]),
    .\u_lane.kept_sign_b_negative_gold                   (kept_signs[0][1]),
    .\u_lane.kept_sign_a_negative_gate                   (kept_signs[1][0]),
    .\u_lane.kept_sign_b_negative_gate                   (kept_signs[1][1]),
    .\u_lane.g_sample[1].u_path.replica_i_product_gold   (replica_product[0]),
    .\u_lane.g_sample[1].u_path.replica_q_product_gold   (replica_product[1]),
    .\u_lane.g_sample[1].u_path.mix_i_sum_gold           (mix_sum[0]),
    .\u_lane.g_sample[1].u_path.mix_q_sum_gold           (mix_sum[1]),
    .\u_lane.g_sample[1].u_path.replica_i_product_gate   (copy_replica_own_i),
    .\u_lane.g_sample[1].u_path.replica_q_product_gate   (copy_replica_own_q),
    .\u_lane.g_sample[1].u_path.mix_i_sum_gate           (copy_mix_own_i),
    .\u_lane.g_sample[1].u_path.mix_q_sum_gate           (copy_mix_own_q),
    .\u_lane.g_sample[1].u_path.replica_i_product_gate.i (copy_replica_i),
    .\u_lane.g_sample[1].u_path.replica_q_product_gate.i (copy_replica_q),
    .\u_lane.g_sample[1].u_path.mix_i_sum_gate.i         (copy_mix_i),
    .\u_lane.g_sample[1].u_path.mix_q_sum_gate.i         (copy_mix_q)
  );

  // Both copies start in the same state. The registers left out of the merge start at
  // any value, but at the same one in each copy. UNEQUAL_START lets them differ.
  always @* begin
`ifndef UNEQUAL_START
    if ($initstate) begin
      assume (rate[0] == rate[1] && phase[0] == phase[1] && sample_phase[0] == sample_phase[1]
              && primary_carrier[0] == primary_carrier[1] && replica[0] == replica[1]
              && residual[0] == residual[1] && mix[0] == mix[1] && beats[0] == beats[1]
              && sums[0] == sums[1] && kept_signs[0] == kept_signs[1]);
    end
`endif
  end

  // Equal operands give equal products
  assign copy_replica_i = primary_carrier[0][13:7] == primary_carrier[1][13:7] ? replica_product[0]
                                                                               : copy_replica_own_i;
  assign copy_replica_q = primary_carrier[0][6:0] == primary_carrier[1][6:0] ? replica_product[1]
                                                                             : copy_replica_own_q;
  assign copy_mix_i = residual[0] == residual[1] ? mix_sum[0] : copy_mix_own_i;
  assign copy_mix_q = residual[0] == residual[1] ? mix_sum[1] : copy_mix_own_q;

  // Lane states and the primary's load. Tag word i of the load pipeline sits in bits
  // 3i + 2 to 3i, and tag 3 is the primary carrier's word.
  logic idle;
  logic load;
  logic load_wait;
  logic prepare;
  logic tags_pending;
  logic two_tags_pending;
  logic primary_carrier_pending;
  logic readable;
  logic [2:0] issued;

  assign idle = state == IDLE;
  assign load = state == LOAD;
  assign load_wait = state == LOAD_WAIT;
  assign prepare = state == PREPARE;
  assign tags_pending = tag_valid != 3'd0;
  assign two_tags_pending = tag_valid == 3'b011 || tag_valid == 3'b101 || tag_valid == 3'b110 || tag_valid == 3'b111;
  assign primary_carrier_pending = (tag_valid[0] && tag_words[2:0] == 3'd3)
                                || (tag_valid[1] && tag_words[5:3] == 3'd3)
                                || (tag_valid[2] && tag_words[8:6] == 3'd3);
  assign readable = results_ready && lane_enabled;
  assign issued = load ? request_index - 3'd1 : (primary ? 3'd2 : 3'd5);

  always @* begin
    // Lane control, as the partition drives it
    `RULE(1, state_named, state <= 4'd9);
    `RULE(1, start_with_clock, !(idle && clock_on) || start);
    `RULE(1, start_when_idle, !start || (idle && clock_on && lane_enabled && !results_ready));
    `RULE(1, clock_on_in_pass, idle || (clock_on && lane_enabled && !results_ready));
    `RULE(1, readable_when_idle, !readable || idle);
    `RULE(1, seen_beat_clear, !(load || load_wait || prepare) || !seen_beat);
    `RULE(1, tags_in_loads, load || load_wait || tag_valid == 3'd0);
    `RULE(1, primary_carrier_last, !(load_wait && primary_carrier_pending) || tag_valid == 3'b111);

    // The load tags in flight are the last requests issued, youngest in entry 0
    `RULE(1, tags_in_flight, (!tag_valid[0] || tag_words[2:0] == issued)
                            && (!tag_valid[1] || tag_words[5:3] == (tag_valid[0] ? tag_words[2:0] - 3'd1 : issued))
                            && (!tag_valid[2] || tag_words[8:6] == (tag_valid[1] ? tag_words[5:3] - 3'd1
                                                                   : (tag_valid[0] ? tag_words[2:0] - 3'd1 : issued))));
    `RULE(1, requests_counted, idle || request_index <= ((load && !primary) ? 3'd5 : 3'd2));
    `RULE(1, no_tags_before_request, !(load && request_index == 3'd0) || tag_valid == 3'd0);

    // Samples of the stopped sample path leave it within the loads, which take three
    // cycles at least
    `RULE(1, sample_path_loading, !load || (!valid[0] && (request_index == 3'd0 || !valid[1])
                                           && (request_index < 3'd2 || !valid[2])));
    `RULE(1, sample_path_empty, !(load_wait || prepare) || valid == 3'b000);

    // Rate path, stage by stage. The copy takes the word at the falling edge of its
    // load cycle, and the read data holds for the whole cycle.
    `RULE(2, copy_rate_loaded, clk || !clock_on || !primary_carrier_load || rate[1] == memory_read_data[31:0]);
    `RULE(2, rate_differs, rate[0] == rate[1] || idle || primary || primary_carrier_pending
                          || (load && request_index <= 3'd3));
    `RULE(2, phase_same, phase[0] == phase[1]);
    `RULE(2, sample_0_same, sample_phase[0][6:0] == sample_phase[1][6:0]);
    `RULE(3, sample_1_differs, sample_phase[0][13:7] == sample_phase[1][13:7] || idle || load || primary
                              || (load_wait && two_tags_pending));
    `RULE(3, carrier_differs, primary_carrier[0] == primary_carrier[1] || idle || load || primary
                             || (load_wait && tags_pending));
    `RULE(4, replica_differs, replica[0] == replica[1] || idle || load || load_wait);
    `RULE(5, residual_differs, residual[0] == residual[1] || idle || load);
    `RULE(5, mix_differs, mix[0] == mix[1] || idle || load || load_wait);
    `RULE(6, beats_differ, beats[0] == beats[1] || load || load_wait || prepare || (idle && !readable));
    `RULE(6, sums_differ, sums[0] == sums[1] || load || (idle && !readable));
    `RULE(7, kept_signs_same, kept_signs[0] == kept_signs[1]);
  end

  // RULE_COVER shows that the rules, all assumed, leave the copies' difference reachable:
  // the rates differ after a reset, and a secondary pass runs its beats
`ifdef RULE_COVER
  always @* begin
    rates_differ: cover (rate[0] != rate[1] && idle);
    secondary_beats: cover (state == 4'd4 && !primary && seen_beat);
  end
`endif

endmodule
