// Loop store SRAM, 512 x 64, with registered inputs and captured read data
module vpt_sram_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] wdata,
  input  logic [3:0]  quarter_mask,
  output logic [63:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic [8:0]  address_q;
  logic [63:0] wdata_q;
  logic [3:0]  quarter_mask_q;
  logic        read_done;
  logic [63:0] bit_mask;
  logic [63:0] sram_dout;
  logic        input_clk;
  logic        output_clk;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      read_done <= 1'b0;
    end else begin
      enable_q <= enable;
      read_done <= enable_q && !write_q;
    end
  end

  // The SRAM reads its other inputs only while MEN is high, so they load only with a request.
  vpt_clock_gate u_input_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    write_q <= write;
    address_q <= address;
    wdata_q <= wdata;
    quarter_mask_q <= quarter_mask;
  end

  assign bit_mask = {{16{quarter_mask_q[3]}},
                     {16{quarter_mask_q[2]}},
                     {16{quarter_mask_q[1]}},
                     {16{quarter_mask_q[0]}}};

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(enable_q),
    .A_WEN(write_q),
    .A_REN(!write_q),
    .A_ADDR(address_q),
    .A_DIN(wdata_q),
    .A_DLY(1'b1),
    .A_DOUT(sram_dout),
    .A_BM(bit_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // read data capture
  vpt_clock_gate u_output_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    rdata <= sram_dout;
  end

endmodule
