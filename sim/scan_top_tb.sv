// Scan shift of the top's netlist with the partitions' netlists inside
`timescale 1ns/10ps
module scan_top_tb;

  logic        clk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // The three clocks shift together at 50 ns.
  always #25 clk = ~clk;

  vpt_top dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .sample_clk(clk),
    .sample_rst_n(1'b1),
    .sample_i('0),
    .sample_q('0),
    .hclk(clk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr('0),
    .htrans('0),
    .hwrite(1'b0),
    .hsize('0),
    .hwdata('0),
    .hready(1'b1),
    .hrdata(),
    .hreadyout(),
    .hresp(),
    .irq_epoch(),
    .irq_spoof(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush #(
    .CHAINS(20)
  ) u_flush (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
