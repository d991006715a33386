// Early, prompt and late accumulators of a lane. The products of a beat are
// summed in one stage and added to the sums in the next. Prompt products go to
// part a before the pass's first code wrap and to part b after it. At the end
// of the pass each part is wiped with the sign of its own prompt I.
module vpt_correlator #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                                  clk,
  input  logic                                  clear,
  input  logic                                  finish,
  input  logic [SAMPLES_PER_CYCLE-1:0][11:0]    mix_i,
  input  logic [SAMPLES_PER_CYCLE-1:0][11:0]    mix_q,
  input  logic [SAMPLES_PER_CYCLE-1:0]          chip_early,
  input  logic [SAMPLES_PER_CYCLE-1:0]          chip_prompt,
  input  logic [SAMPLES_PER_CYCLE-1:0]          chip_late,
  input  logic [SAMPLES_PER_CYCLE-1:0]          part_b,
  output logic [31:0]                           early_i,
  output logic [31:0]                           early_q,
  output logic [31:0]                           prompt_i,
  output logic [31:0]                           prompt_q,
  output logic [31:0]                           late_i,
  output logic [31:0]                           late_q,
  output logic                                  sign_a_negative,
  output logic                                  sign_b_negative
);

  // A pass has 10,230 products of magnitude 1,669 at most, so 26 bits never
  // overflow and the 32-bit results are sign extensions.
  localparam int S = SAMPLES_PER_CYCLE;
  localparam int WIDTH = 26;
  localparam int BEAT_WIDTH = 12 + $clog2(S);

  function automatic logic [BEAT_WIDTH-1:0] beat_sum(
    input logic [S-1:0][11:0] value,
    input logic [S-1:0]       negate,
    input logic [S-1:0]       keep
  );
    logic [BEAT_WIDTH-1:0] sum;
    logic [BEAT_WIDTH-1:0] term;
    sum = '0;
    for (int position = 0; position < S; position++) begin
      term = keep[position] ? BEAT_WIDTH'($signed(value[position])) : '0;
      sum = sum + (term ^ {BEAT_WIDTH{negate[position] & keep[position]}}) +
            BEAT_WIDTH'(negate[position] & keep[position]);
    end
    return sum;
  endfunction

  function automatic logic [WIDTH-1:0] widen(input logic [BEAT_WIDTH-1:0] value);
    return WIDTH'($signed(value));
  endfunction

  logic [BEAT_WIDTH-1:0] early_i_beat;
  logic [BEAT_WIDTH-1:0] early_q_beat;
  logic [BEAT_WIDTH-1:0] late_i_beat;
  logic [BEAT_WIDTH-1:0] late_q_beat;
  logic [BEAT_WIDTH-1:0] prompt_i_a_beat;
  logic [BEAT_WIDTH-1:0] prompt_q_a_beat;
  logic [BEAT_WIDTH-1:0] prompt_i_b_beat;
  logic [BEAT_WIDTH-1:0] prompt_q_b_beat;
  logic [WIDTH-1:0]      early_i_sum;
  logic [WIDTH-1:0]      early_q_sum;
  logic [WIDTH-1:0]      late_i_sum;
  logic [WIDTH-1:0]      late_q_sum;
  logic [WIDTH-1:0]      prompt_i_a;
  logic [WIDTH-1:0]      prompt_q_a;
  logic [WIDTH-1:0]      prompt_i_b;
  logic [WIDTH-1:0]      prompt_q_b;
  logic [S-1:0]          all_samples;
  logic [WIDTH-1:0]      mask_a;
  logic [WIDTH-1:0]      mask_b;

  assign all_samples = '1;
  assign sign_a_negative = prompt_i_a[WIDTH-1];
  assign sign_b_negative = prompt_i_b[WIDTH-1];
  assign mask_a = {WIDTH{sign_a_negative}};
  assign mask_b = {WIDTH{sign_b_negative}};

  // Beat sums
  always_ff @(posedge clk) begin
    early_i_beat <= beat_sum(mix_i, chip_early, all_samples);
    early_q_beat <= beat_sum(mix_q, chip_early, all_samples);
    late_i_beat <= beat_sum(mix_i, chip_late, all_samples);
    late_q_beat <= beat_sum(mix_q, chip_late, all_samples);
    prompt_i_a_beat <= beat_sum(mix_i, chip_prompt, ~part_b);
    prompt_q_a_beat <= beat_sum(mix_q, chip_prompt, ~part_b);
    prompt_i_b_beat <= beat_sum(mix_i, chip_prompt, part_b);
    prompt_q_b_beat <= beat_sum(mix_q, chip_prompt, part_b);
  end

  // Accumulate and wipe
  always_ff @(posedge clk) begin
    if (clear) begin
      early_i_sum <= '0;
      early_q_sum <= '0;
      late_i_sum <= '0;
      late_q_sum <= '0;
      prompt_i_a <= '0;
      prompt_q_a <= '0;
      prompt_i_b <= '0;
      prompt_q_b <= '0;
    end else if (finish) begin
      prompt_i_a <= (prompt_i_a ^ mask_a) + (prompt_i_b ^ mask_b) +
                    WIDTH'(sign_a_negative) + WIDTH'(sign_b_negative);
      prompt_q_a <= (prompt_q_a ^ mask_a) + (prompt_q_b ^ mask_b) +
                    WIDTH'(sign_a_negative) + WIDTH'(sign_b_negative);
    end else begin
      early_i_sum <= early_i_sum + widen(early_i_beat);
      early_q_sum <= early_q_sum + widen(early_q_beat);
      late_i_sum <= late_i_sum + widen(late_i_beat);
      late_q_sum <= late_q_sum + widen(late_q_beat);
      prompt_i_a <= prompt_i_a + widen(prompt_i_a_beat);
      prompt_q_a <= prompt_q_a + widen(prompt_q_a_beat);
      prompt_i_b <= prompt_i_b + widen(prompt_i_b_beat);
      prompt_q_b <= prompt_q_b + widen(prompt_q_b_beat);
    end
  end

  // Results, valid after finish
  assign early_i = 32'($signed(early_i_sum));
  assign early_q = 32'($signed(early_q_sum));
  assign prompt_i = 32'($signed(prompt_i_a));
  assign prompt_q = 32'($signed(prompt_q_a));
  assign late_i = 32'($signed(late_i_sum));
  assign late_q = 32'($signed(late_q_sum));

endmodule
