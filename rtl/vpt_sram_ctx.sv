// Lane context memory, 256 words of 64 bits, behind input and output flops.
module vpt_sram_ctx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [2:0]  write_mask,
  output logic [63:0] read_data,
  input  logic        scan_en
);

  logic        memory_enable_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic        read_done;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic [2:0]  write_mask_q;
  logic [63:0] bit_mask;
  logic [63:0] sram_dout;
  logic        access_clk;
  logic        write_clk;
  logic        output_clk;

  // Access strobes stay on the free clock, so that MEN falls after every access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
      read_done <= 1'b0;
    end else begin
      memory_enable_q <= read | write;
      write_enable_q <= write;
      read_enable_q <= read;
      read_done <= read_enable_q;
    end
  end

  // Input flops
  vpt_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (read | write),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  vpt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge access_clk) begin
    address_q <= address;
    write_mask_q <= write_mask;
  end

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // Partial writes touch three field groups, bits 63:32, 31:10 and 9:0.
  assign bit_mask = {{32{write_mask_q[2]}}, {22{write_mask_q[1]}}, {10{write_mask_q[0]}}};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable_q),
    .A_WEN       (write_enable_q),
    .A_REN       (read_enable_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Output flops, loaded in the cycle after the SRAM's read edge
  vpt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= sram_dout;
  end

endmodule
