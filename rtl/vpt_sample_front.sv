// Sample capture and packing of eight samples per 32-bit word, oldest sample in the low bits
module vpt_sample_front (
  input  logic        sample_clk,
  input  logic        rst_n,
  input  logic        stream_ready,
  input  logic [1:0]  sample_i,
  input  logic [1:0]  sample_q,
  output logic        word_valid,
  output logic [31:0] word_data
);

  logic [1:0]  capture_i;
  logic [1:0]  capture_q;
  logic        capture_valid;
  logic [27:0] partial;
  logic [2:0]  count;

  // input registers
  always_ff @(posedge sample_clk) begin
    capture_i <= sample_i;
    capture_q <= sample_q;
  end

  // a sample belongs to the stream from the first edge after the read side is seen ready
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= stream_ready;
    end
  end

  // packer
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (capture_valid) begin
      count <= count + 3'd1;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (capture_valid) begin
      partial <= {capture_q, capture_i, partial[27:4]};
    end
  end

  assign word_valid = capture_valid && (count == 3'd7);
  assign word_data = {capture_q, capture_i, partial};

endmodule
