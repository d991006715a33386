// Code phase accumulator of a lane with its C/A generators. G1 and G2 hold the
// state of the chip one before the base prompt chip, so their top stages give
// the chips around it and every early, prompt and late chip of a beat is a
// selection from that window. The generators step whenever the base chip moves.
module vpt_code_nco #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                                    clk,
  input  logic                                    rate_clk,
  input  logic                                    load_phase,
  input  logic [9:0]                              load_chip,
  input  logic [21:0]                             load_fraction,
  input  logic [19:0]                             load_rate,
  input  logic                                    load_generators,
  input  logic [9:0]                              load_g1,
  input  logic [9:0]                              load_g2,
  // prepare has no load below three samples a beat, where no odd rate multiple is kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                    prepare,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [$clog2(SAMPLES_PER_CYCLE+1)-1:0] advance_count,
  output logic [SAMPLES_PER_CYCLE-1:0]            chip_early,
  output logic [SAMPLES_PER_CYCLE-1:0]            chip_prompt,
  output logic [SAMPLES_PER_CYCLE-1:0]            chip_late,
  output logic [SAMPLES_PER_CYCLE-1:0]            part_b,
  output logic [9:0]                              chip,
  output logic [21:0]                             fraction,
  output logic [19:0]                             rate,
  output logic [9:0]                              g1,
  output logic [9:0]                              g2
);

  localparam int S = SAMPLES_PER_CYCLE;
  localparam int COUNT_WIDTH = $clog2(S + 1);
  localparam int MULTIPLE_WIDTH = 20 + $clog2(S);
  localparam int SUM_WIDTH = (MULTIPLE_WIDTH > 22 ? MULTIPLE_WIDTH : 22) + 1;
  localparam int OFFSET_WIDTH = SUM_WIDTH - 22;
  localparam int ADVANCE_MAX = 1 + (S - 1) / 4;
  localparam int WINDOW = ADVANCE_MAX + 3;
  localparam logic [SUM_WIDTH:0] HALF_CHIP = (SUM_WIDTH + 1)'(1 << 21);

  logic [MULTIPLE_WIDTH-1:0] multiple [2**COUNT_WIDTH];
  logic [WINDOW-1:0]         window;
  logic [9:0]                g1_stepped [ADVANCE_MAX+1];
  logic [9:0]                g2_stepped [ADVANCE_MAX+1];
  logic [9:0]                g1_next;
  logic [9:0]                g2_next;
  logic [SUM_WIDTH-1:0]      base_sum;
  logic [OFFSET_WIDTH-1:0]   advance;
  logic [10:0]               chip_sum;
  logic                      wrapped;

  // Rate multiples, zero past S
  assign multiple[0] = '0;
  assign multiple[1] = MULTIPLE_WIDTH'(rate);

  for (genvar k = 2; k < 2**COUNT_WIDTH; k++) begin : g_multiple
    if (k > S) begin : g_unused
      assign multiple[k] = '0;
    end else if (k % 2 == 0) begin : g_even
      assign multiple[k] = multiple[k/2] << 1;
    end else begin : g_odd
      logic [MULTIPLE_WIDTH-1:0] product;

      always_ff @(posedge clk) begin
        if (prepare) begin
          product <= MULTIPLE_WIDTH'(rate * 20'(k));
        end
      end

      assign multiple[k] = product;
    end
  end

  // Generator steps
  assign g1_stepped[0] = g1;
  assign g2_stepped[0] = g2;

  for (genvar n = 1; n <= ADVANCE_MAX; n++) begin : g_step
    assign g1_stepped[n] = {g1_stepped[n-1][8:0], g1_stepped[n-1][2] ^ g1_stepped[n-1][9]};
    assign g2_stepped[n] = {g2_stepped[n-1][8:0],
                            g2_stepped[n-1][1] ^ g2_stepped[n-1][2] ^ g2_stepped[n-1][5] ^
                            g2_stepped[n-1][7] ^ g2_stepped[n-1][8] ^ g2_stepped[n-1][9]};
  end

  // Chip window from the chip before the base chip on
  for (genvar m = 0; m < WINDOW; m++) begin : g_window
    assign window[m] = g1[9-m] ^ g2[9-m];
  end

  function automatic logic pick(input logic [WINDOW-1:0] bits, input logic [OFFSET_WIDTH+1:0] position);
    pick = 1'b0;
    for (int m = 0; m < WINDOW; m++) begin
      if (32'(position) == m) begin
        pick = bits[m];
      end
    end
  endfunction

  // Base advance
  always_comb begin
    g1_next = g1;
    g2_next = g2;
    for (int n = 1; n <= ADVANCE_MAX; n++) begin
      if (32'(advance) == n) begin
        g1_next = g1_stepped[n];
        g2_next = g2_stepped[n];
      end
    end
  end

  assign base_sum = SUM_WIDTH'(fraction) + SUM_WIDTH'(multiple[advance_count]);
  assign advance = base_sum[SUM_WIDTH-1:22];
  assign chip_sum = 11'(chip) + 11'(advance);

  always_ff @(posedge clk) begin
    if (load_phase) begin
      chip <= load_chip;
      fraction <= load_fraction;
    end else begin
      fraction <= base_sum[21:0];
      if (chip_sum >= 11'd1023) begin
        chip <= 10'(chip_sum - 11'd1023);
      end else begin
        chip <= chip_sum[9:0];
      end
    end
  end

  // Rate, clocked only when load_phase is high
  always_ff @(posedge rate_clk) begin
    rate <= load_rate;
  end

  always_ff @(posedge clk) begin
    if (load_generators) begin
      g1 <= load_g1;
      g2 <= load_g2;
    end else begin
      g1 <= g1_next;
      g2 <= g2_next;
    end
  end

  // Part b starts at the first wrap of the prompt chip
  always_ff @(posedge clk) begin
    if (load_phase) begin
      wrapped <= 1'b0;
    end else if (chip_sum >= 11'd1023) begin
      wrapped <= 1'b1;
    end
  end

  // Sample chips
  for (genvar k = 0; k < S; k++) begin : g_sample
    logic [SUM_WIDTH-1:0]    sample_sum;
    logic [OFFSET_WIDTH-1:0] prompt_offset;
    logic [OFFSET_WIDTH:0]   early_offset;

    assign sample_sum = SUM_WIDTH'(fraction) + SUM_WIDTH'(multiple[k]);
    assign prompt_offset = sample_sum[SUM_WIDTH-1:22];
    assign early_offset = (OFFSET_WIDTH+1)'(({1'b0, sample_sum} + HALF_CHIP) >> 22);

    always_ff @(posedge clk) begin
      chip_prompt[k] <= pick(window, (OFFSET_WIDTH+2)'(prompt_offset) + 1'b1);
      chip_early[k] <= pick(window, (OFFSET_WIDTH+2)'(early_offset) + 1'b1);
      chip_late[k] <= pick(window, (OFFSET_WIDTH+2)'(early_offset));
      part_b[k] <= wrapped | (11'(chip) + 11'(prompt_offset) >= 11'd1023);
    end
  end

endmodule
