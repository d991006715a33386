// Carrier phase accumulator of a lane. The phase of sample k of a beat is the
// base phase plus k times the rate, and the base advances by the beat's sample
// count times the rate. Only the top seven bits of each sample phase leave the NCO.
module vpt_carrier_nco #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                                    clk,
  input  logic                                    rate_clk,
  input  logic                                    load,
  input  logic [31:0]                             load_phase,
  input  logic [31:0]                             load_rate,
  // prepare has no load below three samples a beat, where no odd rate multiple is kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                    prepare,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [$clog2(SAMPLES_PER_CYCLE+1)-1:0] advance_count,
  output logic [SAMPLES_PER_CYCLE-1:0][6:0]       sample_phase,
  output logic [31:0]                             phase,
  output logic [31:0]                             rate
);

  localparam int S = SAMPLES_PER_CYCLE;
  localparam int COUNT_WIDTH = $clog2(S + 1);

  // Entries past S are zero, so that every count selects a defined step
  logic [31:0] multiple [2**COUNT_WIDTH];

  // Rate multiples
  assign multiple[0] = '0;
  assign multiple[1] = rate;

  for (genvar k = 2; k < 2**COUNT_WIDTH; k++) begin : g_multiple
    if (k > S) begin : g_unused
      assign multiple[k] = '0;
    end else if (k % 2 == 0) begin : g_even
      assign multiple[k] = multiple[k/2] << 1;
    end else begin : g_odd
      logic [31:0] product;

      always_ff @(posedge clk) begin
        if (prepare) begin
          product <= rate * 32'(k);
        end
      end

      assign multiple[k] = product;
    end
  end

  // Base phase
  always_ff @(posedge clk) begin
    if (load) begin
      phase <= load_phase;
    end else begin
      phase <= phase + multiple[advance_count];
    end
  end

  // Rate, clocked only when load is high
  always_ff @(posedge rate_clk) begin
    rate <= load_rate;
  end

  // Sample phases
  for (genvar k = 0; k < S; k++) begin : g_sample
    always_ff @(posedge clk) begin
      sample_phase[k] <= 7'((phase + multiple[k]) >> 25);
    end
  end

endmodule
