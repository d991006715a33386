// The lane as a black box, for proofs that take its outputs as free in every step
(* blackbox *)
module vpt_lane #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                              clk,
  input  logic                              free_clk,
  input  logic                              clock_on,
  input  logic                              rst_n,
  input  logic                              start,
  input  logic [6:0]                        slot,
  input  logic [SAMPLES_PER_CYCLE-1:0]      beat_valid,
  input  logic [2*SAMPLES_PER_CYCLE-1:0]    beat_i,
  input  logic [2*SAMPLES_PER_CYCLE-1:0]    beat_q,
  output logic                              memory_request,
  output logic                              memory_write,
  output logic [7:0]                        memory_address,
  output logic [63:0]                       memory_write_data,
  input  logic                              memory_grant,
  input  logic [63:0]                       memory_read_data,
  output logic                              done,
  input  logic [3:0]                        result_index,
  output logic [31:0]                       result_word,
  input  logic                              scan_en
);
endmodule
