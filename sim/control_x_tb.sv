// Control outputs of the top's RTL after the resets, in four states from an unknown start
`timescale 1ns/1ps
module control_x_tb;

  localparam logic [31:0] ID_VALUE = 32'h5650_5401;
  localparam int PARTITIONS = 4;
  localparam int SLOTS_PER_LANE = 20;
  localparam logic [31:0] CODE_RATE = 32'd419430;

  logic        core_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [1:0]  sample_i = '0;
  logic [1:0]  sample_q = '0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq_epoch;
  logic        irq_spoof;
  logic [19:0] scan_out;

  logic        checking = 1'b0;
  int          host_checks = 0;
  int          core_checks = 0;
  int          unknowns = 0;
  int          errors = 0;

  // clocks at their functional periods, with unrelated phases
  always #4.35 core_clk = ~core_clk;
  always #8.335 hclk = ~hclk;
  initial begin
    #3.1;
    forever #48.875 sample_clk = ~sample_clk;
  end

  always @(posedge sample_clk) begin
    sample_i <= 2'($urandom);
    sample_q <= 2'($urandom);
  end

  vpt_top dut (
    .*,
    .hready(hreadyout),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0)
  );

  // unknown control outputs
  always @(posedge hclk) begin
    if (checking) begin
      host_checks++;
      if ($isunknown({hreadyout, hresp})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("%t: hreadyout %b, hresp %b", $realtime, hreadyout, hresp);
        end
      end
    end
  end

  logic [PARTITIONS-1:0] ctx_ack;
  logic [PARTITIONS-1:0] corr_valid;
  assign ctx_ack = {dut.u_part3.ctx_ack, dut.u_part2.ctx_ack, dut.u_part1.ctx_ack, dut.u_part0.ctx_ack};
  assign corr_valid = {dut.u_part3.corr_valid, dut.u_part2.corr_valid, dut.u_part1.corr_valid,
                       dut.u_part0.corr_valid};

  int  ctx_ack_rises = 0;
  int  corr_valid_rises = 0;
  real epoch_time = 0.0;
  logic [PARTITIONS-1:0] ctx_ack_before = '0;
  logic [PARTITIONS-1:0] corr_valid_before = '0;

  always @(posedge core_clk) begin
    ctx_ack_rises += $countones(ctx_ack & ~ctx_ack_before);
    corr_valid_rises += $countones(corr_valid & ~corr_valid_before);
    ctx_ack_before <= ctx_ack;
    corr_valid_before <= corr_valid;
    if (irq_epoch === 1'b1 && epoch_time == 0.0) begin
      epoch_time = $realtime;
    end
  end

  always @(posedge core_clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({irq_epoch, irq_spoof, ctx_ack, corr_valid})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("%t: irq_epoch %b, irq_spoof %b, ctx_ack %b, corr_valid %b", $realtime, irq_epoch, irq_spoof,
                   ctx_ack, corr_valid);
        end
      end
    end
  end

  // One AHB-Lite transfer; the testbench is the only master, so hready follows hreadyout.
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic error);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= write_data;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b0) begin
      $error("write of %h to %h ended with hresp %b", data, address, error);
      errors++;
    end
  endtask

  task automatic check_word(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic        error;
    transfer(1'b0, address, '0, data, error);
    if (error !== 1'b0 || data !== expected) begin
      $error("read of %h gave %h with hresp %b, expected %h", address, data, error, expected);
      errors++;
    end
  endtask

  initial begin
    #5ms;
    $fatal(1, "FAIL: time-out");
  end

  // Each reset is held for its minimum of 400 ns and released on its own; hresetn rises with hclk.
  // The outputs are checked from the end of that minimum on.
  initial begin
    logic [31:0] data;
    logic        error;
    #400;
    checking = 1'b1;
    fork
      #($urandom_range(0, 100)) core_rst_n = 1'b1;
      #($urandom_range(0, 100)) sample_rst_n = 1'b1;
      begin
        #($urandom_range(0, 100));
        @(posedge hclk);
        hresetn <= 1'b1;
      end
    join

    // The slave answers ERROR until the core-ready flag has crossed into hclk.
    repeat (20) begin
      transfer(1'b0, 16'h0000, '0, data, error);
      if (error === 1'b0) begin
        break;
      end
    end
    if (error !== 1'b0 || data !== ID_VALUE) begin
      $error("ID read %h with hresp %b", data, error);
      errors++;
    end

    // interrupts enabled, context words of the first and last lane, status cleared
    write_word(16'h0044, 32'h0000_0003);
    check_word(16'h0044, 32'h0000_0003);
    write_word(16'h4000, 32'h1234_5678);
    write_word(16'h7804, 32'h9abc_def0);
    check_word(16'h4000, 32'h1234_5678);
    check_word(16'h7804, 32'h9abc_def0);
    write_word(16'h0040, 32'h0000_0003);
    check_word(16'h0040, 32'h0000_0000);

    // Slot 0 of lane 0, a primary, gets both copies of its record and its loop word, since
    // the SRAMs start unknown. Then one epoch runs with only that slot enabled.
    for (int copy = 0; copy < 2; copy++) begin
      logic [15:0] record;
      record = 16'h4000 + 16'(copy * 4 * SLOTS_PER_LANE * 8);
      write_word(record, 32'h0000_0000);
      write_word(record + 16'h4, 32'h0000_0000);
      write_word(record + 16'h8, CODE_RATE);
      write_word(record + 16'hc, 32'h0000_0000);
      write_word(record + 16'h10, {2'b00, 10'h3ff, 10'h3ff, 10'd40});
      write_word(record + 16'h14, 32'h0000_0000);
    end
    write_word(16'h3000, 32'h0000_0000);
    write_word(16'h3004, 32'h0000_0000);
    write_word(16'h0100, 32'h0000_0001);
    write_word(16'h0004, 32'h0000_0001);
    fork
      wait (irq_epoch === 1'b1);
      #3ms;
    join_any
    disable fork;
    if (irq_epoch !== 1'b1) begin
      $error("no epoch-done interrupt within 3 ms");
      errors++;
    end
    write_word(16'h0004, 32'h0000_0000);
    write_word(16'h0040, 32'h0000_0003);

    repeat (200) @(posedge core_clk);
    $display("ctx_ack rose %0d times, corr_valid %0d times, irq_epoch at %.1f us", ctx_ack_rises, corr_valid_rises,
             epoch_time / 1000.0);
    $display("%0d hclk and %0d core_clk edges checked, %0d with an unknown control output, %0d transfer errors",
             host_checks, core_checks, unknowns, errors);
    if (unknowns > 0 || errors > 0 || ctx_ack_rises == 0 || corr_valid_rises == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
