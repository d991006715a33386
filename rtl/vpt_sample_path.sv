// One sample's datapath from carrier phases to the mixed residual. It rebuilds
// the primary's replica, subtracts it from the sample and mixes the residual
// with the conjugate of the slot's own carrier, one pipeline stage per step.
module vpt_sample_path (
  input  logic                clk,
  input  logic                replica_enable,
  input  logic [9:0]          replica_amplitude,
  input  logic                primary_sign_a_negative,
  input  logic                primary_sign_b_negative,
  input  logic                beat_valid,
  input  logic [1:0]          beat_code_i,
  input  logic [1:0]          beat_code_q,
  input  logic [6:0]          own_phase,
  input  logic [6:0]          primary_phase,
  input  logic                primary_chip,
  input  logic                primary_part_b,
  input  logic                chip_early,
  input  logic                chip_prompt,
  input  logic                chip_late,
  input  logic                part_b,
  output logic signed [11:0]  mix_i,
  output logic signed [11:0]  mix_q,
  output logic                mix_chip_early,
  output logic                mix_chip_prompt,
  output logic                mix_chip_late,
  output logic                mix_part_b
);

  // Sample codes beside the NCO outputs, stage 1
  logic       valid_1;
  logic [1:0] code_i_1;
  logic [1:0] code_q_1;

  always_ff @(posedge clk) begin
    valid_1 <= beat_valid;
    code_i_1 <= beat_code_i;
    code_q_1 <= beat_code_q;
  end

  // Primary carrier and replica sign, stage 2
  logic signed [6:0] primary_sine;
  logic signed [6:0] primary_cosine;
  logic              valid_2;
  logic [1:0]        code_i_2;
  logic [1:0]        code_q_2;
  logic [6:0]        own_phase_2;
  logic              replica_negative_2;
  logic              chip_early_2;
  logic              chip_prompt_2;
  logic              chip_late_2;
  logic              part_b_2;
  logic signed [6:0] primary_sine_2;
  logic signed [6:0] primary_cosine_2;

  vpt_sine_table u_primary_table (
    .phase  (primary_phase),
    .sine   (primary_sine),
    .cosine (primary_cosine)
  );

  always_ff @(posedge clk) begin
    valid_2 <= valid_1;
    code_i_2 <= code_i_1;
    code_q_2 <= code_q_1;
    own_phase_2 <= own_phase;
    replica_negative_2 <= primary_chip ^ (primary_part_b ? primary_sign_b_negative
                                                         : primary_sign_a_negative);
    chip_early_2 <= chip_early;
    chip_prompt_2 <= chip_prompt;
    chip_late_2 <= chip_late;
    part_b_2 <= part_b;
    primary_sine_2 <= primary_sine;
    primary_cosine_2 <= primary_cosine;
  end

  // Replica of the primary, stage 3
  logic signed [17:0] replica_i_product;
  logic signed [17:0] replica_q_product;
  logic               valid_3;
  logic [1:0]         code_i_3;
  logic [1:0]         code_q_3;
  logic [6:0]         own_phase_3;
  logic               replica_negative_3;
  logic               chip_early_3;
  logic               chip_prompt_3;
  logic               chip_late_3;
  logic               part_b_3;
  logic signed [10:0] replica_i_3;
  logic signed [10:0] replica_q_3;

  assign replica_i_product = $signed({1'b0, replica_amplitude}) * primary_cosine_2;
  assign replica_q_product = $signed({1'b0, replica_amplitude}) * primary_sine_2;

  // A primary pass forces the replica to zero instead of relying on a zero
  // amplitude, because its primary NCOs hold no loaded state.
  always_ff @(posedge clk) begin
    valid_3 <= valid_2;
    code_i_3 <= code_i_2;
    code_q_3 <= code_q_2;
    own_phase_3 <= own_phase_2;
    replica_negative_3 <= replica_negative_2;
    chip_early_3 <= chip_early_2;
    chip_prompt_3 <= chip_prompt_2;
    chip_late_3 <= chip_late_2;
    part_b_3 <= part_b_2;
    replica_i_3 <= replica_enable ? 11'(replica_i_product >>> 6) : '0;
    replica_q_3 <= replica_enable ? 11'(replica_q_product >>> 6) : '0;
  end

  // Residual and own carrier, stage 4
  logic signed [11:0] scaled_i;
  logic signed [11:0] scaled_q;
  logic signed [11:0] residual_i;
  logic signed [11:0] residual_q;
  logic signed [6:0]  own_sine;
  logic signed [6:0]  own_cosine;
  logic signed [11:0] residual_i_4;
  logic signed [11:0] residual_q_4;
  logic signed [6:0]  own_sine_4;
  logic signed [6:0]  own_cosine_4;
  logic               chip_early_4;
  logic               chip_prompt_4;
  logic               chip_late_4;
  logic               part_b_4;

  // Code b stands for 2b - 3, scaled by 64
  assign scaled_i = 12'($signed({~code_i_3[1], code_i_3[0], 1'b1, 6'd0}));
  assign scaled_q = 12'($signed({~code_q_3[1], code_q_3[0], 1'b1, 6'd0}));

  assign residual_i = replica_negative_3 ? scaled_i + 12'(replica_i_3) : scaled_i - 12'(replica_i_3);
  assign residual_q = replica_negative_3 ? scaled_q + 12'(replica_q_3) : scaled_q - 12'(replica_q_3);

  vpt_sine_table u_own_table (
    .phase  (own_phase_3),
    .sine   (own_sine),
    .cosine (own_cosine)
  );

  // An empty sample position enters as a zero residual, so it adds nothing
  always_ff @(posedge clk) begin
    residual_i_4 <= valid_3 ? residual_i : '0;
    residual_q_4 <= valid_3 ? residual_q : '0;
    own_sine_4 <= own_sine;
    own_cosine_4 <= own_cosine;
    chip_early_4 <= chip_early_3;
    chip_prompt_4 <= chip_prompt_3;
    chip_late_4 <= chip_late_3;
    part_b_4 <= part_b_3;
  end

  // Carrier mixer, stage 5
  logic signed [18:0] mix_i_sum;
  logic signed [18:0] mix_q_sum;

  assign mix_i_sum = residual_i_4 * own_cosine_4 + residual_q_4 * own_sine_4;
  assign mix_q_sum = residual_q_4 * own_cosine_4 - residual_i_4 * own_sine_4;

  always_ff @(posedge clk) begin
    mix_i <= 12'(mix_i_sum >>> 6);
    mix_q <= 12'(mix_q_sum >>> 6);
    mix_chip_early <= chip_early_4;
    mix_chip_prompt <= chip_prompt_4;
    mix_chip_late <= chip_late_4;
    mix_part_b <= part_b_4;
  end

endmodule
