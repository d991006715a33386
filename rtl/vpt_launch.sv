// Launch registers for one partition, placed beside its pin group
module vpt_launch #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [SAMPLES_PER_CYCLE-1:0]   beat_valid,
  input  logic [2*SAMPLES_PER_CYCLE-1:0] beat_i,
  input  logic [2*SAMPLES_PER_CYCLE-1:0] beat_q,
  input  logic                           start,
  input  logic [6:0]                     slot,
  input  logic [1:0]                     enable,
  output logic [SAMPLES_PER_CYCLE-1:0]   smp_valid,
  output logic [2*SAMPLES_PER_CYCLE-1:0] smp_i,
  output logic [2*SAMPLES_PER_CYCLE-1:0] smp_q,
  output logic                           pass_start,
  output logic [6:0]                     pass_slot,
  output logic [1:0]                     pass_enable
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= '0;
      smp_i <= '0;
      smp_q <= '0;
      pass_start <= 1'b0;
      pass_slot <= '0;
      pass_enable <= '0;
    end else begin
      smp_valid <= beat_valid;
      smp_i <= beat_i;
      smp_q <= beat_q;
      pass_start <= start;
      pass_slot <= slot;
      pass_enable <= enable;
    end
  end

endmodule
