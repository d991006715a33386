// Serial divider for the loop discriminators: floor(numerator * 4096 / denominator)
// clamped to 4096. A numerator at or above the denominator gives 4096 at once, otherwise
// the twelve quotient bits follow one per cycle by restoring division. The caller holds
// the denominator until done.
module vpt_loop_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [17:0] numerator,
  input  logic [17:0] denominator,
  output logic        done,
  output logic [12:0] quotient
);

  logic        running;
  logic [3:0]  bits_left;
  logic [17:0] remainder;
  logic [18:0] doubled;
  logic [18:0] difference;

  assign doubled = {remainder, 1'b0};
  assign difference = doubled - {1'b0, denominator};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      bits_left <= 4'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        if (numerator >= denominator) begin
          done <= 1'b1;
        end else begin
          running <= 1'b1;
          bits_left <= 4'd12;
        end
      end else if (running) begin
        bits_left <= bits_left - 4'd1;
        if (bits_left == 4'd1) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // remainder and quotient
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= numerator;
      quotient <= (numerator >= denominator) ? 13'd4096 : 13'd0;
    end else if (running) begin
      if (!difference[18]) begin
        remainder <= difference[17:0];
        quotient <= {quotient[11:0], 1'b1};
      end else begin
        remainder <= doubled[17:0];
        quotient <= {quotient[11:0], 1'b0};
      end
    end
  end

endmodule
