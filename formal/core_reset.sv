// Core reset of the proofs. It asserts in any step, holds for at least 2 CYCLES steps
// and may release in any step, which also covers a reset that bypasses the
// synchronizer in test mode. It starts in reset.
module core_reset #(
  parameter int CYCLES = 46
) (
  input  logic reset_request_n,
  output logic rst_n
);

  localparam logic [6:0] STEPS = 7'(2 * CYCLES);

  logic       released = 1'b0;
  logic [6:0] steps = 7'd0;

  assign rst_n = reset_request_n && (released || steps == STEPS);

  always @($global_clock) begin
    released <= rst_n;
    if (rst_n) begin
      steps <= 7'd0;
    end else if (steps != STEPS) begin
      steps <= steps + 7'd1;
    end
  end

endmodule
