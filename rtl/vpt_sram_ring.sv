// One ring SRAM: port A writes, port B reads, inputs registered and port B data captured at the pins
module vpt_sram_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_row,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_row,
  output logic [31:0] read_data
);

  logic        write_enable_q;
  logic [8:0]  write_row_q;
  logic [31:0] write_data_q;
  logic        read_enable_q;
  logic        read_done;
  logic [8:0]  read_row_q;
  logic        input_enable;
  logic        input_clk;
  logic        output_clk;
  logic [31:0] dout_a_unused;
  logic [31:0] dout_b;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
      read_done <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
      read_enable_q <= read_enable;
      read_done <= read_enable_q;
    end
  end

  // Row and data flops load only for an access. The SRAM ignores a port's row and data while its
  // MEN is low, so a read may load the write flops and a write the read row.
  assign input_enable = write_enable || read_enable;

  vpt_clock_gate u_input_gate (
    .clk(clk),
    .enable(input_enable),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    write_row_q <= write_row;
    write_data_q <= write_data;
    read_row_q <= read_row;
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(write_enable_q),
    .A_WEN(write_enable_q),
    .A_REN(1'b0),
    .A_ADDR(write_row_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(dout_a_unused),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(read_enable_q),
    .B_WEN(1'b0),
    .B_REN(read_enable_q),
    .B_ADDR(read_row_q),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(dout_b),
    .B_BM(32'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // data capture beside the DOUT pins, in the cycle after the read edge
  vpt_clock_gate u_output_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= dout_b;
  end

endmodule
