// Scan shift of the partition's netlist
`timescale 1ns/10ps
module scan_part_tb;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // shift clock, 50 ns
  always #25 clk = ~clk;

  vpt_part dut (
    .clk(clk),
    .rst_n(1'b1),
    .smp_valid('0),
    .smp_i('0),
    .smp_q('0),
    .pass_start(1'b0),
    .pass_slot('0),
    .pass_enable('0),
    .ctx_valid(1'b0),
    .ctx_lane(1'b0),
    .ctx_op('0),
    .ctx_addr('0),
    .ctx_wdata('0),
    .ctx_ack(),
    .ctx_rdata(),
    .corr_valid(),
    .corr_lane(),
    .corr_index(),
    .corr_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush #(
    .CHAINS(4)
  ) u_flush (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
